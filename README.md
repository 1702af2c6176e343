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

The picture shows the routed `ctb_top`: the four partitions in a row along
the south edge, the bank row of sixteen SRAMs above them, and the frame
tracker and register port in the west area. It was drawn by
`flow/ctb_top/layout_image.py` from the routed database of the run in the
record Top routing and first sign-off.

**Status: not signed off.** `make signoff` builds both levels from a clean
checkout to GDS. The partition `ctb_port` gives SIGNOFF PASS (28 checks, drc
included) in its routed run. The top `ctb_top` is routed with no router
violation and streamed to GDS with the partitions merged, and its first
sign-off run fails: two output-FIFO bits were left without a clock by the
tree script (fixed in the script, not yet rebuilt), and setup, hold, clock
insertion and skew and slew are still missed. Every miss is
listed in `signoff/pending` with its figure, and the table below gives each
target's state. The figures come from the runs named in the last column.

**RTL freeze.** The RTL is frozen at commit 1f63b97, the last change that the
first routed runs called for (the statistics update path, which missed setup
by 153 ps at SS). A later change to `rtl/` needs a reason from a report, a
review finding or a failing test, named in its commit. The first such reason
is on record: the idle power ratio (runs/, Idle power trial).

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| X-engine line rate on the bench workload | 400 Gb/s | 400.0 Gb/s | bench `+test=workload` |
| RTL coverage by the bench | 90% lines and branches | ctb_port 100% / 97.9%, ctb_top 100% / 99.0% | `make ci` |
| mutants caught | 85% of 30, 70% of 20 in control | ctb_port 28 of 30, 18 of 20; ctb_top 27 of 30, 18 of 20 | `make ci` |
| cells, partition (planned about 19,000) | limit 38,000 | 16,215 synthesized, 21,963 placed | Partition closure |
| cells, top's own logic (planned about 18,000) | limit 36,000 | 39,660 synthesized (size check passes), 51,577 placed | Top routing and first sign-off |
| setup at sign-off (routed, extracted, 5% OCV) | >= 0 | ctb_port +3.7 ps at SS; ctb_top -347.6 ps at SS (lane phase to lane gate enables): **missed** | Partition closure; Top routing and first sign-off |
| hold at SS, TT and FF in both modes | >= 0 | ctb_port +2.4 ps; ctb_top -234.7 ps (MAC inputs, func SS), -250.3 ps (FF), -454.2 ps (shift): **missed** | same |
| flat timing across the hierarchy | >= 0 | func SS setup -453.7 ps, hold -176.7 ps; shift hold -505.9 ps: **missed** | Own checks, Routed figures |
| clock-pin slew at TT | 60 ps | ctb_port 44.1 ps; ctb_top 76.5 ps on 7 pins: **missed** | signoff clocks |
| rx_clk insertion and skew | 350 ps from the top's port (250 ps in the partition), 80 ps | partition 262.4 ps at its registers, skew 19.5 ps; 353.9 to 363.0 ps from the top's ports: **missed** | Partition closure; Top routing and first sign-off |
| core_clk insertion and skew | 595 ps, 80 ps per level, 100 ps across the hierarchy | partition skew 67.6 ps; across the hierarchy 672.9 ps mean, 951.2 ps max, 401.6 ps skew at SS: **missed** | Own checks, Routed figures |
| hold-fixing cells | 8% partition, 10% top | ctb_port 5.36%; ctb_top 5.23% (its hold repair stopped early) | Partition closure; Top routing and first sign-off |
| routing, DRC, LVS | clean | ctb_port: no router violation, drc and lvs pass; ctb_top: no router violation, lvs passes, drc passes on 250 of 1,250 windows | same; Top DRC |
| static IR drop | 1% partition, 2% top | ctb_port 0.87% VDD, 0.82% VSS; ctb_top not computed (its workload fails on the final netlist) | same |
| idle to full-load standard-cell power at TT | <= 15% | 47.6%: **missed** (a trial with root clock gates reached 22.7%) | Own checks; Idle power trial |
| SLVT share of cells | <= 25% | 0 of 21,273 partition cells | `make check-vt` |

## Verification

