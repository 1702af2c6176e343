Partition closure
=================

This record covers the changes that took ``ctb_port`` from the first full
sign-off run (see Partition routing) to a clean one: the gated clock
branches, the scan enable of the clock gates, hold in both modes and the
static IR drop. Trials ran on the placed database with 3 threads in
``build/port_dev``, on the netlist of the RTL before the statistics were
pipelined (5,197 core registers). The canonical runs are ``make -f
flow/flow.mk BLOCK=ctb_port THREADS=8 finish views`` on the pipelined RTL
(5,375 core registers). Times are at SS unless named otherwise.

Gated clock branches
--------------------

Sign-off read 269 ps of clock-pin slew at TT, against 60 ps, on 4,181 of
5,749 registers. Each split gate drove its flops directly, and a gate of
eight flops was never split further. The flops of one statistics counter lie
in bit order across the whole die, so such a gate drove wires from x = 6 to
61 um:

::

  Net u_port_stats.g_source[116].counter_clk
   Wire capacitance: 33.90-33.90
   Number of loads: 8
   u_port_stats.g_source[116].u_gate.clock_gate/GCLK output (ICGx2_ASAP7_75t_R) (29, 31)

Placement keeps a counter's bits beside the other counters' bits of the same
weight, and giving the gated nets a weight of 8 before global placement moved
no flop at all. No grouping of a gate's flops by place is therefore small:
groups of at most 16 flops within 16 um made 1,243 gates and 3,076 buffers.

``flow/ctb_port/clock.tcl`` now builds every gated branch as a gate and one
level of leaf buffers. A gate's flops are split into leaves of at most 16
flops within 40 um of half-perimeter, each driven by a BUFx4, BUFx6f or
BUFx12 at its centre, chosen by an estimate of its pin and wire load. The
leaves are split into gate copies of at most 6 leaves within 45 um, each
copy at the centre of its leaves. The balancing pass now moves or pads a
copy's clock input for all of its leaves, upsizes the buffer of a late leaf,
and puts the flops of an early trunk net behind a buffer of their own. A pad
ahead of such a net's driver had delayed the six leaf buffers below it to
467 ps.

.. list-table::
   :header-rows: 1

   * - trial
     - gates / leaf buffers
     - core skew, placement SS / FF (ps)
     - core skew, global route SS (ps)
     - clock-pin slew, global route (ps)
   * - leaves 16 within 50 um, copies 8 within 80 um
     - 442 / 1,237
     - 65 / 37
     - 95
     - 59 TT, 79 SS
   * - larger leaf buffers, leaves within 40 um
     - 496 / 1,496
     - 71 / 42
     - 113
     - 50 TT, 64 SS
   * - copies 6 within 45 um (adopted)
     - 796 / 1,496
     - 74 / 43
     - 94
     - 60 SS

In all three the late tail at global route came from gate copies whose
output wire ran 60 to 80 um to their leaves, which the smaller copies
shortened.

Scan enable of the clock gates
------------------------------

The copies had been hung on the scan-enable net of the gate that they were
split from, which ``repair_design`` had buffered at placement for that gate
alone. One BUFx8 drove 46 gate SE pins over 47 x 54 um, 0.48 ns at the far
end after extraction, where the placement estimate read 0.24 ns. Each copy
now takes its SE from the scan-enable net of a flop in its own leaves, after
checking that only buffers lie between that net and ``scan_enable``. Repair
after the tree and at global route also runs with a slew margin of 40%
(``slew_margin``), because the placement estimate read 191 ps on a logic pin
that extraction put at 502 ps. Sign-off now reads a worst data slew of
0.264 ns, on a gate's SE pin.

Hold
----

Shift-mode hold failed by 137 ps into synchronizer first stages, where the
tester clock reaches the receive and core trees at different times. The
shift SDC can't be read in the tree stage's session, because OpenSTA can't
replace the functional port delays, which count from a reference pin:

::

  Error: sdcswitch.tcl, 12 rx_tdata[0] already has an input delay with a reference pin,
  which OpenSTA can't replace or unset

Reading it after deleting the functional clocks crashed the timer (ORD-2018
in ``enqueueRefPinInputDelays``). The tree stage therefore starts
``flow/ctb_port/shift_hold.tcl`` in a session of its own once the database
is saved. It reads the shift SDC, frees the scan enable so that edges pass
the clock gates, and repairs hold at SS and FF:

::

  worst slack min -49.38
  [INFO RSZ-0046] Found 104 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 128 hold buffers.
  worst slack min 9.52

