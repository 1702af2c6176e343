Release 1.5 fifth build
=======================

The fifth build of release 1.5 ran ``make -j2 signoff SIGNOFF_ARGS=--record``
in a fresh clone of e5054d4 from an empty build folder, with 8 threads for
the partition and 12 for the top. It is the first build of release 1.5 from
a clean checkout: every stage of both levels ran. It started at 05:46. The
partition's views were written at 07:46, the top's routing ended at 09:37,
its first ECO round at 10:28 and the second round's routing at 11:18. The
retry's routing ended clean at 11:52. The build was still running the top's
slew step when this record was written, so the top's finish, sign-off and
the own checks of this build are not part of it.

Partition
---------

The partition's stages gave the fourth build's figures. Its second ECO
round left 110 routing violations and kept the first round's database with
its balanced flavors; the retry found no hold violation, changed no cell and
routed no net again. Its sign-off had ended by 08:16::

    SIGNOFF PASS ctb_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +20.1 ps at SS and hold +0.3 ps at FF, with 4,327.7 um2 of
standard cells, 269,836 um of wire and 22.876 mW on the workload at TT; the
16 figures written to ``runs/signoff.csv`` are those of the fourth build.

Top
---

The top's register loads split at x 174.8 um into 79 west and 23 east after
7 rounds, as in the fourth build. The first ECO round read setup -37.4 ps
and hold -28.0 ps on placement estimates, found 4 setup endpoints it could
not repair and added 253 hold buffers, as in the fourth build.
The second round started at setup -46.8 ps and hold -14.6 ps on its
extraction, repaired 17 slew violations with 8 buffers and added 199 hold
buffers, and its routing of 698 nets left 59 violations, so it kept the
first round's database with the balanced flavors. The retry, with slew and
hold repaired to no margin, found 5 slew violations, added one buffer and
18 hold buffers, and routed 33 nets again, leaving 8 violations that its
further iterations cleared. Each of these figures equals the one
in the fourth build's record, which had run these stages on a copied build
folder.

The slew step on the retry's own extraction counted 6 pins over the slew
limit, the number that the fourth build's sign-off found. Its repair at a
5% margin found 10 violations and changed 3 cells, and still counted 6
pins over the limit afterwards, so the step does not mend them. Its log
also reads setup -1,146.8 ps and hold -78.9 ps, far from the retry's
figures, so the step's timing set-up at the top is itself suspect and must
be read before the step is trusted; its routing of 3 nets was running.

Times
-----

From an empty build folder the partition took 2 hours to its views (its
routing 34 minutes and its ECO 70 minutes, of which the second round's
failed routing and the retry took 37), and its sign-off ended within 30 minutes,
beside the top. The top took 1 hour 51 minutes from synthesis to the end of
routing, 49 minutes for its first ECO round and 49 minutes for the second
round up to its failed routing. The build up to the top's sign-off
therefore takes more than six hours, and with the own checks about seven.
