Release 1.5 fourth build
========================

The fourth build of release 1.5 ran ``make -j2 signoff SIGNOFF_ARGS=--record``
in a fresh clone of 6a8a63e, with 8 threads for the partition and 12 for the
top, on a copy of the third build's folder. The change to the ECO script
made both levels run their ECO stage again. Every earlier stage was taken as
built, since its inputs had not changed.

Partition
---------

The partition's ECO is the third build's. The second round left 110
routing violations and kept the first round's database with its balanced
flavors. The retry then found no repair to make, and its database is the
one that passed before::

    SIGNOFF PASS ctb_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Top ECO
-------

The first round now timed its repairs on placement estimates. It found no
slew violation, read setup met with four endpoints inside its 25 ps margin,
and added 253 hold
buffers (669 on the extraction in the third build). After it had routed every
net again, the second round started at setup -46.8 ps and hold -14.6 ps on
its extraction, with 17 nets over the slew limit's 10% margin (28 in the
third build). The second round's own routing left 59 violations. Its retry,
with slew and hold repaired to no margin, added one slew buffer, resized 29
cells (26 of them by flavor) and added 18 hold buffers, and routed clean.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - figure
     - third build, median split
     - fourth build
   * - ``ctb_top`` verdict
     - SIGNOFF FAIL (slack, electrical)
     - SIGNOFF FAIL (electrical); slack open on its ``tool:`` row
   * - setup at SS
     - -37.1 ps on 4 endpoints
     - 0.0 ps (the chain-start latch ``scan_lockup_0_start``)
   * - hold in ``shift``
     - -3.1 ps at FF on 5 endpoints
     - +0.2 ps at FF, +0.8 ps at SS
   * - MAC-input hold in ``func`` (``tool:``)
     - -18.3 / -30.1 / -38.8 ps
     - -18.3 / -30.1 / -38.8 ps on 8 / 105 / 822 endpoints at SS / TT / FF
   * - pins over 320 ps at SS
     - 50, up to 411.6 ps
     - 6, up to 334.3 ps
   * - standard-cell area
     - 6,369.2 um2
     - 6,328.2 um2
   * - power on the workload at TT
     - 202.63 mW
     - 202.63 mW
   * - wire length
     - 584,759 um
     - 583,918 um

The six pins over the slew limit sit on three nets, each with a single load
and an x1 AND-OR driver (``_42795_`` to ``_42796_/C`` at 334.3 ps, and
``_42639_`` and ``_42619_`` alike), 5.5 to 14.3 ps over at SS and within the
limit at TT and FF. The retry's slew repair had found five violations and
added one buffer, so these pins read under the limit on its timing. They are
listed in the pending file with their figure and stay open. The 25 worst
``func`` hold paths in the sign-off report at FF all end at the partitions'
MAC-input pins.

Own checks
----------

Flat timing passed in both modes at every corner: ``func`` setup 0.0 ps at
SS, hold +0.8, +4.7 and +0.2 ps at SS, TT and FF, MAC-input hold +193.5,
+124.8 and +85.4 ps, and ``core_clk`` skew 87.7, 82.9 and 78.6 ps over
30,287 registers. The clock targets passed at both levels. The top's
``core_clk`` registers spread 44.3 ps at SS and 56.5 ps at FF, and across
the hierarchy 88.4 ps at SS with the latest register at 551.3 ps. Scan shift,
reset X, the inside checks, the register port, the floorplan targets, hold
area, and the SLVT share passed as well. In the top's hold area, the scan-shift
share is 4.31% against its 3% sub-budget, within the 10% total. The idle
power ratio is given in the pending file and the README.
