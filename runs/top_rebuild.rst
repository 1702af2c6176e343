Top rebuild on the faster partition
===================================

The top was built again on the partition views of the direct-copy clock tree
(see Partition closure, Direct gate copies and an LVT tree), whose mean
register insertion below the ``core_clk`` pin fell from 319.6 to 202.8 ps at
SS. The canonical run is ``make -f flow/flow.mk BLOCK=ctb_top THREADS=8
finish`` from synthesis. A first rebuild on the old views with the tree-copy
fix only (``THREADS=6``, from the tree stage) is called run A below; the
rebuild on the new views is run B.

Changes to the top's flow
-------------------------

.. list-table::
   :header-rows: 1

   * - change
     - cause seen in the earlier build
   * - the select of each kept clock mux gets its own buffer
       (``flow/ctb_top/floorplan.tcl``)
     - ``scan_mode`` was held whole with the muxes and reached them at 2.63 ns
       of slew at SS, with 245 pins over the limit
   * - the clock muxes are LVT cells
     - the top's share of the receive insertion was 100.6 ps against 100 ps
   * - the register loads are split into a west and an east group around two
       centres, each load joining the nearer centre
     - a frame tracker gate just east of the bank row's edge was sent to the
       east tree by its position and clocked 230 ps late; the register
       branch formed the late tail (10% of the registers at 748 to 953 ps,
       routed)
   * - the tester clock reaches the receive muxes by one trunk along the band
       with a branch down the gap beside each partition, delayed so that each
       receive pin in shift comes 20 ps ahead of the core registers less the
       partition's receive insertion
     - ``scan_clk`` reached the far receive mux through 610 ps of unbuffered
       wire, so in shift the receive registers were clocked 350 ps after the
       core registers (flat shift hold -505.9 ps inside the partitions, and
       sign-off's shift hold -454 ps on the MAC inputs)
   * - ``xe_tready`` is placed in the middle of the X-engine data pins, and the
       output gate copies aim 30 ps after the register target
     - the output stage's clock-gate enable comes from ``xe_tready`` without a
       register and crossed the whole north strip from the pin at its west
       end (-191.4 ps after the tree)
   * - gate copies and the root gate are LVT ``ICGx5``; the tree builder
       clusters the gate copies 12 at a time within 30 um; the tree buffers
       that drive gate copies become ``BUFx12f``
     - the datapath branch sets the insertion once the partition is faster;
       a ``BUFx8`` leaf took 53 ps into 30 copies
   * - the MAC inputs are left out of the hold repair that follows the tree
     - their budget counts from the ideal receive clock at this level (see
       below), and repairing them took the hold repair's buffer budget, so
       that real misses in the frame tracker stayed (-206.5 ps at FF)

Tree stage
----------

Figures from ``4_cts_tree.rpt`` and ``4_cts_timing.rpt`` at SS (placement
parasitics):

.. list-table::
   :header-rows: 1

   * - figure
     - earlier canonical
     - run B
   * - partition ``core_clk`` pins before delay (ps)
     - 311.9 to 313.5
     - 296.8 to 298.3
   * - datapath branch mean before padding (ps)
     - 613.9
     - 554.9
   * - register target (ps)
     - 633.1
     - 554.9
   * - top registers, mean / latest / skew (ps)
     - 658.9 / 806.8 / 202.3
     - 595.2 / 686.7 / 169.2
   * - same at FF (ps)
     - 391.4 / 521.3 / 183.5
     - 370.0 / 460.0 / 159.1
   * - worst setup after repair (ps)
     - -193.7
     - -91.1
   * - worst hold after repair (ps)
     - -243.3 (MAC inputs)
     - -12.1

The tester clock pins came to 368.7 to 408.3 ps in shift against a target of
393.9 ps, with six delay buffers on the near receive muxes. A trial on the
earlier placement with separate diagonal trunks from the port reached the far
mux at 436 ps, since the port drove four 100 um wires at once.

MAC inputs at the top
---------------------

The receive budgets count from the mean clock arrival at the registers, as
the specification's port budgets do. At the top every register that captures
a MAC input lies inside a hardened partition, and ``signoff``'s mean arrival
(``at_mean_arrival`` in its ``sdc.tcl``) leaves out the instances of hardened
blocks and SRAMs, so it returns the ideal receive clock there. Each MAC input
then has about 360 ps less hold time than the partition's registers give it.
The flat check, which reads the partitions' netlists, sees those registers:
on the earlier routed hierarchy it gave the MAC inputs +34.8 ps of hold at SS
in ``func``, where sign-off at the top gave -234.7 ps. The hold items on these
ports stay open with a ``tool:`` reason, and flat timing stands in for them.

Electrical port buffers are in the same position: the MAC pins run straight
to the partition pins, and the partition buffers every input behind its pin
(its own sign-off passes ``port_buffers``), which the top's check cannot see
inside the abstract.

Routed run and hold repair
--------------------------

Run B routed in 2,129 s with no router violation. The finish stage's timing
(SS, extracted) read -128.9 ps of setup and the MAC inputs' hold. The hold
repair on the routed database (``make -f flow/flow.mk BLOCK=ctb_top
THREADS=6 eco``, ``flow/lib/eco.tcl``) extracts the routed database in a
session of its own, reads that SPEF for SS and FF, repairs hold with the tree
stage's margin of 10 ps and the MAC inputs left out, legalizes the new cells
once, removes the wires of every net whose pins changed or moved, routes
globally again and lets the detailed router keep every other wire. It found
956 endpoints under the margin (worst -95.1 ps at FF), inserted 681 buffers
and resized 6 cells, rerouted 3,265 nets, and the detailed router ended with
no violation, in 1,155 s. Repair inside incremental global routing
legalized after every pass, about a minute each, so the script routes
globally afterwards instead.

Sign-off and the project's own checks on the repaired top
(``signoff run signoff/ctb_top.toml --record -j 8``, and the make targets
named):

.. list-table::
   :header-rows: 1

   * - figure
     - earlier top (first sign-off)
     - run B after the hold repair
   * - checks failing in sign-off
     - gatesim, equiv, rtl, structure, crossings, power, ir, slack, clocks,
       electrical, constrained, levels, record
     - slack, clocks, electrical
   * - setup at SS (ps)
     - -347.6
     - -81.6 (181 endpoints, ``u_port2/pkt_flush`` to lane gate enables)
   * - hold, func (ps)
     - -234.7 SS (MAC inputs), -250.3 FF (frame tracker)
     - MAC inputs only: -122.2 SS, -99.6 TT, -86.6 FF (all 1,164 failing
       endpoints)
   * - hold, shift (ps)
     - -454.2 (MAC inputs)
     - -14.1 at FF (228 MAC inputs of the far receive mux); SS and TT pass
   * - clock-pin slew at TT (ps)
     - 76.5 on 7 pins
     - 111.9 on 4 pins
   * - port registers from the mean at SS (ps)
     - 77.5 (117 of 565)
     - 77.5 (22 of 565)
   * - worst data slew at SS (ns)
     - 2.63 (``scan_mode`` into the muxes)
     - 0.654 (scan enable of the gate copies)
   * - flat timing, func SS setup / hold (ps)
     - -453.7 / -176.7
     - -157.3 / +12.8
   * - flat timing, func FF hold and shift hold (ps)
     - -250.3, -505.9
     - -12.2, -135.0
   * - flat MAC-input hold, func FF / shift FF (ps)
     - not reported / -431.7 at SS
     - +23.9 / +20.2
   * - core_clk across the hierarchy at SS, mean / latest / skew (ps)
     - 672.9 / 951.2 / 401.6
     - 635.2 / 723.0 / 229.5
   * - partition ``core_clk`` pins, routed, SS (ps)
     - 340.0 to 386.7
     - 432.8 to 454.3
   * - rx clocks from the top's ports, SS (ps)
     - 353.9 to 363.0
     - 243.5 to 253.5
   * - hold cells, share of standard-cell area
     - 5.23%
     - 5.11% (3,777 cells; scan shift 3.78%)

The tree stage balanced the partition pins at 332 ps, and the routed
trunks brought them to 433 to 454 ps, while the top's own registers came out
at 572.8 ps mean against 595.2 estimated. The partitions' registers are
therefore late of the top's, which is most of the skew across the hierarchy,
and in shift the receive registers of each partition lead its core registers
by more than the partition's own repair allowed for (flat shift hold -107.4
to -135.0 ps on receive-to-core paths). The path to ``u_port0/core_clk`` at
SS, output arrival of each stage, from the tree stage (placement parasitics,
clock wires estimated on M5) and from the routed, extracted database:

