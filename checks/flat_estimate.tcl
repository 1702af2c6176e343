# Top netlist and placement parasitics

set database $::env(FLAT_ESTIMATE_DB)
set out $::env(FLAT_OUT)
if {![file exists $database]} {
  puts "flat estimate: $database is missing"
  exit 1
}

# Load the top's settings at the slow corner
set ::env(BLOCK) ctb_top
set ::env(STAGE) checks
set ::env(BUILD) $out
set ::env(CORNERS) SS
set ::env(THREADS) 2
source flow/lib/common.tcl
source flow/ctb_top/setup.tcl

# Estimate the wires from placement and write them with the netlist
read_db $database
set_rc
estimate_parasitics -placement -spef_file $out/ctb_top_estimated.spef
write_verilog $out/ctb_top_estimated.v
puts "flat estimate: wrote $out/ctb_top_estimated.v and $out/ctb_top_estimated.spef from $database"
