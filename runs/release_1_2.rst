Release 1.2 build
=================

Release 1.1 (record Release 1.1 build) missed setup at SS by 11.5 ps on 21
enables of the tracker's presence gates, and its top missed the core_clk
skew (105.0 ps at SS against 80 ps) and its bound across the hierarchy
(112.2 ps against 100 ps). Release 1.2 changes four things:

- each presence gate opens for every judged descriptor aimed at its slot, on
  a cancel of a head in its slot and on the base slot's auto-open, a superset
  of the map's writes, so the verdict logic is off the gate's enable (RTL,
  ``rtl/frame_tracker.sv``);
- the partition views limit the edge at every data input to 80 ps again
  (record Partition view inputs);
- the top's ECO balances its registers and the partition pins by the
  flavor of the tree cells on each round's extraction, and its first round
  keeps the clock nets' wires (record Top clock flavors);
- the top's hold repair takes the partitions' clock-to-output arcs at 0.85
  early, since the views hold the late arc only.

Build
-----

The top was rebuilt from synthesis in a checkout of its own, on 7 threads
(the count that the Makefile now pins for the top), and the partition's
stages were copied from release 1.1. The partition's ECO ran again, since
its script changed, and gave the same database byte for byte, so its views
kept their content and the top's stamps held. The top's stages took 633 s
(placement), 992 s (tree), 2,537 s (routing) and 2,904 s for the two ECO
rounds with their extractions and final files. Two starts of the ECO with
earlier versions of the balance were stopped within their first minutes. The
last one was run by the commands of its make recipe while the partition's
ECO ran beside it, and make then wrote its stamp from the same files and
found every stage up to date. Sign-off came from ``make -j2 signoff
SIGNOFF_ARGS=--record`` in that checkout at commit 4bf1424, whose flow files
are those of the release commit, and ``make handoff`` ran beside it.

Stage lines of the top (setup at SS with the derates, placement estimates
up to the tree, global-route parasitics at routing, the ECO's extraction
after)::

    3_place     worst slack max -3.05
    4_cts       worst slack max -32.05
    5_route     worst slack max -79.14   (global route)
    7_eco       worst slack max -63.98   (first round, before its repair)
    7_eco       Inserted 630 hold buffers.
    7_eco       worst slack max -55.94   (second round, before its repair)
    7_eco       Resized 409 instances: 123 up, 0 up match, 0 down, 286 VT
    7_eco       Inserted 139 hold buffers.

Sign-off
--------

