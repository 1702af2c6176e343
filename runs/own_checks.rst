Own checks on the clock-tree and placed databases
=================================================

The project's own scripts measure the targets that the sign-off command does
not: clock insertion and skew by level and across the hierarchy, flat timing
across the hierarchy, hold-fixing area by source, the SLVT share, the idle to
full-load power ratio and the sharing of the IR drop between the levels. This
record gives their first figures. None of them is a sign-off figure: the
partition had a clock tree (``4_cts``) with placement parasitics, or for flat
timing its routed database (``6_final``), and the top was placed
(``3_place``) without a tree, hold repair or routing.

You run each check with make from the repository root. Each prints its
progress and ends with a line that reads PASS or FAIL, and each has a
``check-fault-`` target that shows it failing on a bad input.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - target
     - script
     - measures
   * - ``check-clocks BLOCK=...``
     - ``checks/clock_targets.sh``, ``clock_targets.tcl``
     - insertion and skew at register clock pins, in ``func`` and ``shift``
       at SS and FF, one corner per OpenROAD session; at the top also
       ``core_clk`` across the hierarchy
   * - ``check-flat-timing``
     - ``checks/flat_timing.sh``, ``flat_timing.tcl``, ``flat_estimate.tcl``
     - setup and hold in ``func`` and ``shift`` at SS, TT and FF, one OpenSTA
       session each, on the top's netlist with the partition's netlist and
       SPEF under each instance; ``core_clk`` insertion and skew over every
       register of both levels, and each partition's ``core_clk`` pin arrival
   * - ``check-hold-area BLOCK=...``
     - ``checks/hold_area.tcl``
     - area of the cells that hold repair inserted (named ``hold<N>``), by
       source
   * - ``check-vt BLOCK=...``
     - ``checks/vt_share.tcl``
     - standard cells by threshold voltage, and at the top the chip's share
       with four partition copies
   * - ``check-power-ratio``
     - ``checks/power_ratio.sh``, ``power_ratio.tcl``, ``power_main.cpp``
     - standard-cell power at TT from ``+test=idle`` and ``+test=workload``
       run on both netlists
   * - ``check-ir-share``
     - ``checks/ir_share.tcl``
     - the partition's and the top's static drop added on each rail, from
       the sign-off reports

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 30 22 30 18

   * - figure
     - database
     - measured
     - limit, verdict
   * - ``rx_clk`` insertion max and skew, SS
     - ``ctb_port`` ``4_cts``
     - 214.6 ps, 42.4 ps
     - 250 ps, 80 ps, pass
   * - ``rx_clk`` insertion max and skew, FF
     - ``ctb_port`` ``4_cts``
     - 108.0 ps, 17.5 ps
     - pass
   * - ``core_clk`` insertion mean, max and skew, SS
     - ``ctb_port`` ``4_cts``
     - 311.7 ps, 383.1 ps, 102.2 ps
     - 250 ps, 80 ps, fail
   * - ``core_clk`` insertion mean, max and skew, FF
     - ``ctb_port`` ``4_cts``
     - 161.8 ps, 206.2 ps, 64.1 ps
     - pass
   * - ``scan_clk`` skew per tree, SS (rx, core)
     - ``ctb_port`` ``4_cts``
     - 42.4 ps, 102.2 ps
     - 80 ps, fail
   * - clock trees of the top
     - ``ctb_top`` ``3_place``
     - no tree
     - fail
   * - flat setup and hold, ``func`` and ``shift``, SS, TT and FF
     - ``ctb_port`` ``6_final`` under a ``ctb_top`` ``3_place`` with
       estimated wires (development figures)
     - setup -9,984.7 ps and hold -11,692.6 ps at SS in ``func``
     - 0 ps, fail
   * - ``core_clk`` across the hierarchy, flat, SS
     - as above (development figures)
     - insertion mean 5,317.7 ps, max 12,744.6 ps, skew 12,235.5 ps
     - 595 ps, 100 ps, fail
   * - flat setup and hold, ``func`` and ``shift``, SS, TT and FF
     - ``ctb_port`` ``6_final`` under ``ctb_top`` ``6_final``, extracted
     - setup -453.7 ps and hold -176.7 ps at SS in ``func``, hold -505.9 ps
       in ``shift``
     - 0 ps, fail
   * - ``core_clk`` across the hierarchy, flat, SS
     - as above
     - insertion mean 672.9 ps, max 951.2 ps, skew 401.6 ps
     - 595 ps, 100 ps, fail
   * - hold-fixing area
     - ``ctb_port`` ``4_cts``
     - 2,947 cells, 300.8 um2, 7.53%
     - 8%, pass
   * - hold-fixing area
     - ``ctb_port`` ``6_final``
     - 2,947 cells, 300.8 um2, 7.52%
     - 8%, pass
   * - hold-fixing area
     - ``ctb_top`` ``3_place``
     - no hold repair yet
     - fail
   * - SLVT share
     - ``ctb_port`` ``4_cts``, ``ctb_top`` ``3_place``
     - 0 of 21,933, 0 of 44,186, chip 0 of 131,918
     - 25%, pass
   * - idle to full-load standard-cell power, TT
     - ``ctb_port`` ``4_cts``, ``ctb_top`` ``3_place``
     - 11.582 of 24.311 mW, 47.6%
     - 15%, fail
   * - IR drop, partition plus top
     - sign-off reports
     - no ir figure in either report
     - 3%, fail

