Partition tree balance
======================

The partition of the release 1.5 build (record Release 1.5 build on
OpenROAD 26Q2) failed sign-off on its clock tree: 42 clock pins over the
320 ps slew limit at SS, the worst 683.0 ps at
``clkbuf_2_0_0_u_port_stats.stats_clk_part11/A``, 97.58 fF on
``u_port_stats.u_stats_gate.clock_gate_clone2/GCLK`` against 92.16 fF, and
``core_clk`` port skew of 74.9 ps against 50 ps. The release 1.4 partition,
built with the same tree script on the earlier OpenROAD, had passed all
three.

Cause
-----

The routed database and the routing-stage database were read in OpenROAD
with the ECO's extraction of each. The net on the failing pins was the same
in both, so the ECO's routing was not the cause::

    Net u_port_stats.stats_clk_clone2        (routing stage)   (final)
     Wire capacitance                         57.30 fF          54.60 fF
     Total capacitance                        89.08-100.29 fF   86.37-97.58 fF
     Number of loads                          37                37

The gate clone at the north edge drove 37 BUFx12 buffers placed from
y = 10 um to 35 um. The tree stage's log shows how they came there. The
balancing passes raise each late leaf one trunk stage up, and under
OpenROAD 26Q2 they ran away. Each raise loaded the trunk above, which made
every leaf below it later, so the next pass raised more::

    balance core_clk pass 0: 7 branches over 5386 flops, 97 leaves changed
    balance core_clk pass 1: 7 branches over 5386 flops, 302 leaves changed
    balance core_clk pass 2: 7 branches over 5386 flops, 1142 leaves changed
    balance core_clk pass 3: 7 branches over 5386 flops, 1138 leaves changed
    balanced the trees with 2271 buffers and 324 raised leaves
    split clknet_2_0_0_u_port_stats.stats_clk (323 loads) into 34 parts

The trunk split then put 34 clones of one trunk buffer on the gate clone's
output.

Fix
---

A late leaf is now raised only while the trunk above it has fewer than 16
loads, the fanout that the trunk split allows (``flow/ctb_port/clock.tcl``).
Two trials built the tree stage again from the placed database of the
release 1.5 build at 4 threads. Trial A has the limit, and trial D raises no
leaf at all. Figures are from each run's tree report::

    trial          raised  pads   core_clk SS mean / max / skew   core_clk FF mean / max / skew
    release 1.5    324     2271   433.2 / 538.3 / 238.9 ps        294.2 / 383.9 / 166.3 ps
    A, limit       7       18     233.8 / 254.3 /  40.8 ps        141.3 / 169.1 /  53.4 ps
    D, no raise    0       11     233.5 / 254.7 /  41.7 ps        141.1 / 163.0 /  47.8 ps

Trial A kept 46 late leaves in place, each under a trunk of 16 loads, and
no trunk needed a split after the balancing. ``rx_clk`` was the same in all
three (28.0 ps of skew at SS). Trial A went into the flow, because it
changes the balancing least. Its figures are those of release 1.4
(227.9 ps mean and 49.9 ps of skew at SS, record Partition trunk split).

The partition's ECO now repairs setup to +10 ps in both rounds, because its
first round routes every net again after the repair. In the release 1.5
build the first round had met setup on the routing-stage wires, and the
extraction after the new routes read -86.8 ps at SS, on counters of the
statistics tree whose clock arrivals had changed.

Not checked
-----------

The trials stopped at the tree stage. Slew and port skew after routing are
judged by the next build's sign-off.
