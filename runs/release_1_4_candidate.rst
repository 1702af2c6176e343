Release 1.4 candidate
=====================

Release 1.3 (record Release 1.3 build) left two own items open: the
partition's latest ``core_clk`` register, 283.8 ps at SS against its 275 ps
share, and the hand-off views, whose hold figures read up to 40.2 ps
optimistic at SS against flat timing. The 1.4 candidate changes the flow,
not the RTL or the bench:

- the partition's tree stage splits every wide trunk net between clones of
  its buffer, before and after it balances the leaves (record Partition
  trunk split);
- the views are written without driving cells and with port delays counted
  from the clock ports, each input's setup and hold are measured with the
  block's derates at 10 and 80 ps edges, and an early view per corner holds
  the shortest clock-to-output paths, which the top's stages read for
  minimum delays in place of the ECO's 0.85 early derate (record Partition
  view checks);
- the ECO repairs slew at both levels with ``scan_mode`` freed, since the
  repair passes over nets held by case analysis.

Build
-----

The partition's tree stage was run again on the placed database of release
1.3, whose earlier stages have the same inputs, and routed, repaired and
written through ``make`` at 8 threads. The top was built from synthesis by
``make -j2 signoff SIGNOFF_ARGS=--record`` at 7 threads in a clean checkout,
with that partition copied into its build folder, where make found every
partition stage up to date.

The first sign-off of that partition failed its ``electrical`` item on the
``scan_mode`` net (328.9 ps against 320 ps at SS), which the ECO's slew
repair now covers. The partition's ECO and views were run again with it
while the top was routing, and the result was copied into the build folder
before the top's finish stage, so the top's ECO, final files and sign-off
used the final partition. The top's placement, tree and routing had read
the partition's views from before that repair, which differ from the final
ones in 24 check tables: by up to 18.7 ps on ``cfg_channel_group[4]``, up to
1.3 ps on ``cfg_channel_group[3]`` and at most 0.21 ps elsewhere. The
flow's stamps follow the views' content, so a ``make signoff`` in a clean
checkout of this commit places the top again on the final views. That
rebuild was not run in this session.

Sign-off
--------

The partition's second sign-off (``--record``) gave SIGNOFF PASS with 28
checks, and 29 with ``--release`` in a folder of its own. The top's run
inside ``make signoff`` gave::

    OPEN  electrical   12 of 13 items passed, 219 s
            fail port_buffers: 1168 ports meet logic with no buffer or pad between [open: tool: ...]
    FAIL  slack        38 of 42 items passed, 222 s
            fail setup/func/SS: -0.00337 ns (at least 0), u_frame_tracker.candidate_frame[1]$_DFF_P_/QN to u_frame_tracker.slot_presence[115]$_SDFFCE_PN0P_/D; 2 of 22234 endpoints miss, by 0.003482 ns in all
            fail hold/func/SS: -0.0827 ns (at least 0), rx0_tvalid to u_port0/rx_tvalid; 1020 of 22183 endpoints miss [open: tool: ...]
            fail hold/func/TT: -0.070683 ns (at least 0), rx0_tvalid to u_port0/rx_tvalid; 1126 of 22183 endpoints miss [open: tool: ...]
            fail hold/func/FF: -0.06431 ns (at least 0), rx0_tvalid to u_port0/rx_tvalid; 1164 of 22183 endpoints miss [open: tool: ...]
    SIGNOFF FAIL ctb_top (not signed off): 27 passed; failed: slack; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

The setup miss is new. The launch register ``candidate_frame[1]`` takes its
edge on the register tree at 556 ps, the capture registers
``slot_presence[115]`` and ``[118]`` on the timing gate's branch at 480 ps,
and the data path takes 895 ps through repair buffers and OR4 gates. The
ECO's refine round aims 25 ps beyond zero, but its final report read
+25.5 ps on its own extraction, and its buffering of
``candidate_frame[1]`` failed (``RSZ-0075 makeBufferedNet failed``). Flat
timing reads the same -3.4 ps. The row ``ctb_top:slack:setup/func/SS`` now
lists it.