Scan-input hold dominates the hold cells. Before repair, half of the 5,953
SI endpoints had less than 12.5 ps of slack at FF, so the margin decides the
count. With a 15 ps margin the tree stage inserted 4,298 hold cells, 10.3% of
standard-cell area. The tree stage now repairs with a 10 ps margin, and the
routing stage repairs the hold misses that global-route parasitics add, with
a 10 ps margin (``route_hold_margin``). The first canonical run used 5 ps
there and left one SI endpoint 2.0 ps short at FF in sign-off, so the margin
was raised.

IR drop
-------

The drop peaked at 12.6 mV in the SRAM channel and 6.9 mV at each SRAM. Rows
were cut 2 um from the SRAMs, while the M5 strap pairs beside each column
stood 0.5 to 0.8 um from it, inside that keep-out. The rows in the channel
were therefore fed by one strap pair in their middle, and the buffers near
their ends drew through up to 3.6 um of M1 rail. One core strap pair crossed
each SRAM.

The SRAM columns now stand 1.064 um from the strap pairs on both sides, and
rows are cut 0.9 um from the SRAMs (``macro_halo``), so that every strap pair
beside a column lands on its rows. The SRAM grid adds two strap pairs over
each SRAM, joined to M4 and M6. OpenROAD's own analysis of the tree-stage
databases, with the same resistances and 1.5 mW per SRAM, read a worst drop
of 20.7 mV before and 5.7 mV after (at 37 and 42 mW).

Canonical runs
--------------

.. list-table::
   :header-rows: 1

   * - item
     - first sign-off (before)
     - run 1, route hold margin 5 ps
     - run 2, route hold margin 10 ps
   * - clock-pin slew at TT (ps)
     - 269.2, 4,181 pins over 60
     - 43.8, none over
     - 44.1, none over
   * - core skew at the tree stage, SS / FF (ps)
     - 102.7 / 64.5
     - 55.4 / 26.9
     - 55.4 / 26.9
   * - core insertion at the tree stage, mean / max (ps)
     - 312 / 384
     - 311 / 341
     - 311 / 341
   * - setup, SS (ps)
     - -153.3
     - +7.1
     - +3.7
   * - hold, worst over modes and corners (ps)
     - -137.1 (shift, SS)
     - -2.0 (one SI, FF)
     - +2.4 (FF)
   * - worst data slew (ns)
     - 0.50
     - 0.264
     - 0.255
   * - static drop VDD / VSS
     - 1.80% / 1.88%
     - 0.87% / 0.82%
     - 0.87% / 0.82%
   * - hold cells, share of standard-cell area
     - 7.53%
     - not measured
     - 5.36% (2,120 cells)

Both runs routed in 16 minutes with no router violation and no global-route
overflow, and built the same tree. In run 2 the routing stage repaired 144
endpoints at global route with 144 hold buffers. The margins left at
sign-off are thin: setup has 3.7 ps at SS from ``stat_addr[6]`` into
``u_port_stats.stat_select[35]``, a boundary input with half the period, and
hold has 2.4 ps at FF on a scan input.

