Top clock flavors
=================

The top's tree stage balances every branch on placement estimates. After
routing, whole branches came 40 to 90 ps away from that balance. On the top
rebuilt for the partition view inputs (record Partition view inputs) the
branch means at SS spread from 478.3 to 568.0 ps (derates removed), and the
ECO's first round, which routed every signal net again, clock nets
included, moved the partition ``core_clk`` pins as well. Two attempts to
balance again by inserting cells failed on routing (record Top clock
balanced on the routed tree).

Balance by flavor
-----------------

Every tree buffer and clock gate of the top exists in a regular and a
low-threshold flavor with the same pins, so a swap needs no new wire and
leaves the extracted parasitics valid. At SS a low-threshold ``BUFx4`` is
about 21% faster than the regular one (43.4 against 55.1 ps at 11.5 fF in the
kit's tables), and the regular one about 27% slower than the low-threshold
one. The ECO (``flow/lib/clock_flavors.tcl``) now measures every register of
the top on each round's extraction before any other edit and aims the
registers below each tree cell at the mean of all ``core_clk`` registers of
the hierarchy, the partitions' registers taken at their pin plus the
partition's mean insertion. Shallow cells go first, and a cell changes
flavor only where the step brings its registers closer. In the first round,
which routes its changed nets again, a late branch's delay cell may be taken
out, and a leaf that is still more than 35 ps early gets a ``BUFx2`` ahead of
it. The partition pins are brought to their mean by the cells that each pin's
path has alone, so the tester clock taps above them keep their aim.

Trials on the release 1.1 top
-----------------------------

The ECO rounds were run again on the routed stage of release 1.1, in
checkouts of their own on 7 threads, and the results measured with
``make check-clocks BLOCK=ctb_top`` and ``make check-flat-timing``. The
first trial routed the clock nets again in the first round, as release 1.1
did. The second kept their wires.

.. list-table::
   :header-rows: 1

   * - figure at SS (ctb_top)
     - release 1.1
     - trial 1, clock nets routed again
     - trial 2, clock wires kept
   * - partition ``core_clk`` pins (ps)
     - 268.4 to 282.3
     - 279.1 to 331.2
     - 266.6 to 298.9
   * - top registers, mean / latest / skew (ps)
     - 489.6 / 559.0 / 105.0
     - 512.6 / 548.7 / 91.5
     - 500.7 / 568.5 / 123.0
   * - top skew at FF (ps)
     - 80.4
     - 69.4
     - 91.6
   * - flat timing, core_clk skew over 30,287 registers (ps)
     - 105.0
     - 149.0
     - 128.4
   * - flat timing, hold at SS (ps)
     - +8.0
     - +24.6
     - +20.8

Routed again, the west pair of pins came 62 ps late, and with the
partitions' own spread the hierarchy's latest register reached 606.2 ps,
over 595. Kept, the pins stayed as the routing stage had left them, 30 ps
apart in pairs. In both trials the balance left the datapath and read
branches untouched: it kept every cell above a load that was no register,
and the tree builder hangs load inverters (``clkload38`` to ``clkload41``)
under those branches, so the lane gates stayed 60 ps late in trial 2. The
balance now keeps only the cells above a partition pin, a receive mux or a
kept cell, and it brings the partition pins together. A scratch session on
trial 2's final database (the balance only, its own estimate, not routed)
read the pins at 265.8 to 282.1 ps and the top's registers at most
550.3 ps, with a mean of 507.5 ps against a target of 506.9 ps.

Two further measures came from the trials. Flat timing read the boundary
holds from the partitions 25 to 39 ps short of what the view gave (record
Release 1.1 build), and with the early derate of 0.85 on the partition's
arcs in the top's hold repair, trial 1 read +24.6 ps of flat hold at SS
against +8.0 ps. The first round keeps the clock nets' wires.

On the release 1.2 build
------------------------

The release 1.2 build (record Release 1.2 build) runs the balance in both
ECO rounds. Lines of its ECO (``build/ctb_top/logs/7_eco.log`` and
``7_eco_refine.log``, figures with the 5% derates)::

    clock balance pass 0 at SS: 8751 top registers 306.4 to 587.7 ps, mean 491.4 ps; target 525.3 ps with 4 partitions
    clock balance pass 0: u_port0/core_clk at 322.2 ps, 15.5 ps from the pins' mean, by clock_delay_18 BUFx4_ASAP7_75t_R
    clock balance pass 0: u_port3/core_clk at 293.4 ps, -13.3 ps from the pins' mean, by clock_delay_21 BUFx4_ASAP7_75t_R
    clock balance pass 0: 56 cells to the low threshold, 656 to the regular one, 0 delay cells taken out, 0 leaves delayed
    ...
    clock balance pass 2 at SS: 8751 top registers 359.7 to 559.1 ps, mean 532.8 ps; target 532.5 ps with 4 partitions
    clock balance pass 2: u_port0/core_clk at 304.4 ps, 4.4 ps from the pins' mean, by clock_delay_18 BUFx4_ASAP7_75t_L
    clock balance pass 2: u_port3/core_clk at 295.0 ps, -4.9 ps from the pins' mean, by clock_delay_21 BUFx4_ASAP7_75t_R

The earliest registers in these lines are the eight chain-start lockup
latches, which hang on the partition pins' nets.
``make check-clocks BLOCK=ctb_top`` on the routed result:

.. list-table::
   :header-rows: 1

   * - figure (ctb_top)
     - release 1.1
     - release 1.2
     - limit
   * - top registers at SS, mean / latest / skew (ps)
     - 489.6 / 559.0 / 105.0
     - 533.0 / 558.3 / 61.7
     - 595 latest, 80 skew
   * - top registers at FF, mean / latest / skew (ps)
     - 289.5 / 335.1 / 80.4
     - 309.3 / 359.2 / 91.9
     - 80 skew
   * - partition ``core_clk`` pins at SS (ps)
     - 268.4 to 282.3
     - 294.4 to 304.5
     - 320
   * - partition ``core_clk`` pins at FF (ps)
     - 158.0 to 171.1
     - 182.7 to 197.3
     - 320

The balance meets the skew at SS but leaves 91.9 ps at FF. A list of the
arrivals at FF (derates removed, a script outside the flow) shows the
cause. The timing gate's branch, whose long trunk runs to the tracker in the
west area, has a mean of 345.4 ps at FF where the other branches have 290.8
to 315.7 ps, and the lane gates come earliest (273.9 ps). At SS the same
branch is within 9 ps of the others. Its delay is more wire than the others'
and scales less between the corners, and every one of its cells already has
the low threshold, so a change of flavor cannot bring it in at FF without
taking it early at SS. A balance on the mean of both corners' offsets was
tried in a scratch session on the final database and changed nothing at FF
(1% to 99% of the registers at 274.7 to 354.7 ps before and after), so it
was not kept. The timing branch needs a shorter trunk, or its wire shared
with the other branches, which is a change of the tree stage.
