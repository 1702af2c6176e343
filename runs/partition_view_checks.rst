Partition view checks
=====================

Release 1.3 failed the view timing check (``make check-view-timing``) at SS
and TT. Timed with the partition's views, the top's boundary paths read up
to 40.2 ps more input hold slack and 38.9 ps more output hold slack at SS
than flat timing of both netlists::

    view timing SS: over  input  hold   152 paths, worst difference   +40.2 ps by u_port2/stat_addr[4] (flat 300.9, view 341.1), 151 over 25 ps
    view timing SS: over  output hold  2758 paths, worst difference   +38.9 ps by u_port0/pkt_valid (flat 172.6, view 211.5), 2606 over 25 ps
    view timing TT: over  input  hold   152 paths, worst difference   +27.0 ps by u_port2/stat_addr[4] (flat 182.7, view 209.7), 5 over 25 ps

Each trial below wrote the three views from the routed partition of
release 1.3 in sessions of their own and ran the check against the release
1.3 hand-off netlists and parasitics of both levels, so only the views
changed.

Causes
------

Four causes were found by timing the partition alone in a views session at
SS, on its own extraction.

- ``write_timing_model`` counts a port's driving cell into every arc from
  it. The views kept a BUFx4 on the data inputs, which the top then counted
  once more through its own driver. Without it the hold figure of
  ``pkt_verdict_tag`` rose from 104.8 to 110.7 ps.
- The writer sets aside the derates. Models written with and without
  ``set_timing_derate`` came out identical, and the top derates cell arcs
  only, not check arcs. The input checks therefore carried no on-chip
  variation, where flat timing derates the partition's own clock and data
  paths.
- The port delays counted from a register's clock pin (``at_mean_arrival``).
  Written that way, every clock-to-output arc came out 18 ps later at SS
  than with the same delays counted from the clock port:
  ``beat_data[38]`` read 405.3 ps against 387.3 ps at 1.44 fF, and the
  output pin's own arrival without derates 403.4 against 385.4 ps. Why the
  reference pin moves the arrival was not traced.
- The writer gives the late clock-to-output arc only. Without derates, the
  shortest paths to the outputs switch 24 to 35 ps before the longest at SS
  (``pkt_valid`` 394.9 against 427.3 ps rising, ``beat_data[64]`` 368.5
  against 392.5 ps).

Fix
---

``flow/lib/view_procs.tcl`` now writes each corner's views as follows.

- The view's constraints are the functional ones without driving cells and
  with every port delay counted from its clock port.
- After the writer, each data input's setup and hold requirement is
  measured in the same session with the block's derates, without
  uncertainty, at input edges of 10 and 80 ps, from the input's slack and
  arrival. Each check becomes a table over the input edge. Inputs that are
  timed against no clock (``rx_rst_n``, under a delay bound) keep the
  writer's figures.
- A second, early view per corner (``ctb_port_SS_early.lib`` and so on)
  holds the same checks and every clock-to-output table lowered by its
  output's spread between the longest and shortest path. A session reads
  it with ``read_liberty -min`` beside the late view.

The top's stages read the early views for minimum delays, in place of the
0.85 early derate that the top's ECO put on the partitions' arcs. On the
release 1.3 top, the minimum arc of ``u_port2/beat_data[38]`` read 377.7 ps
with the early view and 400.7 ps without, in sessions with SS alone and
with SS and FF.

A first trial that measured each input by one path query per input and
edge took 35 s a corner on the partition and over 18 minutes on the top,
and was stopped; the slack-based measurement takes 23 s on the partition
and 60 s on the top at SS. The two gave the same figures to 0.01 ps once
the port delays counted from the clock ports (``pkt_verdict_tag`` hold
123.78 ps at a 10 ps edge).

Results
-------

Check of the trial views on the release 1.3 levels (``VIEW_VIEWS`` on the
trial folder, margin 25 ps)::

    view timing SS: ok    input  setup  152 paths, worst difference   -11.0 ps by u_port2/stat_addr[0] (flat 341.7, view 330.7), 0 over 25 ps
    view timing SS: ok    input  hold   152 paths, worst difference   +19.2 ps by u_port2/cfg_channel_group[5] (flat 332.7, view 351.8), 0 over 25 ps
    view timing SS: ok    output setup 2758 paths, worst difference   +16.7 ps by u_port2/beat_data[38] (flat 474.9, view 491.6), 0 over 25 ps
    view timing SS: ok    output hold  2758 paths, worst difference   -12.4 ps by u_port2/scan_out[0] (flat 364.6, view 352.2), 0 over 25 ps
    view timing TT: PASS
    view timing FF: PASS
    view timing: PASS

.. list-table::
   :header-rows: 1

   * - worst difference, view minus flat (ps)
     - release 1.3 views, SS
     - new views, SS
     - new views, TT
     - new views, FF
   * - input setup
     - +24.5
     - -11.0
     - -7.4
     - -4.6
   * - input hold
     - +40.2
     - +19.2
     - +12.4
     - +8.0
   * - output setup
     - -8.0
     - +16.7
     - +12.6
     - +10.1
   * - output hold
     - +38.9
     - -12.4
     - -9.6
     - -7.5

An intermediate trial, without driving cells but with the port delays still
counted from a register and one input figure at an 80 ps edge, read input
hold +32.4 ps and output hold +38.9 ps at SS, and input setup -17.7 ps;
with the derates measured in, input setup read -34.8 ps at the single 80 ps
edge, which the table over the edge removed.

The remaining differences have known sources that a view cannot hold: one
requirement per input and edge from the worst path, the clock pin's edge
taken as a step, and the reconvergence credit that flat timing finds inside
the partition. The check's margin stays at 25 ps.

Open
----

The check has not yet run on views of a partition built with them; the
release that follows records it. ``write_timing_model`` itself is unchanged:
the fixes are in the session around it and in a copy of its output.
