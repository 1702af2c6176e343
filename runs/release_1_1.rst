Release 1.1 build
=================

Release 1.0 (record Clean sign-off build) missed setup at SS by 163.3 ps
at the top, and 9 data pins lay over the 320 ps slew limit. Both came from
the ECO's first round. It freed the HB1xp67 to HB4xp67 delay cells for hold
repair before its slew repair, and that repair chose HB1xp67 as the
repeater on long nets (``wire20250`` to ``wire20254``). Release 1.1 changes
three things after commit 3eca14c:

- the ECO keeps the delay cells barred until hold repair;
- its second round repairs the top's setup to a margin of 25 ps instead of
  0, since that round had left the slot presence paths at 0 ps on its own
  extraction and sign-off read -17.8 ps there;
- the own checks give the top's scan simulation and the power runs an hour
  each, and flat timing leaves the receive registers out of the core_clk
  spread (see Own checks).

Build
-----

The two ECO rounds of both levels were run again on the routed databases
of the clean sign-off build, with ``make -j2 signoff SIGNOFF_ARGS=--record``
in a checkout of its own at commit 1aa12a5, whose flow files are those of
the release commit. The clean build's stages up to routing were copied in,
and the content stamps left each of them as it was, as a clean checkout
would rebuild them. The partition's ECO gave the same database as before,
byte for byte, so its views and the top's stages up to routing did not
change either. The run took 2.4 hours up to the own checks and 2 hours more
for them, beside a second build that shared the machine (record Partition
view inputs).

Stage lines of the top's ECO, release 1.0 and release 1.1::

    1.0   worst slack max -172.91   (second round, before its repair)
    1.1   worst slack max -23.52
    1.1   Resized 136 instances: 21 up, 0 up match, 0 down, 115 VT
    1.1   Inserted 210 hold buffers.
    1.1   stage eco of ctb_top done in 1130 s

The first round gave the same counts in both (5 repeaters on 6 nets, 596
hold buffers), but with the delay cells barred its repeaters are buffers.

Sign-off
--------

