Runs
====

One row per run that decided something. Timing is setup at SS with 5% derates
and uncertainty; ``-`` means the figure was not taken at that stage. Each
record named in the last column gives the tool's lines, the diagnosis and the
fix.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - ctb_port synthesis, first RTL
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 3,326
     - First synthesis
   * - ctb_port placement 1 to 5
     - global route
     - -17.95
     - -22.1
     - -
     - 0
     - -
     - 4,809 (with SRAMs)
     - Partition placement
   * - ctb_port placement 6, statistics read restructured
     - placement
     - +51.5
     - 0
     - -
     - -
     - -
     - -
     - Partition placement
   * - ctb_top placement, provisional views
     - global route
     - +47.8 functional, -873.6 scan inputs
     - -5,948
     - -
     - 13
     - -
     - 66,284 (with macros)
     - Top placement
   * - ctb_top placement through make, chains through the partitions
     - global route
     - +34.7 placement, -192.9 global route
     - 0 placement, -6,367 global route
     - +23.4 (ideal clocks)
     - 31
     - -
     - 57,779 (with macros)
     - Top placement through the flow
   * - ctb_top clock tree trials on the placed top
     - clock tree (stopped in setup repair)
     - -847 before repair
     - -
     - -
     - -
     - -
     - -
     - Top clock tree trials
   * - ctb_top placement through make, views from the partition's clock tree
     - global route
     - +12.3 placement, -203.4 global route
     - 0 placement, -16,589 global route
     - +50.7 (ideal clocks)
     - 24
     - -
     - 62,278 (with macros)
     - Top placement through the flow
   * - ctb_top placement, descriptors registered and local port select
     - global route
     - +38.9 placement, -279.3 global route
     - 0 placement, -14,395 global route
     - -
     - 53
     - -
     - 62,402 (with macros)
     - Top placement through the flow
   * - ctb_port tree, stock builder, first RTL
     - clock tree
     - +35.9
     - 0
     - +11.1
     - -
     - -
     - -
     - Partition clock trees
   * - ctb_port tree, gates split and balanced, 48 sources
     - clock tree
     - +28.2
     - 0
     - -4.2
     - -
     - -
     - 4,160 (with SRAMs)
     - Partition clock trees
   * - ctb_port routing, no channel blockage
     - global route
     - -
     - -
     - -
     - 1,856
     - -
     - 4,897 (with SRAMs)
     - Partition routing
   * - ctb_port tree, copies within 30 um, channel blockage
     - clock tree
     - +30.1
     - 0
     - +10.6
     - -
     - -
     - 4,990 (with SRAMs)
     - Partition clock trees
   * - ctb_port routing, channel blockage
     - global route
     - -77.6
     - -688
     - -77.6
     - 161
     - -
     - -
     - Partition routing
   * - ctb_port routed and signed off
     - sign-off
     - -153.3
     - -16,090
     - -137.1
     - 0
     - 0 (drc passed, 36 of 91 windows)
     - 3,999 cells (63.7%)
     - Partition routing
   * - ctb_port tree trials, gates with leaf buffers, IR floorplan
     - global route
     - -81.4 to -28.6
     - -2,584 to -114
     - -39.6 to +13.9
     - -
     - -
     - -
     - Partition closure
   * - ctb_port run 1, pipelined statistics, route hold margin 5 ps
     - sign-off
     - +7.1
     - 0
     - -2.0
     - 0
     - -
     - 4,019 cells (62.0%)
     - Partition closure
   * - ctb_port run 2, route hold margin 10 ps
     - sign-off
     - +3.7
     - 0
     - +2.4
     - 0
     - 0 (drc passed, 36 of 91 windows)
     - 4,033 cells (62.2%)
     - Partition closure
   * - ctb_top tree trials on one placement, own trunks and gate copies
     - clock tree
     - -
     - -
     - -
     - -
     - -
     - -
     - Top clock tree
   * - ctb_top through make on the final partition views, tree run 2
     - sign-off (drc in its own run)
     - -127.7 routed, -287.3 global route, -347.6 sign-off
     - -1,786 routed
     - -234.7 MAC inputs, -250.3 inside the top at FF
     - 0
     - 0 router violations
     - 64,505 with macros (7,993 standard cells)
     - Top routing and first sign-off
   * - ctb_top drc alone on the routed top of the run above
     - sign-off drc
     - -
     - -
     - -
     - -
     - 0 beyond stock rules (250 of 1,250 windows)
     - -
     - Top DRC
   * - ctb_port direct gate copies under an LVT tree
     - sign-off
     - +18.5
     - 0
     - +3.6
     - 0
     - drc passed
     - 4,125 cells
     - Partition closure
   * - ctb_top rebuilt on those views, with the routed hold repair
     - sign-off
     - -91.1 tree stage, -81.6 sign-off
     - -4,911 sign-off
     - MAC inputs only in func (tool item), -14.1 shift FF
     - 0
     - 0 router violations, drc passed
     - 7,541 standard cells
     - Top rebuild on the faster partition
   * - ctb_port root gates (trial RTL), tree below each root gate
     - tree
     - +58.5
     - 0
     - +1.7
     - -
     - -
     - 4,186 standard cells
     - Partition tree under root gates
   * - ctb_port root gates (trial RTL), routed and finished
     - sign-off clocks and slack
     - +32.4
     - 0
     - +2.0
     - 0
     - 0 router violations
     - 4,222 standard cells
     - Partition tree under root gates
   * - ctb_top tree stage under four root gates, main's RTL
     - clock tree
     - -129.7 tree stage
     - -2,520 tree stage
     - +2.8 tree stage (2,394 hold buffers)
     - -
     - -
     - 64,109 with macros
     - Top tree under root gates
   * - the same, with far pairs of sinks split
     - clock tree
     - -143.6 tree stage
     - -2,910 tree stage
     - +8.2 tree stage (2,493 hold buffers)
     - -
     - -
     - -
     - Top tree under root gates
   * - ctb_top tree stage with the clock pins on the north edge, a double-width
       trunk and balancing on global route (runs 1 to 4)
     - clock tree
     - -109.6 (placement estimate)
     - -2,861
     - +4.7
     - -
     - -
     - -
     - Top clock trunk
   * - ctb_top tree stage, clock trunk merged with the four root gates, RTL
       before the two-entry output stage (runs 5 and 6)
     - clock tree
     - -138.4 (placement estimate)
     - -2,328
     - +4.3 (2,476 hold buffers)
     - -
     - -
     - -
     - Top clock trunk
   * - ctb_port closure build, root gates and spare cells, second tree
     - sign-off (SIGNOFF PASS, 28 checks; 29 with --release)
     - +43.0
     - 0
     - +2.0
     - 0
     - 0 router violations, drc passes
     - 4,247 standard cells
     - Closure build
   * - ctb_top closure build, hold ECO on the routed database
     - sign-off (slack and electrical open)
     - -104.1
     - -
     - -17.0 in shift at FF (MAC inputs)
     - 0
     - 0 router violations
     - -
     - Closure build
   * - ctb_top ECO trial repairing slew and setup on the routed database
     - sign-off of slack and electrical only
     - -481.6
     - -
     - -19.5 in shift at FF
     - 0
     - 0 router violations
     - -
     - Closure build
   * - ctb_port rebuilt from the tree stage, statistics read gate at the root, shift hold with the core pin 120 ps late
     - sign-off (SIGNOFF PASS, 28 checks)
     - +6.6
     - 0
     - +1.5
     - 0
     - 0 router violations, drc passes
     - 4,281 standard cells
     - Partition idle power and shift offset
   * - ctb_top routing stage on the closure tree, leaves balanced on global-route parasitics
     - global route (stopped before detailed routing)
     - -167.6
     - -2,469.7
     - -
     - 0
     - -
     - -
     - Top clock balanced on the routed tree
   * - ctb_top closure build, ECO padding 534 clock leaves on the extracted tree
     - detailed routing of the ECO (stopped on DRT-1231, then stopped by hand)
     - -
     - -
     - -
     - -
     - DRT-1231 on one scan-enable pin
     - -
     - Top clock balanced on the routed tree
   * - ctb_top release build, ECO padding 1,248 clock leaves on the extracted tree
     - detailed routing of the ECO
     - -
     - -
     - -
     - -
     - 911 router violations
     - -
     - Top clock balanced on the routed tree
   * - ctb_top release build, tester clock delays and hold ECO, every signal net routed again
     - sign-off (27 checks pass; slack and electrical open)
     - -39.1
     - -55.9
     - -0.4 in shift at SS; MAC inputs as listed
     - 0
     - 0 router violations, drc passes
     - 7,489 standard cells
     - Release build
   * - ctb_port rebuilt from floorplan, third shift repair with the receive pin 60 ps late
     - sign-off (SIGNOFF PASS, 29 checks; PASS with ``--release`` too)
     - +6.1
     - 0
     - +0.4 at FF
     - 0
     - 0 router violations, drc passes
     - 4,281 standard cells
     - Shift window of the partition
   * - ctb_top tree stage, receive muxes tapped from the partition trunk by three buffers
     - clock tree (stopped in detailed routing)
     - -
     - -
     - -
     - -
     - -
     - -
     - Shift window of the partition
   * - ctb_top tree stage, one tap buffer per receive mux
     - clock tree (stopped on RSZ-3006 at the kept mux)
     - -
     - -
     - -
     - -
     - -
     - -
     - Shift window of the partition
   * - ctb_top rebuilt from floorplan, first ECO (partition inputs buffered, 12 ps hold margin)
     - sign-off (SIGNOFF OPEN, 27 checks pass; slack and electrical open)
     - -124.1
     - -
     - -33.3 in shift at SS on a scan path; MAC inputs as listed
     - 0
     - 0 router violations, drc passes
     - 7,521 standard cells
     - Shift window of the partition
   * - ctb_top shift-window build, second ECO (10 ps hold margin, no input buffers)
     - sign-off (SIGNOFF FAIL, 26 checks pass; slack and clocks fail, electrical open)
     - -122.7
     - -373.3
     - -38.3 in shift at FF; MAC inputs as listed
     - 0
     - 0 router violations, drc passes
     - 7,465 standard cells
     - Shift window of the partition
   * - ctb_top shift-window build, third ECO (xe_tready left out of hold repair, latch clock buffers)
     - sign-off (SIGNOFF FAIL; not kept)
     - -70.8
     - -997.9
     - -5.8 in shift at SS on xe_tready; MAC inputs as listed
     - 0
     - 0 router violations
     - -
     - Shift window of the partition
   * - ctb_port ECO rounds on the routed partition of the first clean attempt (4 threads)
     - sign-off (every check passes except ``record``, against older figures)
     - +21.7
     - 0
     - +8.3
     - 0
     - 0 router violations, drc passes
     - 4,352.0 standard cells
     - Partition ECO
   * - ctb_port clean sign-off build with its ECO rounds (8 threads)
     - sign-off (SIGNOFF PASS, 28 checks; 29 with ``--release``)
     - +21.7
     - 0
     - +8.3
     - 0
     - 0 router violations, drc passes
     - 4,352.0 standard cells
     - Clean sign-off build
   * - ctb_top clean sign-off build, two ECO rounds (12 threads)
     - sign-off (SIGNOFF FAIL, 26 checks pass; slack and clocks fail, electrical open)
     - -163.3
     - -804.6
     - -42.5 at FF, MAC inputs only (``tool:``); met in shift
     - 0
     - 0 router violations, drc passes
     - 7,503.6 standard cells
     - Clean sign-off build
   * - ctb_top release 1.1 build, ECO rounds again with the delay cells barred from slew and setup repair (12 threads)
     - sign-off (SIGNOFF OPEN, 27 checks pass; slack and electrical open)
     - -11.5
     - -70.1
     - -42.5 at FF, MAC inputs only (``tool:``); met in shift
     - 0
     - 0 router violations, drc passes
     - 7,508.8 standard cells
     - Release 1.1 build
   * - ctb_top rebuilt from floorplan on partition views with an 80 ps input edge limit (12 threads)
     - sign-off (slack open, not kept)
     - -52.5
     - -2,930.0
     - -42.1 at FF, MAC inputs only (``tool:``)
     - 0
     - -
     - 7,572.5 standard cells
     - Partition view inputs
   * - ctb_top ECO rounds again on release 1.1's routed stage with the clock balance by flavor, clock nets routed again (7 threads)
     - ECO, own checks on the result
     - -21.1 (flat timing)
     - -194.4 (flat timing)
     - +24.6 at SS (flat timing)
     - -
     - -
     - -
     - Top clock flavors
   * - ctb_top ECO rounds again on release 1.1's routed stage, clock wires kept (7 threads)
     - ECO, own checks on the result
     - -23.6 (flat timing)
     - -210.6 (flat timing)
     - +20.8 at SS (flat timing)
     - -
     - -
     - -
     - Top clock flavors
   * - ctb_top release 1.2 build from synthesis, presence gate RTL, 80 ps view inputs, clock balance by flavor in the ECO (7 threads)
     - sign-off (SIGNOFF OPEN, 27 checks pass; slack and electrical open)
     - -37.2
     - -37.2
     - -42.6 at FF, MAC inputs only (``tool:``); met in shift
     - 0
     - 0 router violations, drc passes
     - 7,536.4 standard cells
     - Release 1.2 build
   * - ctb_top tree stage with a trunk buffer every 50 um on the branch trunks, on the release 1.3 placement (7 threads)
     - tree, clock arrivals on placement estimates at SS and FF
     - -
     - -
     - -
     - -
     - -
     - -
     - Release 1.3 build
   * - ctb_top release 1.3 RTL (window compare of the frame-complete test, flags behind the timing gate) from synthesis on the partition of release 1.2 (7 threads)
     - sign-off (slack and levels reported against the pending file and partition report of the commit before), own clock and flat timing checks
     - +8.0
     - 0
     - -39.7 at FF, MAC inputs only (``tool:``); flat hold +8.3
     - 0
     - 0 router violations, drc passes
     - 6,490.3 standard cells
     - Release 1.3 build
   * - release 1.3 clean build, both levels from an empty build folder (``make -j2 signoff SIGNOFF_ARGS=--record``, 8 and 7 threads)
     - sign-off (partition SIGNOFF PASS, 28 checks; top SIGNOFF OPEN, 27 checks, only ``tool:`` items open), own checks, ``make handoff``
     - +8.0
     - 0
     - -39.7 at FF, MAC inputs only (``tool:``); flat hold +8.3
     - 0
     - 0 router violations, drc passes
     - 6,490.3 standard cells
     - Release 1.3 build
   * - ctb_port tree with wide trunks split after balancing (trial A), on the release 1.3 placement (8 threads)
     - routing, register arrivals on the ECO's extraction before repair
     - -
     - -
     - -
     - 0
     - 0 router violations
     - -
     - Partition trunk split
   * - ctb_port tree with wide trunks split before and after balancing (trial B), on the release 1.3 placement (8 threads)
     - routing, register arrivals on the ECO's extraction before repair
     - +33.8 (tree stage)
     - 0
     - +3.3 (tree stage)
     - 0
     - 0 router violations
     - -
     - Partition trunk split
   * - partition views with measured input checks and early views, written from the release 1.3 partition, checked on the release 1.3 levels
     - view timing check at SS, TT and FF
     - -
     - -
     - -
     - -
     - -
     - -
     - Partition view checks
   * - 1.4 candidate: ctb_port with the trunk split and the ECO's slew repair with scan_mode freed, on the release 1.3 placement (8 threads)
     - sign-off (SIGNOFF PASS, 28 checks; 29 with ``--release``), own checks
     - +25.8
     - 0
     - +10.0
     - 0
     - 0 router violations, drc passes
     - 4,306.6 standard cells
     - Release 1.4 candidate
   * - 1.4 candidate: ctb_top from synthesis on that partition (``make -j2 signoff SIGNOFF_ARGS=--record``, 7 threads)
     - sign-off (SIGNOFF FAIL on setup at SS, ``tool:`` items open), own checks
     - -3.4 on 2 endpoints
     - -3.5
     - -82.7 at SS, MAC inputs only (``tool:``); flat hold +9.2
     - 0
     - 0 router violations, drc passes
     - 6,449.3 standard cells
     - Release 1.4 candidate
   * - ECO second round with cell swaps only, on the 1.4 candidate's first-round top database (4 threads)
     - ECO second round, extracted again (no finish, no sign-off)
     - +16.2
     - 0
     - -
     - -
     - -
     - -
     - ECO setup rounds
   * - release 1.4: ctb_port with the trunk split behind clock gates only and the ECO's setup rounds (``make -j2 signoff SIGNOFF_ARGS=--record``, 8 threads)
     - sign-off (SIGNOFF PASS, 28 checks), own checks
     - +32.1
     - 0
     - +10.0
     - 0
     - 0 router violations, drc passes
     - 4,330.2 standard cells
     - Release 1.4 build
   * - release 1.4: ctb_top from its floorplan on that partition (same run, 7 threads)
     - sign-off (FAIL on a stale pending row only, ``tool:`` items open), own checks all pass
     - +22.7
     - 0
     - -50.7 at FF, MAC inputs only (``tool:``); flat hold +9.8
     - 0
     - 0 router violations, drc passes
     - 6,472.0 standard cells
     - Release 1.4 build
   * - release 1.4 from a clean checkout: ctb_port from synthesis in an empty build folder (``make -j2 signoff SIGNOFF_ARGS=--record`` at 799ff43, 8 threads)
     - sign-off (SIGNOFF PASS, 28 checks; 29 with ``--release``), own checks
     - +32.1
     - 0
     - +10.0
     - 0
     - 0 router violations, drc passes
     - 4,330.2 standard cells
     - Release 1.4 from a clean checkout
   * - release 1.4 from a clean checkout: ctb_top from synthesis on that partition (same run, 7 threads)
     - sign-off (SIGNOFF OPEN, ``tool:`` rows only; FAIL with ``--release`` on those rows), own checks all pass
     - +22.7
     - 0
     - -50.7 at FF, MAC inputs only (``tool:``); flat hold +9.8
     - 0
     - 0 router violations, drc passes
     - 6,472.0 standard cells
     - Release 1.4 from a clean checkout
   * - release 1.5 on OpenROAD 26Q2: ctb_port from synthesis in an empty build folder (``make -j2 signoff SIGNOFF_ARGS=--record`` at f93c3fc, 8 threads)
     - sign-off (SIGNOFF FAIL: gatesim, slack, clocks, electrical)
     - -22.6
     - -
     - +3.9 func, -135.4 shift
     - 0
     - 0 router violations, drc passes
     - 4,774.5 standard cells
     - Release 1.5 build on OpenROAD 26Q2
   * - release 1.5 on OpenROAD 26Q2: ctb_top from synthesis on that partition (same run, 12 threads)
     - sign-off (SIGNOFF FAIL: gatesim, levels)
     - 0.0
     - -
     - -148.2 at SS, MAC inputs (``tool:``)
     - 0
     - 0 router violations
     - 6,482.1 standard cells
     - Release 1.5 build on OpenROAD 26Q2
   * - ctb_port tree stage again on the release 1.5 placement, raise limited to trunks under 16 loads (trial A) and no raise (trial D), 4 threads
     - tree stage
     - -
     - -
     - -
     - -
     - -
     - -
     - Partition tree balance
   * - release 1.5 second build: ctb_port with the tree's raise limit and the ECO's fallback to its first round (``make -j2 signoff SIGNOFF_ARGS=--record`` from 31ab44e, 8 threads)
     - sign-off (SIGNOFF OPEN on its clock slew row, 26 passed)
     - +16.3
     - 0
     - +2.1
     - 0
     - 0 router violations, drc passes
     - 4,333.8 standard cells
     - Release 1.5 second build
   * - release 1.5 second build: ctb_top from synthesis on that partition (same run, 12 threads)
     - sign-off (SIGNOFF FAIL: gatesim, slack, electrical)
     - -46.8
     - -3,444
     - -31.2 at SS on top registers; -40.1 at FF, MAC inputs (``tool:``)
     - 0
     - 0 router violations, drc passes
     - 6,407.6 standard cells
     - Release 1.5 second build
   * - release 1.5 third build: ctb_port from its tree stage with the ICG branch repeater (``make -j2 signoff SIGNOFF_ARGS=--record`` from fba8b7c, 8 threads)
     - sign-off (SIGNOFF PASS, 28 checks)
     - +20.1
     - 0
     - +0.3 at FF
     - 0
     - 0 router violations, drc passes
     - 4,327.7 standard cells
     - Release 1.5 third build
   * - release 1.5 third build: ctb_top from its tree stage on that partition, register split at the bank row (same run, 12 threads)
     - sign-off (SIGNOFF FAIL: slack, electrical)
     - -220.6
     - -60,080
     - -50.8 at FF in shift; MAC inputs (``tool:``)
     - 0
     - 0 router violations, drc passes
     - -
     - Release 1.5 third build
   * - release 1.5 third build: ctb_top from its tree stage with the split at the median (3a561c6, same clone, 12 threads)
     - sign-off (SIGNOFF FAIL: slack, electrical; second ECO round not routed clean twice)
     - -37.1
     - -75
     - -3.1 at FF in shift; -38.8 at FF, MAC inputs (``tool:``)
     - 0
     - 0 router violations, drc passes
     - 6,369.2 standard cells
     - Release 1.5 third build
   * - release 1.5 fourth build: ctb_port ECO again (``make -j2 signoff SIGNOFF_ARGS=--record`` from 6a8a63e, 8 threads)
     - sign-off (SIGNOFF PASS, 28 checks)
     - +20.1
     - 0
     - +0.3 at FF
     - 0
     - 0 router violations, drc passes
     - 4,327.7 standard cells
     - Release 1.5 fourth build
   * - release 1.5 fourth build: ctb_top ECO with its first round on placement estimates (same run, 12 threads)
     - sign-off (SIGNOFF FAIL: electrical, six pins up to 334.3 ps at SS; slack open on its ``tool:`` row), own checks pass but the idle power ratio
     - 0.0
     - 0
     - +0.2 at FF in shift; -38.8 at FF, MAC inputs (``tool:``); flat hold +0.2
     - 0
     - 0 router violations, drc passes
     - 6,328.2 standard cells
     - Release 1.5 fourth build
   * - release 1.5 fifth build: ctb_port from an empty build folder (``make -j2 signoff SIGNOFF_ARGS=--record`` in a clean clone of e5054d4, 8 threads)
     - sign-off (SIGNOFF PASS, 28 checks)
     - +20.1
     - 0
     - +0.3 at FF
     - 0
     - 0 router violations, drc passes
     - 4,327.7 standard cells
     - Release 1.5 fifth build
   * - release 1.5 fifth build: ctb_top from synthesis (same run, 12 threads)
     - second ECO round's retry; slew step, finish, sign-off and own checks not reached in this record
     - -46.8 at the second round's start
     - -
     - -14.6 at the second round's start
     - -
     - 59 router violations in the second round, which kept the first round's database
     - -
     - Release 1.5 fifth build