The partition gave SIGNOFF PASS with 28 checks. The top's run inside
``make signoff`` gave SIGNOFF FAIL on the check ``levels`` ("no run of its
own has judged this GDS"), besides its open slack and electrical items.
Both sign-off runs started in the same second, since both levels were
already built, and the partition's run empties its report folder when it
starts. From a clean checkout the top's flow takes hours, so the partition's
run ends long before the top's begins. The top was therefore judged again
alone, with the pending file of the release commit, once the partition's
report stood (``signoff run signoff/ctb_top.toml --record --out
build/signoff_top``), and ``make signoff`` now starts the top's run after
the partition's.

The run alone gave::

    OPEN  electrical   12 of 13 items passed, 358 s
            fail port_buffers: 1168 ports meet logic with no buffer or pad between: rx0_rst_n, rx0_tdata[0], ...
    OPEN  slack        38 of 42 items passed, 359 s
            fail setup/func/SS: -0.037163 ns (at least 0), u_frame_tracker.base_frame[6]$_SDFF_PN0_/QN to u_frame_tracker.complete_flag$_SDFF_PN0_/D; 1 of 22367 endpoints miss, by 0.03716 ns in all
            fail hold/func/SS: -0.027104 ns (at least 0), rx1_tdata[101] to u_port1/rx_tdata[101]; 18 of 22316 endpoints miss, by 0.2359 ns in all
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF OPEN ctb_top (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

With ``--release`` the partition gave SIGNOFF PASS with 29 checks (its own
folder, ``--out build/signoff_port_release``), and the top SIGNOFF FAIL with
28 checks passing, on the same open items, as that mode allows none::

    SIGNOFF FAIL ctb_top (not signed off): 28 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure (ctb_top)
     - release 1.1
     - release 1.2
   * - setup at SS
     - -11.5 ps on 21 endpoints
     - -37.2 ps on 1 endpoint
   * - setup at TT / FF
     - -
     - +146.6 / +226.3 ps
   * - hold, MAC inputs in func (``tool:``)
     - -26.9 / -35.7 / -42.5 ps
     - -27.1 / -35.8 / -42.6 ps
   * - hold in shift, SS / FF
     - met
     - +12.8 / +8.9 ps
   * - standard-cell area
     - 7,508.8 um2
     - 7,536.4 um2
   * - wire length
     - 694,570 um
     - 694,419 um
   * - power at TT (sign-off)
     - 204.7 mW
     - 204.5 mW
   * - static IR drop, VDD / VSS
     - 0.87% / 0.84%
     - 0.87% / 0.83%

Every hold miss of the top in sign-off starts at a MAC input. The one setup
miss is the frame-complete test (``signoff/pending``, setup row). Its data
path runs 890 ps at SS from ``base_frame[6]`` through the 64 watermark
compares and the presence map into ``complete_flag``. The launch register
hangs on the timing gate's branch (584 ps with the late derate) and the
capture register on the ungated register branch (489 ps with the early
derate). The path had missed since the routing stage (-54.5 ps at global
route, -48.7 ps at the start of the ECO's first round), so it is not a
product of the clock balance. The refine round's repair could not buffer the
``base_frame`` nets (``RSZ-0075 makeBufferedNet failed``). In a scratch
session on the final database, giving the low threshold to the five regular
cells of the worst path (four gates and the capture register) left -26.8 ps,
since the next path of the reduction then binds. The test needs fewer levels
of logic or a shorter tree between the two registers.

The presence gate enables, which missed in release 1.1, meet setup.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figures
   * - scan shift
     - pass at both levels
     - the top's simulation took 1,065 s beside other runs
   * - reset, inside, floorplan
     - pass
     -
   * - clock tree, ctb_port
     - open
     - core_clk 283.8 ps latest at SS against its 275 ps share (unchanged)
   * - clock tree, ctb_top
     - open
     - core_clk skew 61.7 ps at SS (met) and 91.9 ps at FF against 80 ps;
       across the hierarchy 91.7 ps at SS (met) and 115.5 ps at FF against
       100 ps, 588.3 ps latest; partition pins 294.4 to 304.5 ps at SS
   * - flat timing
     - open
     - func setup -37.2 ps at SS; hold met at every corner in both modes
       (+12.8 / +16.6 / +8.3 ps at SS / TT / FF); core_clk skew over 30,287
       registers 87.3 / 93.8 / 110.4 ps at SS / TT / FF; MAC inputs +162.5 /
       +104.7 / +69.7 ps in func and +17.1 ps at FF in shift
   * - hold-fixing area
     - pass
     - ctb_port 5.77%, ctb_top 4.39%
   * - SLVT share
     - pass
     - 0% (92.0% RVT, 8.0% LVT of 139,642 cells)
   * - IR share
     - pass, run again
     - VDD 0.824% + 0.872% = 1.696%, VSS 0.774% + 0.835% = 1.608%
   * - power ratio
     - pass
     - chip 14.9% (3.674 mW idle, 24.702 mW at full load), partition 19.6%,
       top 11.7%, every pin annotated
   * - view timing (``make handoff``)
     - open
     - FF within the margin; at SS input setup within 25.8 ps (158.6 ps on
       release 1.1), input hold up to 38.8 ps and output hold up to 38.9 ps
       optimistic; at TT input hold 25.8 ps; flat hold on the boundary paths
       +45.1 ps at SS and +18.4 ps at FF

The flat hold miss of release 1.1 on the descriptor path from ``u_port1``
is gone: with the partitions' arcs at 0.85 early in the top's hold repair,
the least hold slack on the boundary paths is +45.1 ps at SS in flat timing.
The input edge limit of the views took the input setup difference at SS from
158.6 ps to 25.8 ps. Input and output hold stay optimistic in the views by up
to 39 ps at SS, because a view holds one hold figure per input and the late
clock-to-output arc only.

The IR share check inside ``make signoff`` read the report of the top's
first run, which had counted no power for the partitions, since their report
was missing, and gave 0.735% and 0.564% for the top. It passed with the
report of the top's run alone (above), which is the figure given here, after
that run's folder took the place of the first one's.

What was not run: a clean ``make signoff`` from an empty checkout (the
partition's stages and the top's ECO were reused or run as described above),
and a second build at another thread count.
