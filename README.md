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
tracker and register port in the west area. It is the finish stage's
picture (`reports/6_final.png`) of the routed top after its hold repair, from
the run in the record Top rebuild on the faster partition.

**Status: not signed off.** `make signoff` builds both levels from a clean
checkout to GDS. The partition `ctb_port` gives SIGNOFF PASS (27 checks, drc
included) with its direct-copy clock tree. The top `ctb_top`, rebuilt on that
partition and repaired for hold on its routed database, gives SIGNOFF OPEN:
27 checks pass, drc included, and `slack`, `clocks` and `electrical` hold
only misses that are listed as open items: setup at
SS into the lane gate enables, the MAC inputs' hold (a `tool:` item, see
Known weaknesses), one shift hold group, clock-pin slew on four pins, port
register skew and the scan enable of the top's gate copies. Every miss is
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
| cells, partition (planned about 19,000) | limit 38,000 | 16,215 synthesized | Partition closure |
| cells, top's own logic (planned about 18,000) | limit 36,000 | 39,660 synthesized (size check passes) | Top rebuild on the faster partition |
| setup at sign-off (routed, extracted, 5% OCV) | >= 0 | ctb_port +18.5 ps at SS; ctb_top -81.6 ps at SS (partition pkt_flush to lane gate enables): **missed** | Partition closure; Top rebuild |
| hold at SS, TT and FF in both modes | >= 0 | ctb_port +3.6 ps; ctb_top: only the MAC inputs in func (-122.2 ps at SS, `tool:` item, flat +23.9 ps or more) and -14.1 ps on MAC inputs in shift at FF: **missed** | same |
| flat timing across the hierarchy | >= 0 | func SS setup -157.3 ps, FF hold -12.2 ps; shift hold -135.0 ps inside the partitions: **missed** | `make check-flat-timing`, Top rebuild |
| clock-pin slew at TT | 60 ps | ctb_port 40.9 ps; ctb_top 111.9 ps on 4 pins: **missed** | signoff clocks |
| rx_clk insertion and skew | 350 ps from the top's port (250 ps in the partition), 80 ps | partition 161.4 ps mean, 170.3 ps latest, skew 17.3 ps; 243.5 to 253.5 ps from the top's ports | Partition closure; `make check-clocks BLOCK=ctb_top` |
| core_clk insertion and skew | 595 ps, 80 ps per level, 100 ps across the hierarchy | partition 217.0 / 235.5 ps, skew 36.7 ps; top skew 229.5 ps; across the hierarchy 635.2 ps mean, 723.0 ps latest, 229.5 ps skew at SS: **missed** | same |
| hold-fixing cells | 8% partition, 10% top | ctb_port 2.74%; ctb_top 5.11% (scan shift 3.78%, over that source's 3%) | `make check-hold-area` |
| routing, DRC, LVS | clean | both levels: no router violation, drc and lvs pass | sign-off runs; Top DRC |
| static IR drop | 1% partition, 2% top | ctb_port 0.87% VDD, 0.82% VSS; ctb_top 1.15% VDD, 1.45% VSS; both added 2.03% and 2.27% against 3% | sign-off runs; `make check-ir-share` |
| idle to full-load standard-cell power at TT | <= 15% | 59.1% on the routed levels (each partition idles at 4.57 mW, 4.07 mW of it clock): **missed** | `make check-power-ratio`; Idle power trial |
| SLVT share of cells | <= 25% | 0% at both levels | `make check-vt` |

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

- At the top the MAC inputs count from the ideal receive clock. Their budget
  counts from the mean clock arrival at the registers, and `signoff`'s mean
  arrival leaves out the registers inside hardened blocks, where every
  register that captures a MAC input lies. Sign-off at the top therefore
  reads -122.2 ps of hold at SS on all 1,164 MAC inputs, while flat timing
  (`make check-flat-timing`, its "MAC inputs" lines), which reads the
  partitions' netlists, gives them +62.6 ps at SS and +23.9 ps at FF. The
  item is listed with a `tool:` reason and flat timing stands in. The top's
  `port_buffers` item is listed the same way, since the partition buffers
  every input behind its pin.
- The top's tree was balanced on placement estimates, and once routed its
  trunks to the partition pins came about 100 ps later (432.8 to 454.3 ps
  against 332 ps at SS). The partitions' registers therefore run late of the
  top's, which gives 229.5 ps of core_clk skew across the hierarchy, and in
  shift the receive registers of each partition lead its core registers
  enough to break hold by up to 135 ps on receive-to-core paths inside the
  partitions (flat timing only). The tree needs balancing on global-route
  parasitics.
- The top's gate copies keep the scan-enable net that placement buffered for
  their whole gate, so the far copies see 0.654 ns of slew at SS. The
  partition's tree script already moves each copy to a flop's local
  scan-enable net; the top's does not yet.
- The partition's direct gate copies doubled its clock power (2.02 to
  4.19 mW in its sign-off power run), which works against the idle power
  ratio.
- The output stage's clock-gate enable comes from `xe_tready` without a
  register and is the worst setup path at TT in flat timing (+33.9 ps). The
  pin now sits in the middle of the X-engine data pins.
- The hold-area check lists each hold repair from the stage logs, and the
  top's tree-stage log states one inserted buffer (the repair's own count)
  where the database holds 3,777 hold cells with the routed repair's 681.
  The check's cell and area totals come from the database.
- The partition keeps two settings that its tree script no longer reads
  (`leaf_fanout`, `leaf_span` in `flow/ctb_port/setup.tcl`), because that
  file is an input of synthesis and the partition would be rebuilt.
- The top's drc was run on a fifth of its windows, as the check does for a
  large die.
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
session, repairs hold on the routed top from its own extraction
(`make -f flow/flow.mk BLOCK=ctb_top eco`, which replaces the top's final
files), runs `signoff run` on the partition and then on the top, and runs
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