The partition gave SIGNOFF PASS with 28 checks, as for release 1.0, and
SIGNOFF PASS with 29 checks with ``--release``. A first ``--release`` run
beside two sign-off runs of the top and CI ended in ERROR on its routing
check, whose OpenROAD session was killed when the machine ran out of
memory; it passed when run again. The
top's run inside ``make signoff`` read the pending file of commit 1aa12a5,
whose slew row no longer matched anything, so it gave SIGNOFF FAIL with 27
checks passing::

    FAIL  electrical   12 of 14 items passed, 210 s
            fail pending/slew/*: nothing fails under the pending row ctb_top:electrical:slew/*: remove the row
    OPEN  slack        38 of 42 items passed, 213 s
            fail setup/func/SS: -0.011462 ns (at least 0), u_frame_tracker.candidate_frame[1]$_DFF_P_/QN to u_frame_tracker.gen_presence[3].u_presence_gate.clock_gate_copy1/ENA; 21 of 22382 endpoints miss, by 0.07012 ns in all

With the pending file of the release commit, where the slew row is gone,
the same layout gave (``signoff run signoff/ctb_top.toml --record``, run
again in that checkout)::

    OPEN  electrical   12 of 13 items passed, 1884 s
    OPEN  slack        38 of 42 items passed, 1891 s
    SIGNOFF OPEN ctb_top (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

and with ``--release``::

    SIGNOFF FAIL ctb_top (not signed off): 28 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure (ctb_top)
     - release 1.0
     - release 1.1
   * - setup at SS
     - -163.3 ps on 52 endpoints
     - -11.5 ps on 21 endpoints
   * - data pins over the slew limit
     - 9 (0.575 ns at SS)
     - 0
   * - hold, MAC inputs in func (``tool:``)
     - -26.9 / -35.7 / -42.5 ps
     - -26.9 / -35.7 / -42.5 ps
   * - standard-cell area
     - 7,503.6 um2
     - 7,508.8 um2
   * - wire length
     - 695,050 um
     - 694,570 um
   * - power at TT (sign-off)
     - 204.7 mW
     - 204.7 mW

The 21 endpoints that miss are the enables of the presence gate copies. The
path runs from ``candidate_frame[1]`` through the verdict logic (the late
and window compares and the accept decision) into ``presence_enable``, and
each copy's clock pin sits on the timing gate's tree 158 ps before the
launch register's clock, since a gate copy clocks earlier than the
registers that it drives. The repair could not buffer the launch
register's net (``RSZ-0075 makeBufferedNet failed``). The cause is the
enable's depth: a presence gate may open for every judged descriptor aimed
at its slot, a superset of its writes, which takes the verdict logic off
the enable.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figures
   * - scan shift
     - pass at both levels
     - the top's simulation took 1,387 s beside the sign-off runs
   * - reset, inside, floorplan
     - pass
     -
   * - clock tree, ctb_port
     - open
     - core_clk 283.8 ps latest at SS against its 275 ps share (unchanged)
   * - clock tree, ctb_top
     - open
     - core_clk skew 105.0 ps at SS and 80.4 ps at FF against 80 ps; across
       the hierarchy 112.2 ps at SS and 101.8 ps at FF against 100 ps,
       566.1 ps latest; partition pins 268.4 to 282.3 ps at SS
   * - flat timing
     - open
     - func setup -11.5 ps at SS; hold -2.9 ps at FF and -0.9 ps at TT in
       both modes from ``u_port1/u_port_reader.pkt_frame`` into
       ``gen_descriptor[1].frame``; core_clk skew over 30,287 registers
       105.0 / 95.7 / 97.0 ps at SS / TT / FF; MAC inputs +162.7 / +104.6 /
       +69.8 ps in func and +29.4 ps at FF in shift
   * - hold-fixing area
     - pass
     - ctb_port 5.77%, ctb_top 4.16%
   * - SLVT share
     - pass
     - 0% (91.6% RVT, 8.4% LVT of 139,105 cells)
   * - IR share
     - pass
     - VDD 0.824% + 0.872% = 1.696%, VSS 0.774% + 0.835% = 1.609%
   * - power ratio
     - pass, run again alone
     - chip 14.6% (3.637 mW idle, 24.876 mW at full load), partition 19.6%,
       top 11.3%, every pin annotated; inside ``make signoff`` the workload
       simulation had passed its 1,800 s limit beside two sign-off runs
       (status 124), and the limit is now an hour
   * - view timing (after ``make handoff``)
     - open
     - input setup up to 158.6 ps optimistic and input hold up to 101.9 ps
       pessimistic at SS (``u_port3/pkt_verdict_tag``, 103.1 ps and 58.9 ps
       at FF), output hold up to 38.7 ps optimistic at SS and within 25 ps
       at FF, output setup within 7.1 ps

The flat timing check had counted the partitions' receive registers as
core_clk registers, since the test input of each receive clock mux is a tap
of the core trunk and OpenSTA passes core_clk through the mux although
``scan_mode`` holds its select. On the clean sign-off build this read a
spread of 347.6 ps over 33,379 registers at SS. Without the 3,092 receive
registers it reads 111.8 ps over 30,287 on the same build.

The ECO's first round routes every signal net again, clock nets included,
and that moved the partitions' ``core_clk`` pins by up to 20 ps against
release 1.0 (u_port0 268.4 ps at SS, 290.0 ps before). The flat hold miss
on the descriptor path from ``u_port1`` is new. The top's sign-off, which
times that path against the partition's view, finds it met, and the view's
clock-to-output arcs are the late ones (review row F19), so the top's hold
repair does not see it. Which change of the refine round shortened the path
(its 115 threshold-voltage swaps or the earlier partition pin) was not
traced.
