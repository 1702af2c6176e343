Partition idle power and shift offset
=====================================

The closure build's partition idled at 0.706 mW of standard-cell power at TT,
0.540 mW of it in the clock network, against 2.702 mW at full load (26.1%).
This record covers the partition rebuilt from the tree stage with two changes
to its clock script and one to its shift hold repair, at 8 threads in build
folder ``build/ctb_port``, commits ``fc1b4f8`` and ``f552a32``.

Cause
-----

A per-instance report of the idle run (``report_power`` on the routed
partition with the bench's ``+test=idle`` activity, TT) put most of the idle
clock power on the ungated core tree::

  24.7505 uW clkbuf_1_1__f_clock_free_core_clk BUFx12f_ASAP7_75t_L
  23.6425 uW clkbuf_leaf_2_clock_free_core_clk BUFx12f_ASAP7_75t_L
  ...
  16.1695 uW ram_clock_buffer_3 BUFx8_ASAP7_75t_L

The ungated tree reached 42 copies of ``u_port_stats.u_read_gate`` besides
its own 50 flops and the four SRAM read clocks. The script took a gate as a
root gate only when its gated net drives other gates. The statistics read
gate drives flops only, so it was split into copies at its 231 flops like a
leaf gate, and those copies hung on the ungated tree all over the die. The
1,423 clock gates drew 0.079 mW at idle, nearly all of it in those 42 copies,
and the ungated tree's BUFx12f buffers 0.271 mW.

Fix
---

A gate clocked straight from a clock port is now a root gate as well. The
read gate is placed beside the ``core_clk`` pin and gets its own tree, and
the ungated tree keeps only its 50 flops and the SRAM read clocks::

  found 5 root gates: u_packet_fifo.u_pointer_gate.clock_gate u_port_reader.u_reader_gate.clock_gate u_port_stats.u_read_gate.clock_gate u_port_stats.u_stats_gate.clock_gate u_rx_gate.clock_gate
  moved 50 ungated sinks of core_clk below clock_free_root_core_clk
  cloned u_port_stats.u_read_gate.clock_gate for 1 trees

Shift offset
------------

Flat timing of the closure build in shift read -52.4 ps at SS inside the
partitions, from receive flops into the core synchronizers
(``u_rx_front.bad_header_toggle`` to ``u_port_stats.u_bad_header_sync``),
while the partition passed alone. The top delivered the tester clock to the
partition's core pin 115 ps after its receive pin (``u_port1``, 333.5 ps at
the receive mux and 448.1 ps at the core pin), and the partition's own
constraints clock both pins on one edge. The shift hold repair now runs a
second pass with the core pin 120 ps late (``set_clock_latency -source`` on
``core_clk`` in that session only)::

  worst slack min -109.12
  [INFO RSZ-0032] Inserted 423 hold buffers.

A first try at 200 ps started from -189.1 ps and took 706 buffers, so the
offset is held to what the routed top showed, and the top aims its receive
pins again after detailed routing (runs/, Top clock balanced on the routed
tree).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - closure build
     - this build
   * - sign-off
     - SIGNOFF PASS, setup +43.0 ps, hold +2.0 ps
     - SIGNOFF PASS, setup +6.6 ps, hold +1.5 ps
   * - core_clk at SS, mean / max / skew (``make check-clocks``)
     - 228.5 / 270.0 / 67.6 ps
     - 236.5 / 280.5 / 69.2 ps
   * - rx_clk at SS, mean / max / skew
     - 184.9 / 195.5 / 30.3 ps
     - 185.5 / 197.0 / 29.8 ps
   * - hold-fixing area (``make check-hold-area``)
     - 3.28%
     - 4.23%
   * - idle / full load at TT (``make check-power-ratio``)
     - 0.706 / 2.702 mW (26.1%)
     - 0.477 / 2.435 mW (19.6%)

With the top of the release build (runs/, Release build), the chip idles at
3.491 mW against 24.591 mW at full load, 14.2% against the specification's
15% (16.9% in the closure build)::

  power ratio ctb_port: idle     ctb_tb/ctb_tb/dut/u_port0       0.477 mW standard cells (clock network 0.319 mW, macros 11.291 mW left out)
  power ratio: chip idle 3.491 mW against full load 24.591 mW, 14.2% (at most 15%)

The core tree's latest register is 280.5 ps at SS, 5.5 ps over the
partition's 275 ps share of the core_clk insertion (the top's share to the
pin is 320 ps). It stays open in signoff/pending, and the chip's total is
judged by the hierarchy check. The SRAM read clocks now tap the ungated tree
at its root net behind its balancing delay, and at the tree stage they lag
the registers that launch into them by 5 to 19 ps at SS instead of leading
by about 26 ps. Hold repair covers the SRAM inputs, and sign-off passes, but
the early tap of the plan is not met on the read clocks.
