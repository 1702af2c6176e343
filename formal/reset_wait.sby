[tasks]
proof
cover
fault
mutant_hold
mutant_wait

[options]
proof: mode prove
cover: mode cover
cover: depth 120
fault: mode bmc
fault: depth 40
mutant_hold: mode prove
mutant_wait: mode prove
multiclock on

[engines]
proof: abc pdr
cover: smtbmc yices
fault: smtbmc yices
mutant_hold: abc pdr
mutant_wait: abc pdr

[script]
read_slang ctb_pkg.sv ctb_sync2.sv ctb_reset_sync.sv ctb_clock_gate.sv fakeregfile_64x64.sv ctb_fifo_ram.sv packet_fifo.sv --top packet_fifo --top ctb_reset_sync

# Slang keeps no gclk attribute, so the harness comes from the Verilog frontend
read_verilog -sv -formal reset_wait_proof.sv
fault: chparam -set MIN_RX_EDGES 1 reset_wait_proof
prep -top reset_wait_proof

# Drop the FIFO's own pointer checks, which hold only with the receive front
# and the port reader driving commit and release
select -set rtl_checks t:$check a:src=*packet_fifo.sv:* %i
chformal -remove @rtl_checks

[files]
rtl/ctb_pkg.sv
rtl/ctb_sync2.sv
rtl/ctb_reset_sync.sv
rtl/ctb_clock_gate.sv
rtl/ctb_fifo_ram.sv
macros/fakeregfile_64x64.sv
proof: rtl/packet_fifo.sv
cover: rtl/packet_fifo.sv
fault: rtl/packet_fifo.sv
mutant_hold: packet_fifo.sv build/formal/reset_wait_mutants/hold/packet_fifo.sv
mutant_wait: packet_fifo.sv build/formal/reset_wait_mutants/wait/packet_fifo.sv
formal/reset_wait_proof.sv