.. list-table::
   :header-rows: 1

   * - stage
     - tree stage (ps)
     - routed (ps)
   * - root mux
     - 43.7
     - 39.6
   * - partition root buffer
     - 72.5
     - 66.4
   * - trunk 1 (x = 109 um)
     - 121.0
     - 111.5
   * - trunk 2 (x = 206 um)
     - 169.5
     - 173.7
   * - trunk 3 (x = 303 um, two branches)
     - 221.8
     - 269.2
   * - branch buffer (x = 225 um)
     - 267.0
     - 370.6
   * - delay buffer at the pin
     - 332.0
     - 451.6

The stages up to trunk 2 agree within 10 ps, and each of the last three
stages, which drive about 80 to 100 um of wire to their loads, took 16 to 56
ps more once routed. The router detoured them: the net of trunk 3, whose two
branches lie 78 um to either side, holds about 338 um of wire in the routed
database (176 um on M5, 111 um on M6, 44 um on M4).

Two global routes of the tree-stage database (``4_cts.odb``, same layer
adjustments as the routing stage, scripts outside the flow) measured the
partition pins at SS with global-route parasitics:

.. list-table::
   :header-rows: 1

   * - trunk nets
     - ``u_port0`` to ``u_port3`` ``core_clk`` (ps)
   * - placement estimate, as balanced
     - 332.7, 332.8, 332.7, 332.5
   * - default rule, M4 to M7
     - 456.3, 455.5, 413.0, 412.4
   * - double width and spacing on the 16 trunk nets, M4 to M7
     - 294.3, 294.7, 294.0, 294.3

Global route predicts the routed pins within 25 ps, so the tree can be
balanced after it. The wider rule took the pins 120 to 160 ps earlier than
the default rule, although the global router dropped the rule on three of
the nets for congestion (GRT-0273). Neither is in the flow yet: the trunks'
rule and a balancing pass after global route are the next changes to the
top's tree.

A second full run with the rewritten open list (``signoff run
signoff/ctb_top.toml -j 10``) ended in ``SIGNOFF OPEN ctb_top (not signed
off): 27 passed; open: slack, clocks, electrical``, with drc passing on 250
of the die's 1,250 windows and the record within 2% of the row written by the
first run.

The rtl check passes once the registers that synthesis recodes or merges are
listed under ``[[retimed]]``: 113 of 29,957 compare points then rest on its
20,000 random cycles, and ten configuration registers behind them never
changed in those cycles.