Clock targets
-------------

Arrivals are taken midway between early and late with the derates removed,
from the clock port to each flop's clock pin. The figures agree with the
flow's own tree report (``4_cts_timing.rpt``) within 1 ps. The partition's
share of ``core_clk`` is 250 ps (Mridangam-CTB Specification, section Clock
structure), and its tree reaches the registers at 280.9 to 383.1 ps at SS::

  clock targets func SS: over  core_clk    4974 registers  insertion mean  311.7 max  383.1 ps  skew 102.2 ps (at most 80)
  clock targets func SS: over  core_clk    insertion max  383.1 ps at the registers (at most 250)
  clock targets func SS: note  core_clk u_packet_fifo.g_ram\[0\].u_ram.u_macro/rclk at 265.6 ps, 46.2 ps before its tree's register mean

The rx tree meets both limits at both corners. The SRAM write clocks lead the
rx register mean by 13.2 to 34.9 ps at SS and the read clocks lead the core
mean by 42.9 to 46.2 ps. In ``shift`` the scan clock drives both trees, so the
skew is judged within each tree. The spread over both trees is 210.8 ps at SS,
which the lockup latches cover. The constraints set no
``set_max_transition -clock_path``, so the clock-pin slew part is skipped with
a printed line. The hierarchy mode, which adds each partition's own arrivals
(recorded by the partition's ``func`` run) to the top's arrival at its
``core_clk`` pin, stops with "no clock tree at the top" until the top has one.

Flat timing
-----------

``checks/flat_timing.sh`` runs one OpenSTA session (``sta``, two threads) for
each mode and corner, since one session with several corners mixes their
clock latencies. Each session reads the kit's Liberty for its corner in the
threshold voltages that the netlists use, and the typical SRAM views, which
the constraints derate by 10%. It reads the top's netlist and the
partition's netlist and links ``ctb_top``, so that each of ``u_port0`` to
``u_port3`` is the partition's netlist and not its timing model. It then
reads the top's SPEF, the partition's SPEF under each instance
(``read_spef -path``) and the top's constraints for the mode, with the clocks
propagated.

The top's constraints see each partition as a timing model, so two settings
are added in the session. In ``func``, the crossings between ``rx_clkN`` and
``core_clk`` inside partition N are bounded to one core period without a hold
check, as the partition's own constraints bound them. In ``shift``, the scan
enable is freed, because OpenSTA passes no clock edge through an ICG whose SE
is held at 1, which left about 9,300 endpoints behind the clock gates untimed.
Only the SE pins are then unconstrained.

A session fails on any of the following:

- negative setup or hold slack
- in ``func``, ``core_clk`` insertion over 595 ps, or skew over 100 ps, over
  every register of the top and the four partitions together
- a missing file, a cell without a timing view (taps, fill and decap aside),
  or a partition instance that did not link to the netlist
- a SPEF that annotates no driver, or any driver with a load left without
  parasitics
- a stop without its own verdict (a Tcl error, a crash, or 30 minutes)

Each session also prints the worst setup and hold path from the MAC inputs
(``rx?_tvalid``, ``rx?_tdata``, ``rx?_tkeep``, ``rx?_tlast``, ``rx?_tuser``)
on lines of their own, because at the top ``signoff`` counts their budget from
the ideal receive clock: the mean arrival that the budget counts from is
taken without the registers inside hardened blocks, and every register that
captures a MAC input lies inside a partition. Flat timing sees those
registers, so its MAC-input lines stand in for sign-off's hold figure on these
ports. They are part of the session's setup and hold totals.

Each SPEF's count of annotated drivers is printed as it is read. Drivers
without a load are left out of the count, because they get no net in a SPEF
(spare tree leaves, the tree's load cells and unconnected placement buffers,
244 of them). The last line is ``flat timing: PASS`` or ``flat timing:
FAIL``.

The inputs are make variables, whose defaults are the final databases. ASAP7
has one set of extraction rules, so one SPEF for each level serves every
corner.

.. list-table::
   :header-rows: 1

   * - variable
     - default
   * - ``FLAT_TOP_NETLIST``
     - ``build/ctb_top/6_final.v``
   * - ``FLAT_TOP_SPEF``
     - ``build/ctb_top/6_final.spef``
   * - ``FLAT_PORT_NETLIST``
     - ``build/ctb_port/6_final.v``
   * - ``FLAT_PORT_SPEF``
     - ``build/ctb_port/6_final.spef``
   * - ``FLAT_ESTIMATE_DB``
     - empty

Until the top is routed, you can run
``make check-flat-timing FLAT_ESTIMATE_DB=build/ctb_top/3_place.odb``.
OpenROAD then writes the top's netlist and its placement estimate of the
wires (``estimate_parasitics -placement -spef_file``), and every session on
them fails with "the top's parasitics are estimated from placement, not
extracted", whatever its slack.

Development figures
~~~~~~~~~~~~~~~~~~~

The figures below come from such a run: the routed partition
(``build/ctb_port/6_final``) under each instance of the placed top
(``build/ctb_top/3_place``), which has no clock tree, no hold repair and
estimated wires. They show that the check runs end to end, not the timing of
the design. The top's SPEF annotated 48,351 drivers and the partition's
21,850 under each instance, and no driver with a load was left without
parasitics. A session took 1.5 to 3 minutes and 2.7 GB.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ps)
     - setup TNS (ns)
     - hold WNS (ps)
     - hold TNS (ns)
   * - ``func``
     - SS
     - -9,984.7
     - -33,938
     - -11,692.6
     - -47,923
   * - ``func``
     - TT
     - -5,485.7
     - -14,721
     - -7,018.8
     - -35,881
   * - ``func``
     - FF
     - -3,561.0
     - -5,805
     - -4,974.8
     - -28,714
   * - ``shift``
     - SS
     - -1,652.3
     - -384
     - -10,034.7
     - -47,742
   * - ``shift``
     - TT
     - -623.2
     - -1.7
     - -5,563.7
     - -35,683
   * - ``shift``
     - FF
     - -8.2
     - -0.008
     - -3,467.3
     - -28,527

