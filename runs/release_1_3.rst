Release 1.3 build
=================

Release 1.2 (record Release 1.2 build) missed setup at SS by 37.2 ps on one
endpoint of the top, the frame-complete test from ``base_frame`` into
``complete_flag``, and missed the ``core_clk`` skew at FF (91.9 ps among the
top's registers against 80 ps, 115.5 ps across the hierarchy against 100 ps).
Release 1.3 changes the RTL of the test and nothing in the flow:

- a valid watermark lies in ``base`` to ``base``\ +3, so the test compares
  its two low bits with those of ``base`` instead of taking the 32-bit signed
  difference of each of the 64 watermarks; an RTL assertion checks every
  cycle that the two compares agree (``rtl/frame_tracker.sv``);
- the complete and timeout flags are clocked behind the timing gate, with
  ``base``, instead of on the ungated clock; both tests need ``base``'s slot
  filling, which keeps the gate open for the next edge, and an RTL assertion
  checks that a closed gate holds both flags at 0;
- the bench runs every watermark bit through a complete test in
  ``+test=frames`` (below, Mutants).

The partition is unchanged.

Build
-----

Both levels were built from an empty build folder in a clean checkout of
the release's flow, RTL and bench files by ``make -j2 signoff
SIGNOFF_ARGS=--record`` (8 threads for the partition, 7 for the top, as the
Makefile pins them), with ``make handoff`` started once the top's ECO had
ended. The partition's database came out byte for byte as in releases 1.0
to 1.2, and its views with the same content. From the empty folder to the
top's final database took 2 h 53 min, beside other runs on the machine:
the top's stages took 1,001 s (placement), 1,132 s (tree), 3,331 s (routing)
and 3,421 s for the two ECO rounds with their extractions and final files. An earlier
build of the same RTL and flow on the partition of release 1.2, in a
checkout of its own on 7 threads, gave the same placement (its DEF equal
line for line), the same ECO lines and the same sign-off figures, in
414 s, 716 s, 1,996 s and 3,880 s.

Stage lines of the top (setup at SS with the derates; placement estimates
up to the tree, global-route parasitics at routing, the ECO's extraction
after)::

    3_place     worst slack max 35.87      (placement estimates)
    3_place     worst slack max -122.65    (the stage's trial global route)
    4_cts       worst slack max 0.00       (after the tree's repair)
    5_route     worst slack max 0.00       (global route, after repair)
    7_eco       Inserted 559 hold buffers. (first round)
    7_eco       worst slack max 8.03       (second round, before its repair)
    7_eco       Inserted 168 hold buffers. (second round)

Release 1.2 read -3.05, -32.05 and -79.14 ps at the same points, and its
frame-complete test missed from global routing on. The top's standard-cell
area fell from 7,536.4 to 6,490.3 um2 and its synthesized cells from 37,175
to 30,277 with the 64 32-bit compares gone.

Sign-off
--------

Inside ``make signoff`` the partition gave SIGNOFF PASS with 28 checks, and
the top's run, which now starts after the partition's, gave::

    OPEN  electrical   12 of 13 items passed
            fail port_buffers: 1168 ports meet logic with no buffer or pad between: rx0_rst_n, ... [open: tool: ...]
    OPEN  slack        39 of 42 items passed
            fail hold/func/SS: -0.021392 ns (at least 0), rx2_tdata[101] to u_port2/rx_tdata[101]; 15 of 22193 endpoints miss [open: tool: ...]
            fail hold/func/TT: -0.031996 ns (at least 0), rx2_tdata[101] to u_port2/rx_tdata[101]; 37 of 22193 endpoints miss [open: tool: ...]
            fail hold/func/FF: -0.039689 ns (at least 0), rx2_tdata[101] to u_port2/rx_tdata[101]; 117 of 22193 endpoints miss [open: tool: ...]
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    SIGNOFF OPEN ctb_top (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Only the two ``tool:`` rows of ``signoff/pending`` stay open; setup is met
at every corner. Every hold miss starts at a MAC input, which the command
counts from the ideal receive clock (Known weaknesses of the README); flat
timing reads those inputs at +163.0 / +104.9 / +70.0 ps at SS / TT / FF.

.. list-table::
   :header-rows: 1

   * - figure (ctb_top)
     - release 1.2
     - release 1.3
   * - setup at SS
     - -37.2 ps on 1 endpoint
     - +8.0 ps
   * - hold, MAC inputs in func (``tool:``)
     - -27.1 / -35.8 / -42.6 ps
     - -21.4 / -32.0 / -39.7 ps on 15 / 37 / 117
   * - standard-cell area
     - 7,536.4 um2
     - 6,490.3 um2
   * - synthesized cells
     - 37,175
     - 30,277
   * - wire length
     - 694,419 um
     - 583,580 um
   * - power at TT (sign-off)
     - 204.5 mW
     - 204.0 mW
   * - mutants caught
     - 90% / 85% (control)
     - 90% / 90% (27 of 30, 18 of 20)

Clocks
------

``make check-clocks BLOCK=ctb_top`` on the routed top:

.. list-table::
   :header-rows: 1

   * - figure (ctb_top)
     - release 1.2
     - release 1.3
     - limit
   * - top registers at SS, mean / latest / skew (ps)
     - 533.0 / 558.3 / 61.7
     - 503.9 / 531.3 / 44.8
     - 595 latest, 80 skew
   * - top registers at FF, mean / latest / skew (ps)
     - - / - / 91.9
     - 294.7 / 325.9 / 59.8
     - 80 skew
   * - across the hierarchy at SS, latest / skew (ps)
     - 588.3 / 91.7
     - 557.6 / 87.9
     - 595, 100
   * - across the hierarchy at FF, latest / skew (ps)
     - - / 115.5
     - 355.8 / 89.7
     - 100 skew
   * - partition ``core_clk`` pins at SS (ps)
     - 294.4 to 304.5
     - 263.7 to 273.9
     - 320
   * - receive pins, top's share at SS (ps)
     - 51.2 to 64.4
     - 51.0 to 59.0
     - 100

The skew at FF is met without a change to the tree. With the 64 subtracters
gone the tracker takes less area, and its tree under the timing gate is
shorter: on the release 1.2 top the widest net inside the tracker's tree
spanned 96 um and the timing gate drove 88 um of trunk in 91.7 ps at SS; on
release 1.3 they are 64 um and 62.7 ps (``clkbuf_1_0`` and the first trunk
stage). The branch's registers came 27.4 ps after the top's register mean at
FF in release 1.2 and 15.6 ps after it in release 1.3 (mean arrivals without
derates, read from the sign-off parasitics).

A trunk buffer every 50 um instead of every 100 um on the branch trunks was
tried at the tree stage on the release 1.3 placement, in a checkout of its
own, to take wire delay off the timing gate's 220 um trunk. On placement
estimates it made that branch 34 ps later at SS (534.7 against 500.8 ps in
the tree's first delay pass, which sets the target of every branch), and
the branch still led the register mean at FF by as much (+8.1 against
+5.2 ps). It was not kept.

With ``--release`` the partition gave SIGNOFF PASS with 29 checks (its own
folder, ``--out build/signoff_port_release``), and the top SIGNOFF FAIL with
28 checks passing, on the two ``tool:`` items, as that mode allows none
open::

    SIGNOFF FAIL ctb_top (not signed off): 28 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, faults

Mutants
-------

The window compare changed the netlist, so the sign-off draw of mutants
changed with it. In the first run on the new RTL two watermark-bit mutants
survived (``gen_watermark[32].frame[22]`` stuck at 0 and
``gen_watermark[55].frame[2]`` stuck at 1), and the top caught 25 of 30,
83.3% against 85%. A bit of a watermark now decides a complete test only
through the compare with a later packet, and no bench case made that compare
decide the release. ``+test=frames`` now runs four cases after its watermark
roles: in each, every source but one skips a frame, sending the frame before
it and a later one (in order, or the later one first), and the remaining
source then sends every frame in order, so the skipped frame completes by
the others' watermarks alone. The frames are chosen so that each watermark
bit above the two low ones is 0 in one case and 1 in another. A wrong bit
makes the later packet look older (or the earlier one newer), the release
clears the watermark, and the skipped frame times out; the case compares the
complete and timeout counters with its expectation, besides the model's
scoreboard. The first version of the cases had wrong stimulus: the held
source sent its later frames first, so its own watermark completed the
frame it was to hold, and with the 600-cycle timeout the early slots timed
out before it sent. With the longest timeout while the other packets are
written and the held source sending every frame in order, the cases pass on
the RTL and catch both mutants: 27 of 30 (90%) and 18 of 20 control
mutants. The survivors are
listed in the README. One of them, the timing gate held open by a slot-state
term (control survivor 92), failed the idle run of ``make check-inside``
when put into the RTL of a scratch copy ("clock gate
u_frame_tracker.u_timing_gate passed 500 edges while idle").

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figures
   * - scan shift
     - pass at both levels
     - the top's simulation took 1,407 s beside other runs
   * - reset, inside, floorplan
     - pass
     -
   * - clock tree, ctb_port
     - open
     - core_clk 283.8 ps latest at SS against its 275 ps share (unchanged)
   * - clock tree, ctb_top
     - pass
     - core_clk skew 44.8 ps at SS and 59.8 ps at FF; across the hierarchy
       87.9 ps at SS and 89.7 ps at FF, 557.6 ps latest
   * - flat timing
     - pass
     - func setup +14.4 ps at SS; hold +10.7 / +11.1 / +8.3 ps at SS / TT /
       FF in both modes; core_clk skew over 30,287 registers 87.0 / 82.7 /
       84.7 ps; MAC inputs +163.0 / +104.9 / +70.0 ps in func and +51.0 ps
       at FF in shift
   * - hold-fixing area
     - pass
     - ctb_port 5.77%, ctb_top 5.98% (scan shift 5.31% against its 3%
       sub-budget)
   * - SLVT share
     - pass
     - 0% (92.8% RVT, 7.2% LVT of 130,226 cells)
   * - power ratio
     - pass
     - chip 14.6% (3.530 mW idle, 24.189 mW at full load), partition 19.6%,
       top 11.1% (1.574 and 14.195 mW), every pin annotated
   * - IR share
     - pass
     - VDD 0.824% + 0.872% = 1.696%, VSS 0.774% + 0.835% = 1.608%
   * - view timing (``make handoff``)
     - open
     - FF within the margin; at SS input setup within 24.5 ps, input hold
       up to 40.2 ps and output hold up to 38.9 ps optimistic; at TT input
       hold 27.0 ps; flat hold on the boundary paths +38.9 / +25.9 /
       +17.7 ps at SS / TT / FF

``make handoff`` took 67 s for the partition and 383 s for the top beside
the top's sign-off run, and about 22 minutes with the view timing check.

What was not run: a second build at another thread count, and a formal
proof of the watermark window that the window compare rests on (an RTL
assertion checks it in every bench run).
