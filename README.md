# Mridangam-CTB

Mridangam-CTB is the multi-link ingest and corner-turn buffer of a
radio-telescope correlator chip. It takes F-engine packets from 64 signal
inputs, sprayed over four 100GbE links, collects each frame in a 64 KB frame
buffer of sixteen SRAM banks, and hands every released frame to the X-engine
array channel-major on a 512-bit stream. It is built in ASAP7 for 1.0 GHz on
`core_clk` at SS (0.63 V, 100 C). Four copies of the hardened port partition
`ctb_port` (one per link, each with four two-clock SRAMs) sit along the south
edge of the top level `ctb_top`.

![ctb_top routed](runs/ctb_top_route.png)

The picture shows the routed `ctb_top` of the release 1.5 fourth build: the
four partitions in a row along the south edge, the bank row of sixteen SRAMs
above them, the frame tracker and register port in the west area, and the
core clock pins in the middle of the north edge. It is the finish stage's
picture (`reports/6_final.png`) after the ECO (runs/, Release 1.5 fourth
build).

**Main after release 1.4: mended, its layout not signed off.** The RTL,
constraints, bench and checks now mend four faults of release 1.4:
functional assertions are off while `scan_mode` is 1, the packet FIFO clears
its release pointer only once the receive half is seen in reset,
`reg_rdata` loads one edge before `reg_ack` (which rises on the tenth or
eleventh edge) under 0.9 ns register-port bounds, and the idle power check
judges each level, so it fails on the partition (listed in
`signoff/pending`). The new layout runs on OpenROAD 26Q2. The fourth build
of release 1.5 (runs/, Release 1.5 fourth build) ran
`make -j2 signoff SIGNOFF_ARGS=--record` at commit 6a8a63e on the third
build's folder, whose levels had run from their tree stages at fba8b7c and
3a561c6 (runs/, Release 1.5 third build). The partition `ctb_port` gives
SIGNOFF PASS (28 checks): setup +20.1 ps at SS and hold +0.3 ps at FF. The
top `ctb_top` gives SIGNOFF FAIL on `electrical` alone, with six pins on
three single-load nets at up to 334.3 ps against the 320 ps slew limit at
SS, listed in `signoff/pending`. Its setup is met (0.0 ps at SS), hold in
`shift` is met (+0.2 ps at FF), and its other open rows are the two `tool:`
items below. Flat timing, the clock targets and every other own check pass,
and the partition misses the idle power ratio (20.1%, 0.496 mW idle
against 2.463 mW at full load a copy, in the third build, whose partition
database the fourth keeps). The new layout is therefore
not signed off. The fifth build (runs/, Release 1.5 fifth build) ran the
same command from an empty build folder in a clean clone of e5054d4, whose
ECO adds a slew repair on the top's final extraction: the partition again
gives SIGNOFF PASS with the same figures, and the top repeated the fourth
build's figures through its second ECO round's retry. The new slew step
still counted the six pins over the limit after its repair, and read
setup -1,146.8 ps on the top, so its timing set-up is in doubt; the top's
sign-off and the own checks of that build are not recorded. Its figures are in that run record, and the targets table
below holds releases 1.3 and 1.4. Release 1.4, below, stays the last
release whose layout matched its RTL.