.. list-table::
   :header-rows: 1

   * - ``core_clk`` in ``func``
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``u_port0`` pin
     - 2,488.3
     - 2,163.4
     - 2,062.3
   * - ``u_port1`` pin
     - 2,790.7
     - 2,450.5
     - 2,342.2
   * - ``u_port2`` pin
     - 2,933.1
     - 2,586.3
     - 2,474.9
   * - ``u_port3`` pin
     - 3,001.0
     - 2,651.2
     - 2,538.7
   * - insertion mean, 28,485 registers
     - 5,317.7
     - 3,936.0
     - 3,244.8
   * - insertion max
     - 12,744.6
     - 8,579.2
     - 6,521.6
   * - skew
     - 12,235.5
     - 8,298.3
     - 6,298.0

The top's ``core_clk`` is still one unbuffered net behind its root mux and
gate, so its 8,589 registers see 0.5 to 12.7 ns at SS, and every figure is
set by that net. A pin's arrival is taken at the first cell inside the
partition. From the pin, the partition's tree takes 1.52 to 1.71 ns to its
registers at SS, against 0.31 ns when the partition is timed alone, because
the pin sees the slew of the unbuffered net. The worst paths at SS were::

  flat timing func SS: worst setup path u_read_sequencer.fifo_entry[742]$_DFF_P_/QN to u_lane_merge.phase[0]$_SDFF_PN0_/SI, slack -9984.7 ps
  flat timing func SS: worst hold  path scan_lockup_5_start/Q to u_read_sequencer.fifo_entry[2157]$_DFF_P_/SI, slack -11692.6 ps
  flat timing shift SS: worst setup path u_read_sequencer.xe_tdata[503]$_DFF_P_/QN to xe_tdata[503], slack -1652.3 ps
  flat timing shift SS: worst hold  path u_lane_merge.beat_turn[1]$_SDFF_PN0_/QN to u_read_sequencer.fifo_entry[1297]$_DFF_P_/SI, slack -10034.7 ps