The MAC inputs' hold miss is wider than in release 1.3 (-21.4 / -32.0 /
-39.7 ps on 15 / 37 / 117 MAC inputs). The late view that sign-off reads
now carries each input's hold requirement with the block's derates as a
table over the input edge, and a MAC input reaches its pin with a sharp
edge. Flat timing reads every MAC input's hold at +121.5 / +79.1 / +55.5 ps
in ``func``. The worst paths that sign-off reports all start at MAC inputs,
and the view timing check found every boundary hold between the top's
registers and the partitions met with the same late views (least +12.4 ps
at SS).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - 1.4 candidate
   * - ctb_port setup / hold (ps)
     - +21.7 / +8.3
     - +25.8 / +10.0
   * - ctb_top setup at SS (ps)
     - +8.0
     - -3.4 on 2 endpoints
   * - ctb_top hold, MAC inputs (``tool:``, ps)
     - -21.4 / -32.0 / -39.7
     - -82.7 / -70.7 / -64.3
   * - ctb_top standard-cell area (um2)
     - 6,490.3
     - 6,449.3
   * - ctb_top wire length (um)
     - 583,580
     - 582,776
   * - ctb_top power at TT, sign-off (mW)
     - 204.0
     - 204.0
   * - hold-fixing area, ctb_port / ctb_top
     - 5.77% / 5.98%
     - 4.74% / 5.77%

Own checks
----------

``make signoff`` was stopped once the top's sign-off ended, and the own
checks ran through ``checks/own_checks.sh`` in groups beside each other,
with the same targets. The first group's partition scan simulation failed
with "no chains": the top's scan check traces the partition into the same
folder, and the two ran together. Run again alone, it passed.

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figures
   * - scan shift
     - pass at both levels
     - the top's simulation took 1,856 s beside other runs
   * - reset, inside, floorplan
     - pass
     -
   * - clock tree, ctb_port
     - pass
     - core_clk 255.5 ps latest at SS (share 275 ps), skew 49.9 ps at SS and
       53.1 ps at FF
   * - clock tree, ctb_top
     - pass
     - core_clk skew 53.3 ps at SS and 57.9 ps at FF (release 1.3: 44.8 and
       59.8 ps); across the hierarchy 62.8 ps at SS and 80.7 ps at FF
       (87.9 and 89.7 ps), 551.0 ps latest at SS (557.6 ps); partition pins
       282.5 to 295.4 ps at SS (263.7 to 273.9 ps); receive pins 50.9 to
       56.4 ps
   * - flat timing
     - open
     - func setup -3.4 ps at SS; hold +11.0 / +11.4 / +9.2 ps at SS / TT /
       FF in both modes; core_clk skew over 30,287 registers 63.0 / 67.8 /
       76.1 ps, 542.3 ps latest at SS; MAC inputs +121.5 / +79.1 / +55.5 ps
       in func and +41.9 ps at FF in shift
   * - hold-fixing area
     - pass
     - ctb_port 4.74% (chip ports 1.41% against a 1% sub-budget), ctb_top
       5.77% (scan shift 5.02% against 3%)
   * - SLVT share
     - pass
     - 0% of 128,095 cells (92.9% RVT, 7.1% LVT)
   * - idle power ratio
     - open
     - chip 15.2% (3.675 / 24.199 mW), partition 21.2% (2.126 / 10.052 mW),
       top 10.9% (1.549 / 14.148 mW)
   * - IR share
     - pass
     - VDD 0.824% + 1.284% = 2.108%, VSS 0.774% + 0.835% = 1.609% (release
       1.3: 1.696% and 1.608%)
   * - view timing
     - pass
     - at SS input setup -10.5, input hold +18.5, output setup +16.5 and
       output hold -12.1 ps (view minus flat, margin 25 ps); at TT within
       12.4 ps and at FF within 9.9 ps; least boundary hold with the views
       +12.4 / +14.1 / +13.8 ps at SS / TT / FF

The partition's idle power rose from 0.489 to 0.532 mW a copy, of which
0.047 mW is its clock network (0.366 against 0.319 mW). The trunk split cut
two trunk nets of the partition's ungated core tree into 5 and 2 parts,
which adds five buffers that toggle at idle; that this is the whole cause
was reasoned, not traced. Keeping the split to gated trunks would leave the
statistics trunk, the one that set the latest register, split.

Hand-off
--------

``make handoff`` wrote the partition's files in 101 s. For the top it
found the placement's inputs changed, since the top had been placed on the
partition's views from before the last slew repair, and began to place the
top again; that run was stopped in its tree stage, before it reached the
final files. The top's views were not written in this build. The view timing
check ran on the partition's hand-off views and netlist, and on the top's
final netlist and parasitics.

The top's static drop on VDD rose from 0.87% to 1.28% (worst at a trunk
buffer of the datapath gate's clock branch), which with the partition's
0.82% is 2.11% against 3%; the cause was not looked into.

``runs/signoff.csv`` holds the figures of this build's sign-off runs.

Open
----

- Setup at SS on the top, -3.4 ps on two tracker paths.
- The idle power ratio, 15.2% against 15%.
- A clean build of this commit, which places the top on the final
  partition's views, has not been run.

