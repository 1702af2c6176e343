Top clock tree
==============

The core tree of ``ctb_top`` is built by ``flow/ctb_top/clock.tcl`` in the
CTS stage. Figures are at SS with placement parasitics, from the tree stage
before timing repair, unless a row says otherwise. The development trials ran
on one placement (``build/top_dev/p1``, from a snapshot of the routed
partition); the canonical run placed the top again on the final partition
views.

Structure
---------

The root mux stays beside the ``core_clk`` pin (FIRM), and three branches
leave its output there:

.. list-table::
   :header-rows: 1

   * - branch
     - cells from the root mux
     - loads
   * - partitions
     - an LVT ``BUFx16f`` root, a trunk of one buffer per 100 um to the middle
       of the partition row, and one buffer between each pair of partition
       pins (an H-tree in the band)
     - the four ``core_clk`` pins
   * - registers (ungated)
     - a root buffer and a delay chain, then one trunk to the centre of the
       west-area loads and one to the loads east of it (descriptor registers
       and chain-start latches beside the partitions)
     - tracker and register-port gate copies, ungated leaf buffers, latches
   * - datapath
     - a delay chain, the root clock gate (``ICGx5``), then a trunk to the
       centre of its loads
     - lane, broadcast, read-return and output-FIFO gate copies, ungated leaf
       buffers, and the bank taps

Every clock gate below the root is split into copies of at most 20 flops
within 30 um, each placed at the centre of its flops and driving them
without a buffer. The ungated flops are grouped the same way behind a
``BUFx4`` each, so that every register hangs the same number of stages below
the tree. The tree builder runs with ``-clk_nets`` on the three tap nets only,
with LVT ``BUFx4``, ``BUFx8`` and ``BUFx12``, so it buffers neither the
trunks nor the gate copies.

The target of the top's registers is the latest partition pin plus the
partition's own mean insertion below its pin. The views stage now records that
mean beside each Liberty view (``ctb_port_SS.insertion``), because the view
holds only the earliest and latest register. Each branch gets a chain of
``BUFx4`` at its root to reach the target on average. The bank clock pins are
taken off the tree before it is built, and each gets a ``BUFx4`` of its own
that climbs the tree above its launch registers until it leads them by 30 ps.
Each leaf earlier than the target by more than 25 ps then gets ``HB2xp67``
delay cells ahead of its gate copy, and finally each bank that leads by more
than 50 ps gets them too.

LVT clock buffers depart from the plan's RVT clock buffers. With RVT trunks and
tree buffers the datapath branch averaged 675 ps before any balancing, and
each RVT ``BUFx16f`` stage of the partition spine cost 72 ps.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - partition pins (ps)
     - register / datapath branch mean (ps)
     - after balancing: mean / max / skew (ps)
     - finding
   * - tree builder on the partition pins and on each branch root, buffers
       at the mux
     - 477
     - 628 / 718
     - -
     - the builder moved the root buffers to the middle of their loads and
       hung all four partition pins on two buffers, with 417 ps of slew
   * - RVT ``BUFx16f`` spine over the partition pins
     - 225, 297, 369, 436
     - 593 / 713
     - -
     - 72 ps a stage along the spine
   * - LVT H-tree, RVT tree buffers
     - 311 to 313
     - 563 / 675
     - -
     -
   * - LVT tree buffers
     - 311 to 313
     - 488 / 598
     - -
     -
   * - ungated leaf buffers, second register trunk
     - 311 to 313
     - 416 / 610 (target 653.5)
     - 674 / 769 / 140
     - the east register loads had reached 690 to 743 ps from the west trunk;
       ``BUFx2`` padding in steps of 35 ps
   * - output gate kept whole, tapped ahead of the datapath tree
     - 311 to 313
     - 416 / 614
     - 706 / 819 / 190
     - its 555 flops came late; dropped
   * - ``HB2xp67`` padding, late leaves moved up a stage
     - 311 to 313
     - 416 / 610
     - 671 / 806 / 187
     - the bank taps climbed through the padding cells and ended 170 to
       230 ps after their launch registers
   * - canonical run 1, same script
     - 312 to 314
     - 442 / 614 (target 633.1)
     - 686 / 813 / 208
     - 80 late leaves moved up a stage; four banks 212 to 222 ps ahead
   * - canonical run 2: banks tapped before the leaves are padded, no leaf
       moved up
     - 312 to 314
     - 442 / 614 (target 633.1)
     - 660 / 808 / 202
     - banks 17 to 59 ps ahead of their launch registers