On run 2, ``make check-clocks BLOCK=ctb_port`` read 67.6 ps of core_clk skew
at SS and 36.0 ps at FF after extraction, and 19.5 and 8.4 ps on rx_clk, so
skew passes in both modes. Insertion does not: core_clk reaches its
registers at up to 375.3 ps and rx_clk at up to 262.4 ps at SS, against the
partition's 250 ps share, and stays listed. ``make check-hold-area`` counted
2,120 hold cells, 5.36% of standard-cell area, of which 1,758 sit on scan
inputs (4.45%, over that source's 3% budget). The full sign-off run
(``signoff run signoff/ctb_port.toml --out build/ctb_port/signoff -j 6
--record``) passed every check, drc included (on 36 of 91 windows, with
21,963 markers in 13 rules that stock blocks break too), and wrote the
partition's row of ``runs/signoff.csv``. It failed only because the pending
row for that record was still listed, and the row was then removed. The next
full run, with the same command without ``--record``, ended in ``SIGNOFF
PASS ctb_port: 28 passed``.

Direct gate copies and an LVT tree
----------------------------------

Every gated flop sat a gate and a leaf buffer below an RVT trunk, so the
partition took 341.1 ps mean and 375.3 ps latest of core_clk insertion and
256.7 / 262.4 ps of rx_clk at SS after extraction, over the rx share of
250 ps and leaving the top less than 255 ps of the 595 ps core_clk limit.
The stages of the main core path, routed at SS:

.. list-table::
   :header-rows: 1

   * - stage
     - leaf buffers, RVT tree (ps)
     - direct copies, LVT tree (ps)
   * - port and wire to the root
     - 37.0
     - 31.9
   * - root buffer
     - 61.5 (BUFx12, RVT)
     - 30.8 (BUFx12f, LVT)
   * - tree levels 1 and 2
     - 42.0, 46.2
     - 30.0, 33.2
   * - last tree buffer
     - 49.5 (BUFx8)
     - 36.8 (BUFx12f, LVT)
   * - trunk wires
     - 13.3
     - 20.5
   * - clock gate and its wire
     - 46.1
     - 33.2
   * - leaf buffer and its wire
     - 46.8
     - none

``flow/ctb_port/clock.tcl`` now splits each gate into copies of at most 16
flops within 30 um of half-perimeter, each at the centre of its flops and
sized ICGx3, ICGx4 or ICGx5 (LVT) for its estimated load, with no buffer
below it. The trees are built with LVT buffers (BUFx12f root, BUFx4, BUFx8
and BUFx12), the builder clusters the copies 12 at a time within 30 um, and
the tree buffers that drive copies become BUFx12f. The SRAM clock buffers are
LVT BUFx8, because a BUFx4 gave the SRAM clock pins 78 ps of slew at SS and,
under the faster rx tree, led the write clocks by only 13 to 26 ps. The
balancing pass upsizes late copies and takes early flops off a trunk net
behind a BUFx6f. The LVT clock cells depart from the plan's RVT clock
buffers, for the reason given in the Top clock tree record.

Tree-stage trials (placement parasitics, after repair; mean / max / skew):

.. list-table::
   :header-rows: 1

   * - run
     - rx_clk SS (ps)
     - core_clk SS (ps)
     - setup / hold (ps)
     - hold buffers, func + shift
   * - leaf buffers, RVT tree
     - 250.4 / 269.7 / 35.8
     - 310.7 / 340.5 / 55.4
     - +37.5 / +6.1
     - 1,848 + 128
   * - direct copies, LVT, a buffer at the core_clk pin
     - 178.3 / 187.2 / 18.7
     - 235.3 / 253.0 / 36.8
     - +34.5 / +8.4
     - 768 + 65
   * - no pin buffer, BUFx12f root and last level (adopted)
     - 164.5 / 171.8 / 17.7
     - 216.2 / 234.7 / 33.0
     - +57.4 / +7.5
     - 847 + 62
   * - clusters of 24 within 40 um (dropped)
     - 170.4 / 181.9 / 22.7
     - 216.2 / 234.6 / 40.6
     - +54.9 / +1.3
     - 1,579 + 82

Routed and extracted, from ``make check-clocks BLOCK=ctb_port`` and the
sign-off run of the adopted tree (4 threads):

.. list-table::
   :header-rows: 1

   * - figure
     - leaf buffers, RVT tree
     - direct copies, LVT tree
   * - core_clk at SS, mean / max / skew (ps)
     - 341.1 / 375.3 / 67.6
     - 217.0 / 235.5 / 36.7
   * - core_clk at FF, mean / max / skew (ps)
     - 178.2 / 193.1 / 36.0
     - 128.5 / 142.5 / 29.5
   * - rx_clk at SS, mean / max / skew (ps)
     - 256.7 / 262.4 / 19.5
     - 161.4 / 170.3 / 17.3
   * - clock-pin slew at TT (ps)
     - 44.1
     - 40.9
   * - setup at SS / hold (ps)
     - +3.7 / +2.4
     - +18.5 / +3.6
   * - hold cells, share of standard-cell area
     - 2,120, 5.36% (scan inputs 4.45%)
     - 1,107, 2.74% (scan shift 1.88%)
   * - mean insertion recorded with the SS view, core / rx (ps)
     - 319.6 / 240.8
     - 202.8 / 144.9
   * - clock power in the sign-off power run (mW)
     - 2.02
     - 4.19

The routed run had no router or antenna violation, and global route added
198 hold buffers. Sign-off passed every check, drc included; the record
check failed only because the partition's figures had moved (cell area
4,125 against 4,033 um2, power 27.16 against 24.99 mW, timed endpoints
28,587 against 26,701), and the row was written again with ``--record``.
The always-on tree now reaches 1,356 gate copies instead of 413 gates, so
clock power doubled, which works against the idle power ratio. The settings
``leaf_fanout`` and ``leaf_span`` in ``flow/ctb_port/setup.tcl`` are no
longer read, and stay until the partition is synthesized again, since that
file is an input of synthesis.
