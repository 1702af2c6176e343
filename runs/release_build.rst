Release build
=============

This build takes both levels through sign-off with the changes that followed
the closure build (runs/, Closure build). The partition was rebuilt from the
tree stage (runs/, Partition idle power and shift offset). The top was built
from synthesis at 8 threads, and its ECO ran at 14 threads, in build folder
``build/ctb_top``.

Changes
-------

- RTL: a register copy of ``stat_addr`` beside each partition (review row
  F15) and a copy of the slot select in each column group of the read return
  (F16).
- Top flow: slew margin 40% and setup margin 40 ps in the repairs of the
  tree and routing stages, where the closure build had none and 20 ps.
- Top ECO: the tester clock is delayed to each early receive pin on the
  extracted tree before hold repair, the new cells are legalized with every
  other cell locked, and every signal net is routed again.

Routing of the ECO
------------------

Routing only the nets whose pins changed, as the closure build's ECO did,
stopped in every try on one pin::

  [ERROR DRT-1231] Pin u_frame_tracker.gen_watermark\[46\].frame\[20\]$_DFF_P_/SE does not have access point

It stopped there with the untouched cells locked or free, with and without
the tester clock delays. The flop's neighbours and fill were the same before
and after legalization. Destroying that net's wires and routing again, on
new guides or on the same ones, left 378 violations across the die that
further passes did not reduce. The ECO therefore destroys every signal wire
after the repair and routes the whole layout on new guides, as the routing
stage does.

The ECO on this build, 14 threads::

  u_port0/rx_clk at 355.2 ps in shift at SS, target 381.3 ps
  u_port3/rx_clk at 392.2 ps in shift at SS, target 381.3 ps
  BUFx4_ASAP7_75t_R delays the tester clock 31.3 ps at SS
  delayed the tester clock to the receive pins with 3 cells
  [INFO RSZ-0046] Found 423 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 353 hold buffers.
  legalized 422 new and resized cells with 47938 cells locked
  842 nets changed their pins; routing all 51752 routed signal nets again
  [INFO DRT-0199]   Number of violations = 0.

Before the repair, on the ECO's own extraction, setup was -47.6 ps and hold
-43.7 ps (scan inputs in the lane merge).

Sign-off
--------

``signoff run signoff/ctb_port.toml --record -j 5`` on the rebuilt partition
gave SIGNOFF PASS (28 checks, levels not applicable), setup +6.6 ps and hold
+1.5 ps. It was run again after the read sequencer changed, since the top's
levels check asks for a partition run newer than every RTL file, with the
same figures.

``signoff run signoff/ctb_top.toml --record -j 9 --out build/signoff/ctb_top``
gave SIGNOFF FAIL with 27 checks passed, drc, lvs, clocks, gatesim, mutants
and levels among them::

  fail setup/func/SS: -0.039112 ns (at least 0), scan_lockup_3_start/Q to u_read_sequencer.gen_column[3].data[44]$_DFF_P_/SI; 2 of 22369 endpoints miss
  fail hold/shift/SS: -0.000432 ns (at least 0), u_lane_merge.column_data[191]$_DFF_P_/QN to u_lane_merge.phase[1]$_SDFF_PN0_/SI; 1 of 22314 endpoints miss
  fail hold/shift/TT: -0.022783 ns (at least 0), rx3_tdata[113] to u_port3/rx_tdata[113]; 534 of 22314 endpoints miss
  fail slew/func/SS: 8 pins over; worst _57794_/C 0.3687 ns (at most 0.32)

Slack failed because two of its items (shift hold at SS and TT) were not yet
listed in signoff/pending. With them listed, ``signoff run ... --only
slack,electrical --out build/signoff_slack`` reads both checks as open. The
release run with ``--release`` was not made.

.. list-table::
   :header-rows: 1

   * - figure
     - closure build
     - release build
   * - setup at SS (top sign-off)
     - -104.1 ps on 42 read-return endpoints
     - -39.1 ps on 2 scan paths (lockup latch into a scan input)
   * - data pins over the slew limit at SS
     - 170, worst 0.508 ns
     - 8, worst 0.369 ns
   * - hold of the MAC inputs in func at SS / TT / FF (``tool:``)
     - -162.3 / -125.1 / -103.7 ps
     - -128.5 / -102.0 / -91.2 ps
   * - hold of the MAC inputs in shift at FF
     - -17.0 ps on 63
     - -50.9 ps on 610
   * - flat timing, func setup at SS
     - -249.6 ps (``stat_addr``)
     - -39.1 ps (the same scan path)
   * - flat timing, shift hold at SS / TT / FF
     - -52.4 / -56.0 / -56.8 ps (receive into core)
     - -42.8 / -66.0 / -81.4 ps (core into receive)
   * - core_clk at the top, latest / skew at SS (``make check-clocks``)
     - 558.7 / 111.7 ps
     - 598.4 / 141.9 ps
   * - hold-fixing area, partition / top
     - 3.28% / 4.26%
     - 4.23% / 4.14%
   * - static IR drop, partition plus top, VDD / VSS
     - 1.76% / 1.62%
     - 1.69% / 1.61%
   * - cells of the top's own logic after synthesis / whole chip placed
     - 37,262 / 94,688
     - 37,522 / 94,838

The read return and the slew limit gained from the slot select copies and
the repair margins. The clock tree lost: the latest top register moved from
558.7 to 598.4 ps and skew from 111.7 to 141.9 ps at SS. The tester clock
delays of the ECO aimed the receive pins at the top's register mean, which in
shift now puts them after the partitions' core pins, so flat shift hold
turned from receive-into-core to core-into-receive, which the partition's
second shift repair does not cover. Both are open items.
