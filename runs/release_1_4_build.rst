Release 1.4 build
=================

The 1.4 candidate (record Release 1.4 candidate) missed two targets that
release 1.3 met: setup at SS on the top by 3.4 ps, and the idle power ratio
at 15.2%. This build changes the flow in two places and leaves the RTL and
the bench as they were.

Idle power of the partition
---------------------------

The candidate's partition drew 0.366 mW in its clock network at idle against
0.319 mW in release 1.3. Each clock cell's power was read at TT from the
candidate's routed partition, its extraction and the bench's idle activity
of ``u_port0`` (OpenROAD, ``sta::instance_power``). The five clones that the
trunk split had put on the ungated core trunk drew 45.5 uW between them
(6.3 to 10.9 uW each, BUFx12), which is the whole rise::

    idle clkbuf_2_0_0_clock_free_core_clk_part1 9.735 uW
    idle clkbuf_2_0_0_clock_free_core_clk_part2 9.286 uW
    idle clkbuf_2_0_0_clock_free_core_clk_part3 9.274 uW
    idle clkbuf_2_0_0_clock_free_core_clk_part4 6.270 uW
    idle clkbuf_2_2_0_clock_free_core_clk_part1 10.893 uW

The tree stage now splits only trunks that lie behind a clock gate
(``flow/ctb_port/clock.tcl``). It split the two read-port trunks and the
statistics trunk, as before, and left the free core trunk whole::

    split clknet_1_0__leaf_u_port_stats.read_clk (12 loads) into 3 parts
    split clknet_1_1__leaf_u_port_stats.read_clk (9 loads) into 4 parts
    split clknet_3_3__leaf_u_port_stats.stats_clk (13 loads) into 2 parts
    split 3 wide trunk nets

Setup at the top
----------------

The ECO's second round bought its setup repair with buffers whose wires it
could not see, and now swaps cells only, while setup buffering moved to the
first round, which is routed and extracted again (record ECO setup rounds).

Build
-----

``make -j2 signoff SIGNOFF_ARGS=--record`` ran in a fresh checkout of the
flow of this release at 8 threads for the partition and 7 for the top. The
partition's stages up to placement and the top's synthesis were copied from
the candidate's build folder, since their inputs are the same, and make
found their stamps up to date. Every later stage ran: the partition from
its tree stage and the top from its floorplan. The run took 17,243 s.

Sign-off
--------

The partition gave SIGNOFF PASS with 28 checks. The top's run failed its
``slack`` item only because ``signoff/pending`` still held the candidate's
setup row, which the command refuses once nothing fails under it::

    FAIL  slack        39 of 43 items passed, 179 s
            fail pending/setup/func/SS: nothing fails under the pending row ctb_top:slack:setup/func/SS: remove the row
            fail hold/func/SS: -0.042141 ns (at least 0), rx2_tdata[101] to u_port2/rx_tdata[101]; 29 of 22208 endpoints miss [open: tool: ...]
            fail hold/func/TT: -0.046218 ns (at least 0), rx2_tdata[101] to u_port2/rx_tdata[101]; 109 of 22208 endpoints miss [open: tool: ...]
            fail hold/func/FF: -0.050731 ns (at least 0), rx2_tdata[101] to u_port2/rx_tdata[101]; 617 of 22208 endpoints miss [open: tool: ...]
    SIGNOFF FAIL ctb_top (not signed off): 27 passed; failed: slack; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

The row was removed, and the slack check was run again alone
(``signoff run signoff/ctb_top.toml --only slack``, a folder of its own)::

    OPEN  slack        39 of 42 items passed, 144 s
    figures: period_ns=1 setup_slack_ns=0.022706 hold_slack_ns=-0.050731

Every other item of the top passed, apart from the two
``tool:`` rows (``port_buffers``, and the MAC inputs' hold, which flat timing
reads at +162.5 / +103.2 / +70.0 ps at SS / TT / FF). Every hold miss that
the command reports starts at a MAC input.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.4 candidate
     - release 1.4
   * - ctb_port setup / hold (ps)
     - +25.8 / +10.0
     - +32.1 / +10.0
   * - ctb_top setup at SS (ps)
     - -3.4 on 2 endpoints
     - +22.7
   * - ctb_top hold, MAC inputs (``tool:``, ps)
     - -82.7 / -70.7 / -64.3
     - -42.1 / -46.2 / -50.7
   * - ctb_top standard-cell area (um2)
     - 6,449.3
     - 6,472.0
   * - ctb_port standard-cell area (um2)
     - 4,306.6
     - 4,330.2
   * - ctb_top wire length (um)
     - 582,776
     - 582,236

Own checks
----------

``checks/own_checks.sh`` ran inside ``make signoff`` and passed every check.

.. list-table::
   :header-rows: 1

   * - check
     - figures
   * - clock tree, ctb_port
     - core_clk 256.4 ps latest at SS (share 275 ps), skew 51.6 ps at SS and
       55.4 ps at FF; rx_clk 197.0 ps latest, skew 29.6 ps
   * - clock tree, ctb_top
     - core_clk skew 46.6 ps at SS and 62.3 ps at FF, 524.3 ps latest at SS;
       across the hierarchy 58.6 ps at SS and 62.3 ps at FF, 531.9 ps latest;
       partition pins 268.5 to 275.5 ps at SS; receive pins 51.1 to 55.4 ps
   * - flat timing
     - func setup +7.6 ps at SS; hold +11.1 / +17.5 / +9.8 ps at SS / TT / FF;
       core_clk skew 59.9 / 63.7 / 66.7 ps over 30,287 registers
   * - hold-fixing area
     - ctb_port 5.26%, ctb_top 6.05%
   * - idle power ratio
     - chip 14.6% (3.543 / 24.200 mW), partition 19.7% (1.970 / 9.986 mW,
       clock network 0.322 mW a copy at idle), top 11.1% (1.573 / 14.214 mW)
   * - IR share
     - VDD 0.824% + 1.149% = 1.973%, VSS 0.773% + 0.835% = 1.608%
   * - SLVT share, scan, reset, inside, floorplan
     - pass (SLVT 0%)

Hand-off
--------

``make handoff`` in the same checkout wrote the 13 files of each level from
this build in 1,267 s (partition 66 s, top 213 s) and ran the view timing
check, which passed at every corner::

    view timing SS: ok    input  hold   152 paths, worst difference   +18.7 ps by u_port0/cfg_channel_group[0] (flat 264.8, view 283.5), 0 over 25 ps
    view timing SS: ok    output hold  2780 paths, worst difference   -12.3 ps by u_port0/beat_data[53] (flat 250.7, view 238.4), 0 over 25 ps
    view timing SS: least hold  slack on boundary paths, flat 26.4 ps, view 16.8 ps
    view timing: PASS

Not run
-------

The top's sign-off was run again only for its slack check after the
pending row was removed, not in full.