The testbench (`tb/`) checks the design against a reference model (`model/`)
written from the specification. Its twelve runs (`+test=workload`, `idle`,
`drain`, `frames`, `overflow`, `rx_reset`, `errors`, `timeout`, `registers`,
`resets`, `sources`, and `rx_reset` again 16 cycles later) cover every
finding of the plan review and the protocol
models; `doc/design_review.rst` maps each finding to its run. The slot
protocol is model-checked in two Murphi models (`make model`, outside CI).
The project's own checks are `make check-scan` (shift through every chain of
a placed level), `make check-reset-x` (no control output unknown after any
reset, in Icarus from an all-unknown start), the floorplan and scan target
check run by `make ci-floorplan`, `make check-flat-timing` (both routed
levels timed flat, each partition's netlist and SPEF under its instance), and
`make check-clocks`, `check-hold-area`,
`check-vt`, `check-power-ratio` and `check-ir-share` for the targets that the
sign-off command does not measure. Each has a `check-fault-*` target that
shows it failing on a planted fault. `make signoff` runs them all after the
sign-off command.

## Known weaknesses

- The routed top was built before the tree script kept every gate copy on
  its clock. One copy (`u_read_sequencer.gen_entry[0].u_entry_gate`, copy 53)
  was left with its clock pin undriven, so `fifo_entry[412]` and `[418]` never
  load. That single fault fails gatesim, equiv, rtl, crossings, structure and
  constrained at the top, and stops its power and IR checks. The script now
  reconnects every copy. The tree stage rerun with it on the same placement
  left none of the 1,235 gates without a clock (against one in the routed
  top), with the same insertion and skew, but the top has not been routed
  again with it.
- At the top the MAC inputs count from the ideal clock edge, because the
  sign-off's mean arrival sees no receive register outside the partitions, so
  they miss hold by 235 ps at SS while the partition's own run passes them.
  Hold repair at the top then stopped (RSZ-0064) before the inner misses.
  Whether the constraints or the command's view of a hardened block is at
  fault is not yet decided.
- The partition's margins are thin: 3.7 ps of setup at SS from `stat_addr`
  into the statistics select flops, and 2.4 ps of hold at FF on a scan input.
  Scan-input hold cells take 4.45% of its standard-cell area, over that
  source's own 3% budget, though the 8% total passes.
- The top's drc was run on a fifth of its windows, as the check does for a
  large die, and on the routed top before the tree fix was rebuilt.
- Within 8 core cycles of a port's flush the model cannot tell whether a
  packet was judged first, so the bench accepts either order there, and it
  fails a stimulus in which more than four such packets change the outcome of
  one reset epoch. Outside that window every block and counter is scored
  exactly (`+test=rx_reset +start_delay=16`, and a phase of `rx_reset` in
  which only a cancelled packet's watermark completes a frame).
- Mutant survivors that no port-level test reaches are listed by the mutant
  check: toggle synchronizer stages inverted (masked by reset), clock-gate and
  bank enables held on (power only), a release's watermark clear (needs about
  2^31 releases without a relock), a high bit of one statistics counter, and
  two terms of the receive half's hold in the FIFO reset handshake.
- Paths through the bank SRAMs and the partition's two-clock SRAMs rest on
  models that have only a typical corner, so their figures are estimates.

## Tools

You need the installed `signoff` command (the project's sign-off; only its
SIGNOFF PASS signs a level off), OpenROAD with OpenSTA, Yosys with the slang
front end, Verilator 5, Icarus Verilog, KLayout and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME` (default `/opt/orfs/flow`). `make model`
also needs Debian's `rumur` package and a C compiler.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs, in order:

1. `signoff run signoff/ctb_top.toml --only lock,design,bench,coverage,mutants`
   and the same for `ctb_port`, which is tested where it stands by the top's
   bench;
2. the partition through global placement, failing on an unconstrained
   endpoint, a constraint that matches nothing, an illegal macro or an
   unconnected supply (`make ci-place`);
3. `signoff run --early` on the placed partition and on the top's synthesized
   netlist;
4. the floorplan and scan target check on the placed partition.

`make place` builds both levels through placement. `make signoff` builds
both levels to GDS, writes the partition's timing views one corner per
session, runs `signoff run` on the partition and then on the top, and runs
the project's own checks (scan shift on the routed levels, the four-state
reset check, floorplan targets, clocks, flat timing, hold area, SLVT share,
idle power ratio and IR sharing). It takes hours, most of them in the top's
detailed routing and DRC, and runs outside CI. `make handoff` copies the views of each level to
`build/handoff`. Stages are redone when the content of their inputs changes,
and every product goes to `build/`.

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocking and budgets
- `doc/interface.rst`: ports, packet format, registers and counters
- `doc/design_review.rst`: the review findings and the tests that cover them
- `doc/integration.rst`: notes for chip integration and hand-off
- `runs/`: the table of runs and a record of each run that decided something
