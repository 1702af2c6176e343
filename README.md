# Mridangam-CTB

Mridangam-CTB is the multi-link ingest and corner-turn buffer of a
radio-telescope correlator chip. It takes F-engine packets from 64 signal
inputs, sprayed over four 100GbE links, collects each frame in a 64 KB frame
buffer of sixteen SRAM banks, and hands every released frame to the X-engine
array channel-major on a 512-bit stream. It is built in ASAP7 for 1.0 GHz on
`core_clk` at SS (0.63 V, 100 C). Four copies of the hardened port partition
`ctb_port` (one per link, each with four two-clock SRAMs) sit along the south
edge of the top level `ctb_top`.

![ctb_top placed](runs/ctb_top_place.png)

The picture shows `ctb_top` after global placement: the four partitions in a
row along the south edge, the bank row of sixteen SRAMs above them, and the
frame tracker in the west area. It was drawn by `flow/ctb_top/layout_image.py`
from the placed database of the run in the record Top placement.

**Status: not signed off.** Both levels are synthesized and placed from a
clean checkout by `make place`. The partition is routed, streamed to GDS and
written as timing views, and its first sign-off run fails on clock slew,
slack, slew, IR drop and gate-level simulation. The top's clock tree, routing
and GDS are still to come, and the RTL is not frozen yet. Every miss of the project's own checks is
listed in `signoff/pending`, and the table below gives each target's state.
The figures come from the commit that carries this README.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core_clk setup at SS, placed, ideal clocks | WNS >= -50 ps | ctb_port +51.5 ps; ctb_top +38.9 ps (placement parasitics), -279.3 ps with global-route parasitics on the tracker's capture path | Partition placement run 6; Top placement through the flow, Admission path |
| X-engine line rate on the bench workload | 400 Gb/s | 400.0 Gb/s | bench `+test=workload` |
| RTL coverage by the bench | 90% lines and branches | ctb_port 100% / 97.8%, ctb_top 100% / 98.9% | `signoff run --only coverage` |
| mutants caught | 85% of 30, 70% of 20 in control | ctb_top 27 of 30, 18 of 20; ctb_port 27 of 30, 18 of 20 | `signoff run --only mutants` |
| cells, partition (planned about 19,000) | limit 38,000 | 16,322 synthesized | First synthesis |
| cells, top's own logic (planned about 18,000) | limit 36,000 | 39,524 synthesized | First synthesis; Top placement through the flow |
| rx_clk insertion and skew, partition | 250 ps share, 80 ps | 214.6 ps, 42.4 ps at SS (clock tree, placement parasitics) | Own checks |
| core_clk insertion and skew, partition | 250 ps share, 80 ps | 383.1 ps, 102.2 ps at SS: **missed** | Own checks; Partition clock trees |
| core_clk insertion and skew at the top | 595 ps, 100 ps across the hierarchy | no tree yet; stock trials gave 1,118 ps or more | Top clock tree trials |
| hold-fixing cells | 8% partition, 10% top | partition 7.53% (clock tree); top not yet repaired | Own checks |
| setup at sign-off (routed, extracted, 5% OCV) | >= 0 | ctb_port -153.3 ps at SS (statistics update path), +143.1 ps TT, +221.3 ps FF: **missed**; ctb_top not routed | Partition routing |
| hold at SS, TT and FF in both modes | >= 0 | ctb_port func -21.9 / -29.4 / -38.0 ps, shift -137.1 / -99.7 / -82.0 ps: **missed**; ctb_top not routed | Partition routing |
| routing, DRC, LVS, antennas | clean | ctb_port: no router violation, drc and lvs pass | Partition routing |
| idle to full-load standard-cell power at TT | <= 15% | 47.6%: **missed** | Own checks |
| SLVT share of cells | <= 25% | 0 of 131,918 chip cells | Own checks |
| static IR drop | 1% partition, 2% top | ctb_port 1.80% VDD, 1.88% VSS: **missed**; ctb_top not routed | Partition routing |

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
check run by `make ci-floorplan`, and `make check-clocks`, `check-hold-area`,
`check-vt`, `check-power-ratio` and `check-ir-share` for the targets that the
sign-off command does not measure. Each has a `check-fault-*` target that
shows it failing on a planted fault. `make signoff` runs them all after the
sign-off command.

## Known weaknesses

- With the `rx_reset` run started 16, 17, 18 or 21 core cycles later (19, 20,
  21 or 24 with every register access one cycle shorter), the design counted
  one frame more as complete and one fewer as timed out than the model, with
  the block stream matching. The fault was in the model. A packet that the top
  accepts a few cycles before it sees its port's flush moves the source's
  watermark, which can complete `base`, and is then cancelled. The model had
  dropped such a packet without a judgement. It now judges the packet and
  cancels it at the flush. For a packet judged within 8 cycles of the flush,
  where the model's timing cannot tell the order, the bench runs the model for
  both orders and requires the stream and every counter to match one of them.
  The run `+test=rx_reset +start_delay=16` covers that case, and a phase of
  `rx_reset` in which only a cancelled packet's watermark can complete a frame
  covers the rule itself. Over start delays 0 to 30, 27 of 31 runs passed
  before the fix and all 31 pass after it. Two gaps remain. Within those 8
  cycles the bench accepts either order, and it fails a stimulus in which more
  than four such packets change the outcome of one reset epoch.
- Mutant survivors that no port-level test reaches are listed by the mutant
  check: toggle synchronizer stages inverted (masked by reset), clock-gate and
  bank enables held on (power only), a release's watermark clear (needs about
  2^31 releases without a relock), a high bit of one statistics counter, and
  two terms of the receive half's hold in the FIFO reset handshake.
- The top level's placement figures rest on provisional partition views and
  on SRAM models that have only a typical corner, so they are estimates.

## Tools

You need the installed `signoff` command (the project's sign-off; only its
SIGNOFF PASS signs a level off), OpenROAD with OpenSTA, Yosys with the slang
front end, Verilator 5, Icarus Verilog, KLayout and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME` (default `/opt/orfs/flow`). `make model`
also needs Debian's `rumur` package and a C compiler.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs, in order:

1. `signoff run signoff/ctb_top.toml --only lock,design,bench` and the same
   for `ctb_port`, which is tested where it stands by the top's bench;
2. the partition through global placement, failing on an unconstrained
   endpoint, a constraint that matches nothing, an illegal macro or an
   unconnected supply (`make ci-place`);
3. `signoff run --early` on the placed partition and on the top's synthesized
   netlist;
4. the floorplan and scan target check on the placed partition.

`make place` builds both levels through placement. Stages are redone when the
content of their inputs changes, and every product goes to `build/`.

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocking and budgets
- `doc/interface.rst`: ports, packet format, registers and counters
- `doc/design_review.rst`: the review findings and the tests that cover them
- `doc/integration.rst`: notes for chip integration and hand-off
- `runs/`: the table of runs and a record of each run that decided something