Routed figures
~~~~~~~~~~~~~~

``make check-flat-timing`` on the routed top (``build/ctb_top/6_final.v`` and
``6_final.spef``, the first routed run, see Top routing and first sign-off)
with the routed partition under each instance failed, as the top's own
sign-off run did. Every SPEF annotated in full (56,164 drivers of the top and
21,099 under each instance).

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ps)
     - setup TNS (ns)
     - hold WNS (ps)
     - hold TNS (ns)
   * - ``func``
     - SS
     - -453.7
     - -604.9
     - -176.7
     - -8.6
   * - ``func``
     - TT
     - -144.4
     - -0.8
     - -226.7
     - -37.7
   * - ``func``
     - FF
     - +56.3
     - 0
     - -250.3
     - -69.4
   * - ``shift``
     - SS
     - -22.8
     - -0.02
     - -505.9
     - -417.3
   * - ``shift``
     - TT
     - +253.1
     - 0
     - -477.5
     - -434.7
   * - ``shift``
     - FF
     - +413.6
     - 0
     - -443.1
     - -450.2

Over all 30,087 registers of both levels, ``core_clk`` insertion in ``func``
was 672.9 ps mean and 951.2 ps max at SS with 401.6 ps of skew (TT 511.8,
760.4 and 358.2 ps; FF 418.1, 648.6 and 330.3 ps), against 595 ps and
100 ps. The partitions' ``core_clk`` pins were reached at 342.2 to 389.9 ps
at SS, and their registers 313 to 342 ps later on average, so the partitions'
registers sit at 622 to 766 ps. The worst paths at SS::

  flat timing func SS: worst setup path u_reg_port.cfg_source_count[1]$_SDFFE_PN0P_/QN to u_port3/u_port_reader.source_count_q[1]$_DFF_P_/D, slack -453.7 ps
  flat timing func SS: worst hold  path u_frame_tracker.update_old[24]$_DFF_P_/QN to u_frame_tracker.update_old[27]$_DFF_P_/SI, slack -176.7 ps

In ``shift`` the worst hold paths run from a partition's release pointer
into its own synchronizer first stage (for example ``u_port3``, -477.5 ps at
TT), where the partition's trees meet the top's tester clock at different
depths. The sessions took about 3 minutes each.

Hold-fixing area
----------------

Hold repair names every buffer it inserts ``hold<N>``, and all 2,947 are
``HB4xp67``. Each is followed forward and back through buffers to the pins
that it serves.

