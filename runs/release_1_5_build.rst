Release 1.5 build on OpenROAD 26Q2
==================================

Release 1.5 lays out the RTL, constraints and checks mended after release
1.4: functional assertions off while ``scan_mode`` is 1, the packet FIFO's
release pointer cleared only once the receive half is seen in reset,
``reg_rdata`` loaded one edge before ``reg_ack`` with the register-port
bounds of 0.9 ns, and the idle power check judged at every level. The build
runs ``make -j2 signoff SIGNOFF_ARGS=--record`` in a fresh clone of main with
an empty build folder, on a machine whose OpenROAD is version 26Q2. Release
1.4 was built with an earlier OpenROAD, and its ECO stage does not run on
this one.

Partition ECO crashes
---------------------

The partition's stages up to routing ran as before: synthesis gave 16,290
cells (16,285 in release 1.4), and the routed partition missed setup by
32.4 ps on two endpoints before the ECO. The ECO's first setup repair then
crashed on its first move, first in the unbuffer move's slack estimate and,
with buffer removal off, in a cell swap::

  2# grt::GlobalRouter::getPinGridPositions(odb::dbNet*)
  3# rsz::Resizer::makeBufferedNetGroute(sta::Pin const*, sta::Scene const*)
  ...
  2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
  3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
  4# odb::dbInst::swapMaster(odb::dbMaster*)

The repair reports every changed net to the global router, which had no
routes in that session. Setting the parasitics source to placement or
detailed routing, or setting the routing layers after the repair, did not
help. A global route of every net before the repair did, and the repair
then took setup from -32.4 ps to +4.9 ps::

  final |  0 |  3 |  1 |  0 |  0 | +0.0% |  4.934 |  0.0 |  0.0 |  0 | u_port_stats.gather_value\[54\]$_DFF_P_/D

Routing after the repair
------------------------

Detailed routing of the changed nets then stopped at 448 violations (196
shorts, 183 end-of-line keep-outs, 25 spacing and others, spread over the
whole partition) and kept that count through four passes. Trials on a
database saved just before that routing, at 7 threads each:

.. list-table::
   :header-rows: 1

   * - trial
     - violations at the end
   * - the ECO's routing as saved
     - 448 from the first pass
   * - every signal net routed again, clock wires kept (in the ECO)
     - 448 after four passes
   * - the fill and decap cells removed
     - 448
   * - every wire removed, clock nets included, and the stored pin access
       points cleared, then global and detailed routing
     - 0 (5,204 after the first pass, then 12, 4, 4 and 0)
   * - the routing stage's own database, routed again unchanged
     - 0 through half of the first pass, where it was stopped

The ECO therefore routes every net again once, clock nets included and with
the stored access points cleared, when a routing pass leaves violations. The
sign-off checks ``drc``, ``lvs`` and ``routing`` passed on the partition's
routed layout before the ECO (``signoff run --only drc,lvs,routing``).

Result
------

With the ECO's first round routing every net again, clock nets included,
the partition's first round ended with 0 violations after eight passes, and
both levels were built to GDS. Setup before the second round read -86.8 ps
at SS on the partition, where the first round had repaired it to +4.9 ps on
the routing stage's wires. The sign-off runs of both levels failed:

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - failed items
   * - ``ctb_port``
     - SIGNOFF FAIL, 23 passed
     - gatesim (the read-data monitor on a random start), slack, clocks
       (port register skew 74.9 ps, at most 50 ps, at SS), electrical (42
       clock pins over 320 ps at SS, up to 683 ps on the statistics
       clock branches)
   * - ``ctb_top``
     - SIGNOFF FAIL, 24 passed
     - gatesim (the same monitor), levels (the partition's FAIL); slack and
       electrical open on their pending rows

The monitor judged a ``reg_ack`` rise at cycle 0 from the random flop values
of gate simulation, before any reset. It now judges only after a core reset
has ended, and the RTL bench passes with it. The partition's slack item
failed on setup at SS (-22.6 ps on four statistics endpoints) and on hold in
``shift`` (-135.4 ps at SS on 51 paths from the receive half's descriptor
registers into the read side). The clock figures were already on the routing
stage's database, so they do not come from the ECO's new clock routes. They
come from the tree stage, whose balancing left ``core_clk`` with 238.9 ps of
skew and a mean insertion of 433.2 ps at SS against 188.2 ps for ``rx_clk``
(record Partition tree balance). The own checks, the hand-off and
``--release`` were not run on this build.
