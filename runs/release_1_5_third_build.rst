Release 1.5 third build
=======================

The third build of release 1.5 ran ``make -j2 signoff SIGNOFF_ARGS=--record``
in a fresh clone of fba8b7c, with 8 threads for the partition and 12 for the
top. It started from the second build's synthesized and placed databases,
since neither level's RTL, constraints or placement scripts had changed, and
ran each level again from its tree stage. Before the top's tree stage was
run again, the clone took 3a561c6 (the top tree's register split). The
partition's sign-off was repeated once the project's lock was in reach of
the clone, so that its ``lock`` check ran.

Partition
---------

The ICG branch repeater of fba8b7c brought the statistics read trunk under
the slew limit. The partition's second ECO round could not be routed clean
(110 violations) and kept the first round's database with its balanced
flavors, and its retry with hold repaired to no margin kept it again. That
database met every check::

    SIGNOFF PASS ctb_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - second build
     - third build
   * - verdict
     - SIGNOFF OPEN (clock slew row)
     - SIGNOFF PASS, 28 checks
   * - setup at SS
     - +16.3 ps
     - +20.1 ps
   * - hold, worst
     - +2.1 ps
     - +0.3 ps at FF
   * - clock-pin slew at TT
     - 50.9 ps
     - 50.9 ps
   * - worst pin slew at SS
     - 343.1 ps (statistics read trunk)
     - under 320 ps
   * - ``core_clk`` skew at SS (``make check-clocks``)
     - 51.6 ps
     - 73.8 ps, latest register 269.9 ps
   * - standard-cell area
     - 4,333.8 um2
     - 4,327.7 um2
   * - power on the workload at TT
     - 22.873 mW
     - 22.876 mW

Top tree split
--------------

The new partition abstract moved the top's placement a little, and the top
failed sign-off on its tree::

    fail slew/func/SS: 18 pins over; worst clock_leaf_12/A 0.4598 ns (at most 0.32), clock_leaf_11/A 0.4594 ns (at most 0.32)
    fail setup/func/SS: -0.22064 ns (at least 0), u_frame_tracker.slot_state[5]$_SDFFE_PP0P_/QN to u_frame_tracker.gen_outstanding[1].u_outstanding.head_source[3]$_DFFE_PP_/D; 697 of 22140 endpoints miss, by 60.08 ns in all

The register loads of the tree's root (gate copies and leaf buffers) are
split into a west and an east group around two centres. The split started at
the bank row's west edge, at x = 107.9 um. On this placement only 8 loads lay
west of it, and the centres did not move, which left 94 loads in an east
group 249 um wide. The tree builder hangs at most 15 sinks under each leaf
of its H-tree, so it joined eight loads at x = 195 to 223 um to a leaf
buffer at x = 345 um::

    clock_leaf_11 BUFx4_ASAP7_75t_L at 200.826 144.99 input net clknet_3_6_0_register_east_clock_trunk_2_net fanout 15 driver clkbuf_3_6_0_register_east_clock_trunk_2_net BUFx12_ASAP7_75t_L at 345.384 134.19

The top's registers then spread from 276.4 to 728.6 ps at SS at the start of
the ECO. The split now starts at the loads' median x and lets the centres
move for up to 50 rounds (3a561c6). Replayed on the dumped load positions,
it gives 79 and 23 loads on this placement, and on the second build's
placement the 86 and 21 that the old split reached there.

.. list-table::
   :header-rows: 1

   * - tree stage figure
     - split at the bank row
     - split at the median
   * - register loads west / east
     - 8 / 94
     - 79 / 23
   * - top registers, skew at SS
     - 110.9 ps
     - 77.9 ps
   * - latest top register at SS
     - 567.7 ps
     - 534.7 ps
   * - top registers at the ECO's start at SS
     - 276.4 to 728.6 ps
     - 282.4 to 545.4 ps

Top ECO
-------

With the new tree, global routing read setup -28.1 ps at SS. The ECO's first
round repaired setup and hold on the routing stage's extraction and routed
every net again. Its second round started at setup -37.1 ps, on the enable path of a capture
clock gate from ``gen_descriptor[2].tag`` to
``u_frame_tracker.u_capture_gate.clock_gate_copy8/ENA`` (about 390 ps of
repeaters on long wires and an 81.6 ps gate setup), and hold -3.1 ps. The repairs then
met both on their own timing, but their routing did not converge::

    second round not routed clean (316 violations left after detailed routing): keeping the first round's database with the balanced flavors

The retry with hold repaired to no margin added 5 hold buffers instead of
368, and still ended at 211 violations. Of these, 116 lay on nine nets that
the session made before its hold repair, which are the wires behind the 12
buffers of its slew repair. Six of them ran along the channel between the
partitions and the bank row (y = 136 to 148 um), with violations spread over
24 to 87 um each. Another 19 lay on the scan-enable net in the frame tracker
that the slew repair split. Both times the first round's database went to
sign-off.

That database held 28 nets over the slew limit at SS. The first round had
made some of them itself. Its slew repair split the scan-enable net and left a
BUFx8 driving 57 clock gates, but a net made in the session has no
parasitics until the next extraction (EST-0027), so the repair saw no wire
on it. After routing, that net carried 38.6 fF of wire and 395.9 ps at the
gates. The top's first round now times its repairs on placement estimates,
which cover new nets as well, and the retry repairs slew to no margin too
(6a8a63e). The partition's first round stays on its extraction.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - failed items
   * - ``ctb_port``
     - SIGNOFF PASS, 28 checks
     - none
   * - ``ctb_top``, split at the bank row
     - SIGNOFF FAIL, 26 passed
     - slack (setup -220.6 ps at SS on 697 endpoints, shift hold -50.8 ps
       at FF), electrical (18 clock pins, up to 459.8 ps at SS)
   * - ``ctb_top``, split at the median
     - SIGNOFF FAIL, 27 passed
     - slack (setup -37.1 ps at SS on 4 endpoints, shift hold -3.1 ps at
       FF on 5), electrical (50 pins over 320 ps at SS, up to 411.6 ps)

At both tries the top's MAC-input hold (-18.3, -30.1 and -38.8 ps at SS, TT
and FF on the median split) and ``port_buffers`` failed on their ``tool:``
rows. The top's ``levels`` check passed on the partition's SIGNOFF PASS.
Area, power and routing of the median split's top: 6,369.2 um2 of standard
cells, 202.63 mW on the workload at TT, 584,759 um of wire, no router or DRC
violation, and 0.87% static IR drop.

ECO on the second build's top
-----------------------------

The ECO's fallback and retry were first run on the second build's top, at
6 threads, with that build's partition. The second round ended at 44
violations and fell back. The retry, with hold to no margin, routed clean.
``signoff run --only slack,electrical,clocks`` then left open only the
``tool:`` rows (setup 0.0 ps at SS, hold in ``shift`` +0.6 ps at FF, every
clock item passed). That trial is not a sign-off, because its partition was
the second build's.
