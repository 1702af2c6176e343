Release 1.4 from a clean checkout
=================================

The release 1.4 build took the partition's stages through placement and the
top's synthesis from the candidate's build folder (record Release 1.4
build), and its top sign-off ran while ``signoff/pending`` still held a
stale setup row. This run repeats the whole build from an empty build folder
to show that the committed files alone give the release's figures.

Build
-----

``make -j2 signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit
799ff43, whose flow, RTL, constraints and sign-off configuration are those
of release 1.4 (commit afbaaf2), with an empty build folder and an empty
environment apart from the tool paths. The partition ran at 8 threads and
the top at 7, as the Makefile pins them. ``make handoff`` started in the same
checkout once the top's last stage was written, beside the top's sign-off
and the own checks.

.. list-table::
   :header-rows: 1

   * - stage
     - ``ctb_port`` (s)
     - ``ctb_top`` (s)
   * - floorplan
     - 1
     - 12
   * - place
     - 72
     - 855
   * - cts
     - 234
     - 1,067
   * - route
     - 1,138
     - 2,220
   * - finish (both passes)
     - 73
     - 108
   * - ECO (extraction and both rounds)
     - 1,106
     - 3,190
   * - views
     - 64
     - -

The partition was routed, repaired and written in 46 minutes, and the top's
last stage was written 2 hours 55 minutes after the start. The top's
sign-off took about 1,500 s and the own checks ran after it.

Every stage gave the same result as the release 1.4 build. The stage logs of
both levels match line for line apart from run times, and the partition's
databases from synthesis to routing match byte for byte. The top's placed
database differs in its bytes, but an instance and net listing of both (name,
master, location, orientation, pin count and wire length) is identical. The
hand-off Liberty, LEF, netlists and SDC of both levels match byte for byte.
The SPEF files differ only in their ``*DATE`` line, and the GDS files only
in the time stamps of their library and structure headers. The sign-off
figures written with ``--record`` left ``runs/signoff.csv`` unchanged.

Sign-off
--------

::

    SIGNOFF PASS ctb_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    OPEN  electrical   12 of 13 items passed, 112 s
            fail port_buffers: 1168 ports meet logic with no buffer or pad between: rx0_rst_n, ... [open: tool: ...]
    OPEN  slack        39 of 42 items passed, 115 s
            fail hold/func/SS: -0.042141 ns (at least 0), rx2_tdata[101] to u_port2/rx_tdata[101]; 29 of 22208 endpoints miss [open: tool: ...]
            fail hold/func/TT: -0.046218 ns (at least 0), rx2_tdata[101] to u_port2/rx_tdata[101]; 109 of 22208 endpoints miss [open: tool: ...]
            fail hold/func/FF: -0.050731 ns (at least 0), rx2_tdata[101] to u_port2/rx_tdata[101]; 617 of 22208 endpoints miss [open: tool: ...]
    SIGNOFF OPEN ctb_top (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The partition passes. The top's verdict is OPEN, and the only open rows are
the two ``tool:`` rows of ``signoff/pending``. Each stands because the
command cannot see inside the partition's abstract (README, Known
weaknesses). Flat timing stands in for the MAC inputs' hold and the
partition's own ``port_buffers`` item for the top's.

``signoff run --release``, each in a folder of its own, gave::

    SIGNOFF PASS ctb_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL ctb_top (not signed off): 28 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, faults

With ``--release`` nothing may be open, so the two ``tool:`` rows fail the
top, and every other check of the top passes, the record check included.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 build
     - this run
   * - ctb_port setup / hold (ps)
     - +32.1 / +10.0
     - +32.1 / +10.0
   * - ctb_port standard-cell area (um2)
     - 4,330.2
     - 4,330.2
   * - ctb_top setup at SS (ps)
     - +22.7
     - +22.7
   * - ctb_top hold, MAC inputs (``tool:``, ps)
     - -42.1 / -46.2 / -50.7
     - -42.1 / -46.2 / -50.7
   * - ctb_top standard-cell area (um2)
     - 6,472.0
     - 6,472.0
   * - ctb_top wire length (um)
     - 582,236
     - 582,236
   * - ctb_top power (mW, sign-off)
     - 204.0
     - 204.0
   * - ctb_top verdict
     - FAIL (stale pending row)
     - OPEN (``tool:`` rows only)

Own checks
----------

``checks/own_checks.sh`` ran inside ``make signoff`` and passed all 14
checks, and ``make signoff`` ended with exit 0 after 15,864 s::

    own checks: PASS
    signoff: ctb_port exit 0
    signoff: ctb_top exit 0
    signoff: own_checks exit 0

Each check's log matches the release 1.4 build's line for line, apart from
the time stamps of the two sign-off reports that the IR share check quotes.
The figures are therefore those of the record Release 1.4 build: idle power
ratio 14.6% (3.543 / 24.200 mW), flat timing setup +7.6 ps at SS and hold
+11.1 / +17.5 / +9.8 ps at SS / TT / FF, ``core_clk`` skew across the
hierarchy 58.6 ps at SS and 62.3 ps at FF with the latest register at
531.9 ps, hold-fixing area 5.26% and 6.05%, IR 1.973% on VDD and 1.608% on
VSS over both levels, and no SLVT cell.

Not run
-------

No DRC window beyond the 250 of 1,250 that the top's check draws by default
was run.

Hand-off
--------

``make handoff`` wrote the 13 files of each level and ran the view timing
check in 1,537 s (partition 65 s, top 305 s), while the top's sign-off and
the own checks ran beside it. The view timing check passed at SS, TT and FF
with the same lines as on the release 1.4 build::

    view timing SS: ok    input  hold   152 paths, worst difference   +18.7 ps by u_port0/cfg_channel_group[0] (flat 264.8, view 283.5), 0 over 25 ps
    view timing SS: ok    output hold  2780 paths, worst difference   -12.3 ps by u_port0/beat_data[53] (flat 250.7, view 238.4), 0 over 25 ps
    view timing SS: least hold  slack on boundary paths, flat 26.4 ps, view 16.8 ps
