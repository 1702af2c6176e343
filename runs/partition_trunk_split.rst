Partition trunk split
=====================

From release 1.0 to release 1.3 the partition's latest ``core_clk`` register
was 283.8 ps at SS against its 275 ps share of the 595 ps budget, with
77.7 ps of skew against 80 ps (``make check-clocks BLOCK=ctb_port``). The
trial runs below built the partition's tree stage again on the placed
database of release 1.3 (8 threads; a run at 4 threads gave the same
database byte for byte) and routed it through the flow.

Diagnosis
---------

The register arrivals of the routed release 1.3 partition were read at SS on
the sign-off extraction, midway between early and late as the check takes
them, with the chain of clock cells above each register. The latest flops
hung behind gate copies on four leaf buffers of one statistics trunk
buffer::

    284.5 u_port_stats.counter[3843]$_DFF_P_/CLK  g_source[120].u_gate.clock_gate_copy7 at 282.6
          clkbuf_leaf_73_u_port_stats.stats_clk at 239.7, clkbuf_3_3__f_u_port_stats.stats_clk at 159.6
          clkbuf_2_1_0_u_port_stats.stats_clk at 116.2, u_port_stats.u_stats_gate.clock_gate_clone2 at 50.0

``clkbuf_3_3__f`` drove 27 loads spread over 81.3 um of half-perimeter,
where its seven sibling trunk buffers drove 12 to 15 over 41 to 49 um. The
leaf buffers at its far end took their input edge at 197 to 198 ps and its
near ones at 167 ps, a spread of 31 ps. On placement estimates, which the
tree stage balances on, the same inputs spread over 8 ps (187.0 to 195.4 ps).
The builder had hung 13 leaf buffers on it, and the balancing raised late
leaves onto it, which brought it to 27.

Trials
------

Each trial split every ``clkbuf_*`` trunk net (leaf buffers aside) between
clones of its buffer, each clone at the centre of its part, with the parts
cut in halves across their longer side until each held at most 16 loads
within 50 um.

A. After the balancing only, for nets of more than 16 loads. Only the
statistics trunk (27 loads, 3 parts) and one free-tree trunk (18 loads, 2
parts) were split. Routed, the latest register came to 269.2 ps, but the
gate copies that the balancing had raised onto the wide trunk, whose long
wire had made them late, now sat on short parts and came 41 ps early: the
earliest register read 188.8 ps, a skew of 80.4 ps against 80 ps.

B. Before the balancing as well, for nets of 8 or more loads over more than
50 um, which split five nets. The balancing then raised 2 leaves instead of
16 and added 7 pads instead of 3, and no net needed a split afterwards::

    split clknet_1_0__leaf_u_port_stats.read_clk (12 loads) into 3 parts
    split clknet_1_1__leaf_u_port_stats.read_clk (9 loads) into 4 parts
    split clknet_3_3__leaf_u_port_stats.stats_clk (13 loads) into 2 parts
    split clknet_2_0_0_clock_free_core_clk (11 loads) into 5 parts
    split clknet_2_2_0_clock_free_core_clk (18 loads) into 2 parts
    split 5 wide trunk nets
    balanced the trees with 7 buffers and 2 raised leaves
    split 0 wide trunk nets

Trial B is in ``flow/ctb_port/clock.tcl``, and the partition of the 1.4
candidate was built with it.

.. list-table::
   :header-rows: 1

   * - ``core_clk`` at SS (ps)
     - release 1.3
     - trial A
     - trial B
   * - tree stage, placement estimates: mean / latest / skew
     - 237.5 / 267.6 / 53.2
     - 234.9 / 256.0 / 51.3
     - 232.6 / 250.8 / 47.0
   * - routed, before the ECO, on the ECO's extraction: mean / latest / earliest
     - -
     - 230.4 / 269.2 / 188.8
     - 228.3 / 256.1 / 206.0
   * - tree stage hold buffers
     - 1,048
     - -
     - 927
   * - tree stage worst setup slack at SS
     - +48.97
     - -
     - +33.78

The routed trial B had no router violation.

Sign-off
--------

The first sign-off of the partition with trial B failed one item::

    FAIL  electrical   11 of 13 items passed, 165 s
            fail slew/func/SS: 2 pins over; worst _15174_/B 0.3289 ns (at most 0.32), _15173_/A 0.3288 ns (at most 0.32)

Both pins hang on the ``scan_mode`` net, which runs from its input buffer at
the north edge to the reset bypass gates of the receive side in the south.
The placement is that of every release, and the net passed in release 1.3;
its new routing took it over. The ECO's extraction read 328.7 ps as well,
but the partition's ECO repaired no slew, and a repair with the top's 10%
margin left the net alone too: it passes over nets held by case analysis,
and ``scan_mode`` is 0 in the functional constraints. With ``scan_mode``
freed around it, the repair buffered the net to 37.9 ps. The ECO now repairs
slew at both levels (10% short of the limit where the level sets no margin)
with ``scan_mode`` freed. The partition's ECO then inserted 173 and 2 hold
buffers in its two rounds (173 and 1 before). Its views changed in 24 check
tables: by up to 18.7 ps on ``cfg_channel_group[4]``, which took the second
buffer of the second round, by up to 1.3 ps on ``cfg_channel_group[3]`` and
by at most 0.21 ps elsewhere. Its sign-off passed ``electrical`` with 13 of 13
items.

``make check-clocks BLOCK=ctb_port`` on the signed-off partition::

    clock targets func SS: ok    core_clk                  5386 registers  insertion mean  227.9 max  255.5 ps  skew  49.9 ps (at most 80)
    clock targets func SS: ok    core_clk                 insertion max  255.5 ps at the registers (at most 275)
    clock targets func FF: ok    core_clk                  5386 registers  insertion mean  136.7 max  162.5 ps  skew  53.1 ps (at most 80)
    clock targets func SS: ok    rx_clk                     773 registers  insertion mean  184.3 max  194.0 ps  skew  26.7 ps (at most 80)
    clock targets ctb_port: PASS

.. list-table::
   :header-rows: 1

   * - routed partition, sign-off extraction (ps)
     - release 1.3
     - 1.4 candidate
   * - ``core_clk`` at SS: mean / latest / skew
     - 233.9 / 283.8 / 77.7
     - 227.9 / 255.5 / 49.9
   * - ``core_clk`` at FF: mean / latest / skew
     - 140.3 / 185.4 / 67.7
     - 136.7 / 162.5 / 53.1
   * - ``rx_clk`` at SS: latest / skew
     - 194.6 / 26.1
     - 194.0 / 26.7

