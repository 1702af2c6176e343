Release 1.5 second build
========================

The second build of release 1.5 ran on OpenROAD 26Q2 with the partition's
tree fix (record Partition tree balance), a setup margin of 10 ps in the
partition's ECO, and the ECO's fallback to the first round's database.
``make -j2 signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of 31ab44e
in an empty build folder, with 8 threads for the partition and 12 for the
top. The clone took 8a46572 (a comment of the tree script) before the tree
stage, 02e82cd (the ECO fallback) after the partition's second round had
failed, and 91cd970 (the pending row) before the partition's sign-off was
repeated. The RTL, constraints and bench are those of the first 1.5 build.

Partition ECO
-------------

The tree stage gave the figures of trial A. ``core_clk`` had 40.8 ps of
skew at SS, with a mean of 233.8 ps. Before the ECO, setup read +12.6 ps on
the routing stage's extraction, where the first build had read -32.4 ps.
The first round routed every net again and ended with no violations. On its
own extraction it read setup +16.3 ps and hold +2.1 ps.

The second round added 42 hold buffers to bring hold to its 10 ps margin.
Detailed routing of the changed nets ended at 35 violations (23 shorts,
6 end-of-line keep-outs and others, most on the new buffers' nets). Every
net routed again also ended at 35::

    [INFO DRT-0199]   Number of violations = 241.
    ...
    35 violations left after detailed routing: routing every net again
    [INFO DRT-0199]   Number of violations = 15665.
    ...
    [INFO DRT-0199]   Number of violations = 35.

The ECO now keeps the first round's database when the second round cannot
be routed clean (commit 02e82cd). In this build the second round had already
failed with the earlier script. The first round's database was therefore
copied to the second round's output by hand, and the finish stage and the
rest of ``make`` ran from there. That is what the new script does. A rerun
of the second round with the new script at 2 threads, on the same first
round database, ended at 35 violations after routing every net again and
saved the first round's database, as intended.

Top ECO
-------

The top's second round stopped twice on spare flops without an access point
(DRT-1231) and routed their nets again. It then ended at 65 violations, and
at 65 again after every net was routed anew, so it kept the first round's
database under the new script::

    second round not routed clean (65 violations left after every net was routed again): keeping the first round's database

Before the second round the top read setup -2.6 ps and hold -4.9 ps on the
first round's extraction. These were the misses that the second round
would have repaired.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - open or failed items
   * - ``ctb_port``
     - SIGNOFF OPEN, 26 passed
     - electrical: six clock pins over 320 ps at SS, up to 343.1 ps on
       the statistics read trunk (pending row)
   * - ``ctb_top``
     - SIGNOFF FAIL, 24 passed
     - gatesim, slack, electrical; levels open on the partition's row

The partition met setup (+16.3 ps at SS) and hold (+2.1 ps) in both modes,
with port skew within 50 ps and every clock pin within 60 ps at TT. Its
first sign-off run failed only on the clock slew. The run was repeated once
with the pending row, which gave SIGNOFF OPEN. The read gate sits at the
clock pin on the north edge, and its net runs to twelve trunk buffers up to
105 um south of it. Its far pins read 363 ps already on the routing stage's
extraction, so the ECO did not cause this.

The top failed on these items:

- ``slack``: setup -46.8 ps at SS on 228 endpoints in the frame tracker
  (``candidate_source_select`` to ``update_old``). Hold in ``shift`` missed
  by -31.2 ps at SS on 11 paths from ``u_frame_tracker.last_released`` into
  the scan input of the configuration copies, and ``func`` hold missed by
  the same on those registers at SS, besides the MAC inputs of the
  ``tool:`` row.
- ``electrical``: two watermark gate copies' scan-enable pins at 320.4 ps
  against 320 ps at SS.
- ``gatesim``: the read-data monitor judged ``reg_ack`` in scan shift on
  the final netlist (``idle,scan_entry``), where shift loads tester data
  into ``reg_ack`` and ``reg_rdata`` alike. The monitor now stops judging
  in shift until the next core reset (af5dd97). The RTL bench passes at
  both levels with it.

The top's ECO read setup -2.6 ps and hold -4.9 ps on the first round's
extraction, where sign-off reads -46.8 ps and -31.2 ps on the same database.
That gap was not diagnosed in this build. The own checks, the hand-off and
``--release`` had not finished when this record was written.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``ctb_port``
     - ``ctb_top``
   * - setup at SS
     - +16.3 ps
     - -46.8 ps
   * - hold, worst
     - +2.1 ps
     - -40.1 ps at FF, MAC inputs (``tool:``); -31.2 ps at SS on top registers
   * - standard-cell area
     - 4,333.8 um2
     - 6,407.6 um2
   * - power on the workload at TT
     - 22.873 mW
     - 202.71 mW
   * - wire length
     - 269,800 um
     - 578,870 um