.. list-table::
   :header-rows: 1

   * - source
     - cells
     - area (um2)
     - share
     - budget
   * - scan shift (SI fan-in)
     - 2,598
     - 265.2
     - 6.64%
     - 3%
   * - SRAM pins
     - 10
     - 1.0
     - 0.03%
     - 1%
   * - boundary toward the top
     - 36
     - 3.7
     - 0.09%
     - 2%
   * - chip ports (MAC)
     - 300
     - 30.6
     - 0.77%
     - 1%
   * - other
     - 3
     - 0.3
     - 0.01%
     - 1%
   * - total
     - 2,947
     - 300.8
     - 7.53%
     - 8%

The routed partition (``6_final``) has the same 2,947 cells, 7.52% of its
standard-cell area. The total passes, but scan shift takes more than twice
its budget. The earlier tree of the partition had 3,643 hold cells (9.53%,
of which 8.67% on scan shift).

The flow repairs hold once after the tree, with SS and FF loaded together,
and the database records no corner for a cell, so the figures cover both
corners and are not split by corner. TT is not loaded in that repair, and
flat timing checks hold there. The check reads each repair from the stage
logs (``4_cts``, a shift-mode ``4_cts_shift`` where the block asks for one,
``5_route`` and ``6_final``) and prints its mode and the corners loaded::

  hold area: build/ctb_port/logs/4_cts.log: one hold repair in func inserted 2947 buffers with corners SS, FF loaded together

Idle power ratio
----------------

Both levels' netlists were written from their databases, and the kit cells
were modelled from the typical Liberty by Yosys, with the clock gates
modelled as latches. Verilator built the bench on the netlists with
``--trace-saif`` in about 13 minutes, and both runs passed on them
(``workload`` measured 400.0 Gb/s). OpenSTA then annotated every pin of
each level from the runs' SAIF and reported power at TT with placement
parasitics, leaving macros out.

.. list-table::
   :header-rows: 1

   * - level
     - idle (mW)
     - full load (mW)
     - ratio
   * - ``ctb_top`` (placed, no clock tree)
     - 1.789
     - 11.017
     - 16.2%
   * - four ``ctb_port`` copies (clock tree)
     - 9.793
     - 13.294
     - 73.7%
   * - chip
     - 11.582
     - 24.311
     - 47.6%

Each partition draws 2.448 mW idle against 3.324 mW at full load, and
2.141 mW of the idle figure is its clock network. Summed by cell type, the
clock buffers take 1.909 mW idle and the clock gates 0.225 mW. The gates sit
at the leaves, next to their flops, so the trunk above them toggles whether or
not a group is enabled. The earlier tree of the partition (3,643 hold cells)
gave 1.247 mW idle with 0.941 mW in the clock network, and a chip ratio of
34.9% (6.795 of 19.444 mW), so the current tree raised the idle power of each
copy by 1.2 mW.

The ratio is taken over the whole runs. The workload run is at line rate for
73.8% of its time, so its average understates full load. With the rest of
the run at idle power the steady ratio would still be about 40%. The top has
no clock tree yet, which leaves its tree's power out of both runs.

IR sharing
----------

Neither ``build/signoff/ctb_port`` nor ``build/signoff/ctb_top`` holds an
``ir`` result yet, so the check fails with "no ir figure (ir not run)".

Faults
------

.. list-table::
   :header-rows: 1

   * - target
     - bad input
     - result
   * - ``check-fault-clocks``
     - four ``HB4xp67`` ahead of one receive register's clock pin
     - ``rx_clk`` skew 368.6 ps, fail
   * - ``check-fault-flat-timing``
     - ``u_port2`` given the partition's SPEF with every mapped name renamed
     - ``u_port2`` SPEF annotated 0 drivers, 22,531 drivers with a load
       without parasitics, fail before timing
   * - ``check-fault-hold-area``
     - two ``hold<N>`` cells ahead of each SRAM write data and address pin
     - SRAM pins 1.44%, total 8.84%, fail
   * - ``check-fault-vt``
     - every second logic cell swapped to SLVT
     - 49.9%, fail
   * - ``check-fault-power-ratio``
     - idle activity used as full load
     - 100.0%, fail
   * - ``check-fault-ir-share``
     - reports with VDD drops of 0.82% and 2.35%
     - 3.17%, fail