**Release 1.4, not signed off.** Release 1.4 is the commit that records
its clean build in this paragraph. Its flow, RTL and constraints are those
of commit afbaaf2, and its `signoff/pending` that of commit 799ff43, which
changed only documents, run records and that list after afbaaf2. One
`make -j2 signoff SIGNOFF_ARGS=--record` from an empty build folder in a
fresh clone of 799ff43 rebuilt both levels to GDS, ECOs included, and ended with exit 0
after 15,864 s (runs/, Release 1.4 from a clean checkout). The partition
`ctb_port` gives SIGNOFF PASS (28 checks, and 29 with `--release`). The top
`ctb_top` gives SIGNOFF OPEN, and its only open rows are the two `tool:`
items: the MAC inputs' hold, which the command counts from the ideal receive
clock, and `port_buffers`, which it cannot see inside the partition's
abstract. Flat timing stands in for the first and the partition's own item
for the second (Known weaknesses). With `--release`, where nothing may be
open, those two rows fail the top. Every own check passed in that run. Its
stage logs, sign-off figures, own check logs and hand-off views match the
release 1.4 build's (runs/, Release 1.4 build), whose figures fill the
table. `make handoff` in the same checkout wrote both levels' views in
1,537 s (partition 65 s, top 305 s, the view timing check the rest, beside
the top's sign-off), and the view timing check passed at SS, TT and FF.

Two flow changes separate release 1.4 from the 1.4 candidate. The
partition's tree splits only trunks behind a clock gate, since the clones
on the free core trunk drew 45.5 uW a copy at idle, and the ECO repairs
setup with buffers in its first round, which is routed and extracted again,
and by cell swaps alone in its second (runs/, ECO setup rounds). Release
1.3 (229bea8) stays in the table for comparison.

**RTL.** The RTL was frozen at commit 1f63b97. Each later change names its
reason in its commit: root clock gates in every unit (the idle power ratio,
59.1% against 15%, and the design review of root gates), a register copy of
the configuration beside each partition (flat timing, -157.3 ps at SS), the
partition's beat cleared with its flush (top setup, -81.6 ps at SS), the
tracker waiting on a flushing port (a failing bench case), a two-entry
output stage that keeps `xe_tready` off every clock-gate enable (tree-stage
setup, -97.7 ps at SS), a register copy of `stat_addr` beside each partition
(flat timing, -249.6 ps at SS), a copy of the slot select in each column
group of the read return (top setup, -104.1 ps at SS), presence gates
that open for every judged descriptor aimed at their slot (top setup,
-11.5 ps at SS), and the frame-complete test on the two low bits of each
watermark, with its flags clocked behind the timing gate (top setup,
-37.2 ps at SS).

## Targets and results

| target | limit | release 1.3 | release 1.4 | run |
|---|---|---|---|---|
| X-engine line rate on the bench workload | 400 Gb/s | 400.0 Gb/s | same RTL and bench | bench `+test=workload` |
| RTL coverage by the bench | 90% lines and branches | ctb_port 100% / 97.9%; ctb_top 100% / 99.0% | same RTL and bench | sign-off runs |
| mutants caught | 85%, 70% in control | ctb_port 93.3% / 90.0%; ctb_top 90% / 90% (27 of 30, 18 of 20) | same | sign-off runs |
| die area (goal) | ctb_port 8,700 um2, ctb_top 127,500 um2 | 8,510 um2 and 124,750 um2, fixed in the settings | same | sign-off runs |
| cells, partition (planned about 16,200) | sign-off size check | 16,285 synthesized | same | partition sign-off |
| cells, whole chip (planned about 94,000 placed) | - | 88,022 logic cells over both levels (27,862 at the top and 15,040 in each partition, the levels check's figure) | same | top sign-off |
| cells, top's own logic (planned about 39,700) | sign-off size check | 30,277 synthesized (size check passes; 37,175 before the window compare of release 1.3) | same | top sign-off |
| setup at sign-off (routed, extracted, 5% OCV) | >= 0 | ctb_port +21.7 ps at SS; ctb_top +8.0 ps at SS | ctb_port +32.1 ps; ctb_top +22.7 ps at SS | sign-off runs |
| hold at SS, TT and FF in both modes | >= 0 | ctb_port +8.3 ps; ctb_top: met in shift and on every top register; MAC inputs in func -39.7 ps at FF on 117 in sign-off (a `tool:` item, see Known weaknesses), +70.0 ps at FF in flat timing | ctb_port +10.0 ps; ctb_top: met in shift and on every top register; MAC inputs in func -50.7 ps at FF on 617 in sign-off (`tool:`), +70.0 ps at FF in flat timing | sign-off runs, `make check-flat-timing` |
| flat timing across the hierarchy | >= 0 | met in both modes at every corner: func setup +14.4 ps at SS, hold +10.7 / +11.1 / +8.3 ps at SS / TT / FF; MAC inputs +70.0 ps at FF in func and +51.0 ps in shift; core_clk skew 87.0 / 82.7 / 84.7 ps over 30,287 registers | met in both modes at every corner: func setup +7.6 ps at SS, hold +11.1 / +17.5 / +9.8 ps at SS / TT / FF; MAC inputs +70.0 ps at FF in func and +53.2 ps in shift; core_clk skew 59.9 / 63.7 / 66.7 ps over 30,287 registers | `make check-flat-timing` |
| clock-pin slew at TT | 60 ps | both levels met | both levels met | sign-off runs |
| rx_clk insertion and skew | 350 ps, 80 ps | top share 51.0 to 59.0 ps, partition 194.6 ps latest at SS (253.6 ps in all); partition skew 26.1 ps | top share 51.1 to 55.4 ps, partition 197.0 ps latest at SS; partition skew 29.6 ps | `make check-clocks` |
| core_clk insertion | 595 ps | partition 233.9 / 283.8 ps (mean / latest, 8.8 ps over its 275 ps share); top's registers 503.9 / 531.3 ps; across the hierarchy 503.6 / 557.6 ps at SS: partition share **missed** | partition 230.4 / 256.4 ps (share met); top's registers 501.7 / 524.3 ps; across the hierarchy 501.0 / 531.9 ps at SS: met | `make check-clocks` |
| core_clk skew | 80 ps per level, 100 ps across the hierarchy | partition 77.7 ps; top 44.8 ps at SS and 59.8 ps at FF; across the hierarchy 87.9 ps at SS and 89.7 ps at FF (flat: 87.0 / 82.7 / 84.7 ps at SS / TT / FF): met | partition 51.6 ps at SS and 55.4 ps at FF; top 46.6 ps at SS and 62.3 ps at FF; across the hierarchy 58.6 ps at SS and 62.3 ps at FF (flat: 59.9 / 63.7 / 66.7 ps): met | `make check-clocks`, `make check-flat-timing` |
| hold-fixing cells | 8% partition, 10% top | ctb_port 5.77% (its chip-port share 2.01% against a 1% sub-budget); ctb_top 5.98% (its scan-shift share 5.31% against a 3% sub-budget) | ctb_port 5.26%; ctb_top 6.05% | `make check-hold-area` |
| routing, DRC, LVS | clean | both levels: 0 router violations, drc and lvs pass (the top's drc on a fifth of its windows, as the check does for a large die) | same | sign-off runs |
| data-pin slew | 320 ps | both levels met; the partitions' views limit every data input to an 80 ps edge, which the top's repair and sign-off meet | both levels met | sign-off runs |
| static IR drop | 1% partition, 2% top, 3% added | ctb_port 0.82% VDD, 0.77% VSS; ctb_top 0.87% VDD, 0.83% VSS; added 1.70% and 1.61% | ctb_port 0.82% VDD, 0.77% VSS; ctb_top 1.15% VDD, 0.84% VSS; added 1.97% and 1.61% | sign-off runs, `make check-ir-share` |
| idle to full-load standard-cell power at TT | <= 15% at every level | partition 19.6%: **missed**; top 11.1%; chip 14.6% (3.530 mW idle, 24.189 mW at full load), every pin annotated from the bench | partition 19.7% (0.492 / 2.496 mW a copy): **missed**; top 11.1%; chip 14.6% (3.543 / 24.200 mW) | `make check-power-ratio` |
| SLVT share of cells | <= 25% | 0% (92.8% RVT, 7.2% LVT of 130,226 cells) | 0% of the chip's cells | `make check-vt` |
| scan shift through every chain | all chains | both levels pass (8 top chains of 4,163 to 4,164 flops); the top's simulation took 1,407 s beside other runs | both levels pass | `make check-scan` |
| hand-off views against flat timing | 25 ps on boundary paths | at SS input hold and output hold up to 40.2 and 38.9 ps optimistic, at TT input hold 27.0 ps: **missed** | pass at SS, TT and FF: within 18.7 ps at SS (input hold +18.7, output hold -12.3 ps), 14.6 ps at TT and 11.7 ps at FF | `make check-view-timing` |

## Verification

The testbench (`tb/`) checks the design against a reference model (`model/`)
written from the specification. Its twelve runs (`+test=workload`,
`idle,scan_entry`, `drain`, `frames`, `overflow`, `rx_reset`, `errors`,
`timeout`, `registers,register_skew`, `resets,reset_wrap`, `sources`, and
`rx_reset` again 16 cycles later) cover every finding of the plan reviews
and the protocol models; `doc/design_review.rst` maps each finding to its
run. A run may chain tests, each from its own resets, since the sign-off
command takes twelve runs at most. `scan_entry` enters shift as the
Integration Notes allow, with every RTL assertion on, and leaves it by the
documented exit. `reset_wrap` applies core resets 12 to 18 ns after the
first beat of a ninth packet on each link, so that a receive commit meets
the FIFO's reset handshake. `register_skew` sets the register fields up to
one core period after `reg_req`, and a monitor in every run fails a
`reg_ack` rise whose `reg_rdata` changed on the same edge. On the RTL of
release 1.4 the three fail: `gen_stat_check` of `ctb_top` fires at the
second `scan_clk` edge, the packet FIFO's full check fires 9.4 ns into a
core reset, and the read data changes on the edge that raises `reg_ack`. In `+test=frames` every source skips a frame
that then completes by its watermark alone, after an ordered and after a
reordered later packet, at frame numbers with every upper bit clear and set,
so that each watermark bit decides a complete test. Two benches look inside the design
(`make check-inside`): one counts the edges of every root clock gate and
fails if a gate passes an edge while the links idle or stays shut under
traffic, and one fails on a verdict given to a port whose `pkt_flush` is high,
with every register access one cycle shorter. The slot protocol is
model-checked in two Murphi models (`make model`, outside CI). A
SymbiYosys proof (`make formal-tracker`, outside CI) shows on the tracker at
64 sources that every valid watermark lies in `base` to `base`+3 and that the
frame-complete test's two-bit compare equals the full difference, and
`make formal-tracker-fault` shows it failing once the release no longer
clears stale watermarks. A second proof (`make formal-reset-wait`, outside
CI) covers the packet FIFO's wait flag. With the receive reset low for at
least 8 `rx_clk` edges, `rx_front_hold` equals `rx_fifo_reset` whenever
`rx_reset_n` is high, so the flag never changes what the port receives.
The two control mutants of the flag that survive the partition's sign-off
draw are proved the same way (`make formal-reset-wait-mutants`), and
`make formal-reset-wait-fault` requires the counterexample that a reset of
one edge gives. Its cover task reaches a second receive reset in which the
flag alone holds the front.

The project's own checks cover what the sign-off command does not judge:
scan shift through every chain (`make check-scan`), no control output
unknown after any reset (`make check-reset-x`), the floorplan and scan
targets, clock insertion, skew and clock-pin slew per level and across the
hierarchy (`make check-clocks`), flat timing of both routed levels
(`make check-flat-timing`), the register port's read data against its
acknowledge and its held inputs against `reg_req` on the routed top
(`make check-register-port`), hold-fixing area, SLVT share, the idle power
ratio of each level and of the chip, IR sharing, and the hand-off timing views against flat timing
(`make check-view-timing`). Each has a `check-fault-*` target that shows it
failing on a planted fault. `make signoff` runs them all through
`checks/own_checks.sh`, which goes on after a failure and passes a failed
check only as an open item of `signoff/pending`.

## Known weaknesses

- At the top the MAC inputs count from the ideal receive clock. Their budget
  counts from the mean clock arrival at the registers, and `signoff`'s mean
  arrival leaves out the registers inside hardened blocks, where every
  register that captures a MAC input lies. Sign-off at the top therefore
  reads the top's own insertion to each partition's `rx_clk` pin as a hold
  miss: -21.4 ps at SS on 15 MAC inputs and -39.7 ps at FF on 117 in
  `func` on release 1.3, and -42.1 ps at SS on 29 and -50.7 ps at FF on
  617 in release 1.4, whose views carry each input's hold with the block's
  derates at a sharp edge. The item is listed with a `tool:` reason and flat timing
  (`make check-flat-timing`, its "MAC inputs" lines), which reads the
  partitions' netlists, stands in. The top's `port_buffers` item is listed
  the same way, since the partition buffers every input behind its pin. In
  `shift` no MAC input misses hold in sign-off.
- In release 1.3 the partition's latest `core_clk` register is 283.8 ps at
  SS, 8.8 ps over its 275 ps share, on the statistics counters' branch,
  where one trunk buffer drove 27 leaves over 81 um. Release 1.4's
  trunk split brings it to 256.4 ps. The partition's SRAM read clocks tap the ungated tree behind its
  balancing delay and come 14.0 to 28.3 ps after the register mean at SS on
  the routed partition of release 1.4, so the plan's early tap is not met there; hold repair covers
  those inputs.
- Release 1.3's partition views hold one setup and one hold figure for each
  input, taken with a BUFx4 at the pin, and clock-to-output arcs from the
  late paths, so input hold and output hold read up to 40.2 ps and 38.9 ps
  optimistic at SS, and the top's hold repair takes the partitions' arcs at
  0.85 early. The 1.4 candidate's views measure each input's checks with
  the block's derates and add early views (runs/, Partition view checks).
  The sign-off command reads one view per corner, the late one, so at the
  top it takes the partitions' latest clock-to-output arcs for hold too;
  flat timing and the view timing check cover the boundary.
- The top is not signed off. Release 1.4's sign-off from a clean checkout
  is OPEN on the two `tool:` rows above, and FAIL on them with `--release`
  (runs/, Release 1.4 from a clean checkout). The release 1.5 fourth build
  fails on six pins over the slew limit at SS as well. The release 1.5 clean
  build takes more than six hours up to the top's sign-off (runs/, Release
  1.5 fifth build), most of it in the routing and the two ECO rounds of each level.
- The frame-complete test compares each valid watermark with `base` on its
  two low bits. The invariant behind it, that every valid watermark lies in
  `base` to `base`+3, is proved on the RTL (`make formal-tracker`), as is
  the assertion that a closed timing gate holds the complete and timeout
  flags at 0. The proof holds `scan_enable` at 0, so it covers functional
  mode only. Nine of the tracker's RTL assertions depend on the port turn,
  the lanes or the read sequencer and are checked in simulation only (plan,
  section Watermark window proof).
- The first ECO round of each level routes every net again, clock nets
  included, with the stored pin access points cleared. Under OpenROAD 26Q2
  the partition's first round kept 448 routing violations whenever wires of
  the routing stage stayed, and none once every wire was routed anew
  (runs/, Release 1.5 build on OpenROAD 26Q2). Clock routes made again can
  move the partitions' pins at the top, which a trial on release 1.1 showed
  as 62 ps late on two pins (runs/, Top clock flavors), so the top's second
  round balances its clock flavors again on the extraction of the new
  routes. The second round routes only the nets that it changes. The top's
  first round times its repairs on placement estimates, because a net made
  by a repair has no extracted parasitics, and the second round falls back
  to the first round's database and retries once with slew and hold
  repaired to no margin when its routing keeps violations (runs/, Release
  1.5 third build).
- Repair on the top built buffer chains up to 29 deep on the tracker's
  frame registers; the chain tracers search 64 cells deep for that reason.
- Mutant survivors of the sign-off draw on the release 1.3 RTL (27 of 30
  caught, and 18 of 20 control mutants) that no port-level test reaches: a
  toggle synchronizer stage inverted (masked by reset), the bank chip enable
  held on (power only), the receive front's beat check ignoring a receive
  reset in its first cycle (the beat register clears one edge later, and no
  run places a beat in that cycle), a cancel term of one port in the cycle
  its last beat is captured (the ports cannot place that cycle, and the
  bench accepts either outcome), and the tracker's timing gate held open by
  a slot-state term (power only; with that mutation in the RTL, the idle run
  of `make check-inside` failed with "clock gate
  u_frame_tracker.u_timing_gate passed 500 edges while idle"). The two watermark-bit mutants that
  survived the window compare of the frame-complete test are caught by the
  watermark-bit cases of `+test=frames`.
- Mutant survivors of the partition's sign-off draw on the current RTL (28
  of 30, and 18 of 20 control mutants): a toggle synchronizer stage inverted
  (masked by reset), the receive clock gate's enable held on by `rx_busy`
  (clock power only, since every flop on the gated clock then reloads its
  own value), and the two wait-flag mutants of the packet FIFO, which are
  equivalent on legal resets (`make formal-reset-wait-mutants`).
- The wait-flag proof runs in functional mode with a model of the inputs:
  both clocks may have an edge in one solver step, `rx_rst_n` changes only
  in a step without an edge, `core_clk` has at least two rising edges in
  each `rx_clk` period and may otherwise stop, and synchronizer flops take
  a definite value. It closes for receive resets of 3 edges or more and fails
  for 1 and 2. It copies the partition's reset path instead of instantiating
  `ctb_port`, and the step from the flag to what the port receives rests on
  the receive front's RTL (`front_reset` is `!rx_reset_n || front_hold`).
- A receive reset during which `core_clk` stands is not covered. With
  `core_clk` stopped until `rx_rst_n` has risen, the core half never sees the
  reset, `rx_front_hold` stays at 1, and the port ignores its MAC until the
  next core or receive reset. A scratch simulation of the partition and a
  cover run of the wait-flag harness with that clock stopped showed it,
  and neither is kept as a test. The
  Integration Notes let `rx_clkN` stop during a reset but do not say that
  `core_clk` must run during a receive reset.
- Paths through the bank SRAMs and the partition's two-clock SRAMs rest on
  models that have only a typical corner, so their figures are estimates.
- The top's drc runs on a fifth of its windows, as the check does for a
  large die.

## Tools

You need the installed `signoff` command (the project's sign-off; only its
SIGNOFF PASS signs a level off), OpenROAD with OpenSTA, Yosys with the slang
front end, Verilator 5, Icarus Verilog, KLayout and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME` (default `/opt/orfs/flow`). `make model`
also needs Debian's `rumur` package and a C compiler, and `make formal-tracker`
and `make formal-reset-wait` need SymbiYosys, Yices and `yosys-abc`.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs, in order:

1. `signoff run signoff/ctb_top.toml --only lock,design,bench,coverage,mutants`
   and the same for `ctb_port`, which is tested where it stands by the top's
   bench;
2. the benches inside the design (`make check-inside`);
3. the partition through global placement, failing on an unconstrained
   endpoint, a constraint that matches nothing, an illegal macro or an
   unconnected supply (`make ci-place`);
4. `signoff run --early` on the placed partition and on the top's synthesized
   netlist;
5. the floorplan and scan target check on the placed partition.

`make place` builds both levels through placement. `make -j2 signoff` builds
both levels to GDS, each with two ECO rounds on its extracted layout, writes
the partition's timing views one corner per session from the repaired
partition, runs `signoff run` on the partition beside the top's flow and
then on the top, and runs the project's own checks (`checks/own_checks.sh`),
also after a failed verdict; it fails if any of the three fails. The
partition runs at 8 threads and the top at 12 (7 up to release 1.4), pinned in the Makefile,
since placement and routing repeat exactly only at a fixed thread count.
Release 1.0 took about 4.5 hours from a clean checkout up to the own checks,
most of it in the top's routing, ECO rounds and DRC (runs/, Clean sign-off
build). Release 1.3 took 2 hours 53 minutes from an empty build folder to
the top's final database beside other runs, the top's sign-off 31 minutes
and the own checks 80 minutes, the top's scan simulation 1,407 s and the
power ratio's netlist bench about 35 minutes of it
(runs/, Release 1.3 build). In the release 1.4 build the top's stages
took 799 s (placement), 1,006 s (tree), 2,586 s (routing) and about
3,300 s for the two ECO rounds, and the whole `make -j2 signoff` from the
partition's tree stage 17,243 s. From an empty build folder the same flow
took 15,864 s (4 hours 24 minutes): the partition was written after
46 minutes, the top's final database after 2 hours 55 minutes, and its
sign-off and the own checks took the rest (runs/, Release 1.4 from a clean
checkout). It runs outside CI.
Stages are redone when the content of their inputs changes, and every product
goes to `build/`.

## Hand-off

`make handoff` writes the hand-off of each level to `build/handoff/<level>/`
from its final stages, without a sign-off run, and then runs the view timing
check. A file is remade only when the content of its inputs changes. On
the built stages of release 1.4 it took 66 s for `ctb_port` and 213 s for
`ctb_top` (the top's views included), and 1,267 s with the view timing
check (runs/, Release 1.4 build). From the clean release build it took 65 s
and 305 s, and 1,537 s with the check, beside the top's sign-off and the
own checks (runs/, Release 1.4 from a clean checkout). On the
built stages of release 1.3 it took 67 s for `ctb_port` and 383 s for
`ctb_top` (the top's views included) beside the top's sign-off run, and
about 22 minutes with the view timing check; release 1.2 took 45 s and
524 s (1,739 s with the check), release 1.1 took 311 s and 2,162 s on a
more heavily loaded machine, and the shift-window build 54 s and 278 s at
four threads on an idle machine.

| file | content |
|---|---|
| `<level>.gds` | routed and filled layout; the top's holds the partitions and the SRAMs |
| `<level>.lef` | abstract with the pins on their layers, each routing layer obstructed over the block, and the `VDD` and `VSS` pins |
| `<level>_SS.lib`, `<level>_TT.lib`, `<level>_FF.lib` | functional timing view at one corner, with each clock pin's latency, each input's setup and hold against its clock as a table over the input edge, and each output's latest clock-to-output delay |
| `<level>_SS_early.lib`, `<level>_TT_early.lib`, `<level>_FF_early.lib` | the same view with each output's earliest clock-to-output delay, for minimum delays (`read_liberty -min` beside the view above) |
| `<level>.v` | final netlist without fill, decap, taps and supply pins |
| `<level>_pg.v` | final netlist with the physical cells and supply pins |
| `<level>.spef` | parasitics of the routed layout |
| `<level>_func.sdc`, `<level>_shift.sdc` | constraints of each mode as signed off |
| `SHA256SUMS` | checksums of the files above |

Each view is written in a session with one corner, from constraints without
driving cells and with every port delay counted from its clock port, because
`write_timing_model` counts a driving cell into every arc. The writer leaves
out the derates and gives one figure for each input, so each input's setup
and hold are measured again in the same session with the block's derates at
10 and 80 ps edges, and written as a table over the input edge (runs/,
Partition view checks). The kit has one RC set, so one SPEF serves SS, TT and FF. The
SDC files are the committed constraints as read on the final layout, so each
port delay names the register whose clock arrival it counts from, and the
files read without the sign-off command's SDC procedures. They set ps and fF as units. The
integration notes (`doc/integration.rst`) give the hand-off figures: hold-fixing
area, power, clocks, IR drop and cell counts by level.

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocking and budgets
- `doc/interface.rst`: ports, packet format, registers and counters
- `doc/design_review.rst`: the review findings and the tests that cover them
- `doc/integration.rst`: notes for chip integration and hand-off
- `runs/`: the table of runs and a record of each run that decided something