Result of the canonical run
---------------------------

From ``4_cts_tree.rpt`` before repair, and ``4_cts_timing.rpt`` after it
(placement parasitics):

::

    partition core_clk insertion 319.6 ps below its pin
    delay pass 0: partition pins 313.5, 312.5, 313.0, 311.9 ps, register branch 442.1 ps, datapath branch 613.8 ps, target 633.1 ps
    balanced the leaves with 729 delay buffers
    clock core_clk   corner SS  registers  8595  insertion mean  658.8 max  806.8 ps  skew 202.3 ps
    clock core_clk   corner FF  registers  8595  insertion mean  391.4 max  521.3 ps  skew 183.5 ps

.. list-table::
   :header-rows: 1

   * - figure (SS unless named)
     - stock tree, earlier record
     - canonical run 2
     - limit
   * - top register insertion, mean / latest (ps)
     - 1,141 / 1,735
     - 658.8 / 806.8
     - 595
   * - skew within the top (ps)
     - 773
     - 202.3 (183.5 at FF)
     - 80
   * - partition ``core_clk`` pins (ps)
     - -
     - 312 to 314
     - 345 (top share)
   * - bank clock pins ahead of their launch registers (ps)
     - -
     - 1.5 to 58.2 (-14.1 to 30.4 at FF)
     - 30 to 50
   * - clock-pin slew at TT, sign-off (ps)
     - -
     - 76.5 (7 of 8,595 pins over)
     - 60

The target follows the partition: with its mean of 319.6 ps below pins that
the top reaches at 312 ps, no balanced register of the top can be earlier
than about 630 ps at SS, so the 595 ps limit is out of reach until the top's
share or the partition's insertion shrinks. The skew comes from a late tail:
padding only delays, and about 100 leaves stay 25 to 175 ps after the target.
At global route the latest of them launched the lane phase register 224 ps
after the lane registers that it feeds:

::

    826.4  826.4   clock network delay (propagated)          u_lane_merge.phase[1]$_SDFF_PN0_/CLK
    601.8 1601.8   clock network delay (propagated)          u_lane_merge.gen_lane[0].data[123]$_DFF_P_/CLK
                    -287.3   slack (VIOLATED)

The tree builder also left one sink of the datapath tree unconnected in the
canonical run (``u_read_sequencer.gen_entry[0].u_entry_gate.clock_gate_copy53``,
whose CLK has no net in ``4_cts.odb``), and three in an earlier trial. Each
was a gate copy that shared its point with a copy of another output-FIFO
entry, since the four entries' flops lie interleaved. ``clock.tcl`` now
reconnects any load of a tap net that comes back from the tree builder without
a net, to the net of its nearest neighbour; the canonical database predates
that change.

Open
----

- The late tail: the leaves after the target need a faster path, not padding.
  Raising them one stage up at once loaded the stages above (80 raised in
  canonical run 1, with 813 ps latest). Candidates are smaller tree clusters
  where the late leaves lie, or their own taps on the trunks.
- Splitting a gate moves its enable check to every copy, and the enable of the
  output stage, which comes from the unregistered ``xe_tready``, crosses
  350 um of the north strip to reach its copies (-139 ps after the tree in a
  trial, -200.9 ps in the canonical run).
- Routed and extracted, the tree is worse than the tree stage estimated.
  ``make check-clocks BLOCK=ctb_top`` (with ``CHECK_OUT`` in
  ``build/top_dev/checks``) on ``6_final.odb`` and its SPEF:

  ::

      clock targets func SS: over  core_clk   8587 registers  insertion mean  631.0 max  951.2 ps  skew 401.6 ps (at most 80)
      clock targets func SS: over  core_clk   u_port1/core_clk at 386.7 ps (top share, at most 345)
      clock targets func SS: over  rx_clk0    u_port0/rx_clk at 100.6 ps (top share, at most 100)
      clock targets func FF: over  core_clk   8587 registers  insertion mean  375.5 max  648.6 ps  skew 330.3 ps (at most 80)

  The partition pins spread from 340.0 to 386.7 ps once routed, against 312
  to 314 ps estimated on M5, so the routed trunks need their own check before
  the tree is balanced on them.
