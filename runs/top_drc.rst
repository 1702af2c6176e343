Top DRC
=======

The sign-off drc check was run alone on the routed top of the record Top
routing and first sign-off, from a copy of its files in
``build/drc_top/snap``:

::

    signoff run signoff/ctb_top.toml -j 2 --only drc \
      -D build=build/drc_top/snap --out build/drc_top/signoff

It took 4,583 s on 250 of the die's 1,250 windows. Without ``-j`` the check
starts one KLayout process per core, so give it ``-j`` on a shared machine.
The check found no marker in a rule that stock blocks do not break:

::

    FAIL  drc          3 of 4 items passed, 4583 s
            fail pending/*: nothing fails under the pending row ctb_top:drc: remove the row
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
            note: the deck ran on 250 of the die's 1250 windows; --seed draws others
            note: 174343 markers lie in 15 rules that stock blocks break too, and are not judged

A second draw of 250 windows (``--seed 2``, out folder
``build/drc_top/signoff_seed2``) passed in 4,453 s with no such marker
either (drc_violations 0, 171,852 markers in 16 stock rules). About 104 of
its windows were not in the first draw.

Figures of the first run
------------------------

The rules listed in the record Top routing and first sign-off were counted
from the deck's own report of each window (``drc/window*.lyrdb``) while that
run was still going, and the check itself counts only what it writes to
``drc/violations.txt``. The window reports of this run give the same numbers
for windows 0 to 131, and none of their markers reaches ``violations.txt``.
Over all 250 windows they hold:

.. list-table::
   :header-rows: 1

   * - rule
     - markers in the window reports
     - windows
     - cause
     - counted by the check
   * - GCUT.AUX.1
     - 1,386
     - 203
     - window edge
     - 0
   * - M4.S.2
     - 1,186
     - 81
     - SRAM abstract
     - 0
   * - M2.A.1
     - 106
     - 61
     - window edge
     - 0
   * - V1.M2.EN.2
     - 104
     - 45
     - window edge
     - 0
   * - M3.A.1, M3.W.1
     - 33, 28
     - 32, 28
     - window edge
     - 0
   * - M4.W.5, M5.W.5, M2.W.1
     - 28, 8, 4
     - 13, 4, 3
     - window edge
     - 0

A window holds every shape that touches it, so the deck also sees shapes cut
off at its edge. Every marker of the eight window-edge rules lies within
0.15 um of an edge. GCUT.AUX.1 comes from a cell that straddles the edge,
whose gate cut reaches 6 nm into the window while its gates stay outside.
The windows lie on a 9.99 um grid, exactly 185 placement sites, with 0.6 um
more on every side, so every window edge falls 6 nm inside a site boundary
and the rule shows in almost every window. The area, width and enclosure
rules come from via pads and wire ends whose wire continues outside the
window. The kit's deck with these eight rules and M4.S.2, run on the whole
GDS, found no marker, and a flat run of them on a geometric cut around
window 0 found none farther than 1 um from the cut.

M4.S.2 lies between two shapes of the fakeram_256x128 abstract, which the
check draws from its LEF pins. The kit's M4 supply strips start at
x = 0.048 um, 24 nm beside 67 of its signal pins (rd_out[0], rd_out[4], and
so on) on the same track, where the rule asks for 40 nm. The partition's
fakeregfile_64x64 has no such pin.

Unchecked
---------

The two draws cover about 354 of the 1,250 windows. The whole GDS was
run only with the nine rules above. The run was made on the layout of the
record Top routing and first sign-off, so a rebuilt top needs its own run.
The top's GDS holds every standard cell and via that the partition's GDS
also holds twice, because the stream step reads the kit's layouts and then
the partition's, whose copies of the same cells add their shapes. The copies
are identical, so the check's comparison of GDS and database passed.
