Top routing and first sign-off
==============================

``ctb_top`` was taken from synthesis to GDS by
``make -f flow/flow.mk BLOCK=ctb_top THREADS=6 finish`` on the final
partition views in ``build/ctb_port`` (written at 17:20 UTC from the routed
partition, RTL 1f63b97). The tree is the one of the record Top clock tree,
canonical run 2.

Flow changes for the top
------------------------

- ``flow.mk`` passes ``PARTITION_BUILD`` to every stage, and takes the views
  of a partition snapshot in another folder as they are, so that a top can be
  built on a copy while the partition is rebuilt. ``common.tcl`` reads the
  partition's LEF and Liberty from that folder.
- The west-edge pins lay along their horizontal layer (M4) as slivers of the
  layer's width, and in a development run (``build/top_dev/c8``) the detailed
  router stopped on every one of them:

  ::

      [ERROR DRT-0074] No access point for PIN/core_clk.

  ``pins.tcl`` now draws each west pin across the layer and puts every west
  and north pin on a track of its layer.
- ``finish.tcl`` adds the partition's LEF to the KLayout technology and merges
  the partition's GDS when the level's settings name it (``hard_macros``).
- The top's settings gained the routing adjustments, the setup margin at
  global route and the fill cells that the routing stage reads.

Run
---

The make run took 526 s to place (WNS +14.7 ps with ideal clocks and
placement parasitics, -265.1 ps with global-route parasitics), 1,205 s for the
tree stage, 2,772 s to route and 61 s to finish. Global routing ended with no
overflow (10.6% of the resources used, M7 at 0.8%), and the detailed router
with none of its own violations and 752,070 um of wire. The GDS merges the
partition's layout (``6_final.gds`` of ``build/ctb_port``). The routed picture
is ``runs/ctb_top_route.png``.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS at SS (ps)
     - hold WNS (ps)
     - note
   * - placement, ideal clocks
     - +14.7 / 0, global route -265.1 / -7,795
     - -
     - the two worst are top-to-partition paths, where ideal clocks subtract
       the partition's earliest internal latency
   * - tree stage, after repair
     - -193.7 / -148,119
     - -243.3 (MAC inputs), -105.0 inside the top at FF
     - the output stage's enable through its gate copies
   * - global route, after repair
     - -287.3 / -598,107
     - -264.7
     - the lane phase register, launched 224 ps late
   * - routed, extracted (flow report)
     - -127.7 / -1,786
     - -198.8 (MAC inputs), -158.9 inside the top
     - tracker frame comparisons (``window_now``, ``late_now``, ``locked``)

Hold repair in the tree stage inserted 30 buffers and stopped:

::

    [INFO RSZ-0046] Found 5139 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 30 hold buffers.

Its worst endpoints are the MAC inputs. Each runs from a top pin straight to
the partition pin above it, whose hold arc (93 ps after the pin's clock)
carries the partition's own receive insertion. At the top, the constraints
count the MAC inputs from the mean arrival at the registers, and
``at_mean_arrival`` sees no register of ``rx_clkN`` outside the partitions, so
the inputs count from the ideal clock edge, about 200 ps before the partition's
registers. The partition's own sign-off counts the same inputs from its
registers and passes. Repair can't add 200 ps to 1,160 inputs, and it then
left the internal hold misses of the top unrepaired too.

Sign-off
--------

``signoff run signoff/ctb_top.toml --out build/ctb_top/signoff -j 4 --only``
with every check but ``drc``, which ran alone
(``--out build/ctb_top/signoff_drc -j 2``):

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figure or cause
   * - lock, design, size, bench, coverage, mutants, sdc, exceptions, corners,
       parasitics, placement, macros, grid, routing, lvs, goals
     - pass
     - 39,660 synthesized cells; 7,593 um2 of standard cells
   * - equiv
     - fail
     - ``fifo_entry[412]`` and ``[418]`` differ in clock and next state: their
       gate copy has no clock; every other register is proved equal
   * - gatesim, power, ir
     - fail, error
     - the final netlist gets block 4 of each frame wrong from every start, so
       the workload for power and drop fails too
   * - rtl
     - fail
     - 111 of 8,571 registers differ in random runs; equiv finds only the two
       above
   * - structure, crossings, constrained
     - fail
     - the undriven gate copy; the latches and crossings that were not listed
       passed in a run of structure and crossings alone
       (``build/ctb_top/signoff_lists``)
   * - slack
     - fail
     - setup -347.6 ps at SS (lane phase register to lane gate-copy enables,
       3,153 endpoints); hold -234.7 ps at SS on the MAC inputs, -454.2 ps in
       shift, -250.3 ps at FF inside the top
   * - clocks
     - fail
     - clock-pin slew 76.5 ps at TT (7 pins); X-engine output registers up to
       77.5 ps from the mean arrival at SS against 50 ps (117 of 565)
   * - electrical
     - fail
     - 2.63 ns of slew at SS on ``scan_mode``, held unbuffered into the kept
       rx clock muxes since placement; 27.6 fF against 23.0 fF at two cells
   * - levels, record
     - fail, error
     - the partition has no whole run of its own on its current GDS; no
       ``runs/signoff.csv`` row for the top
   * - drc
     - pass (in its own run)
     - no marker in a rule that stock blocks don't break, on 250 of 1,250
       windows; the rules first listed here were read from the deck's window
       reports of an unfinished run (see Top DRC)

``make check-hold-area BLOCK=ctb_top`` (run with ``CHECK_OUT`` in
``build/top_dev/checks``) passed on the routed top: 3,900 hold cells, 397.4 um2,
5.23% of the standard-cell area, with scan shift at 3.94% against its own
budget of 3%. Hold is far from met, so the figure will grow with the repair
that the MAC inputs blocked.

Next steps
----------

1. Rebuild from the tree stage with the reconnection of dropped tree loads,
   which clears equiv, gatesim, power, ir, structure, crossings and
   constrained as far as they rest on the two unclocked bits.
2. Keep the MAC inputs out of hold repair, or give them a reference that
   counts from the partition's registers, so that repair reaches the internal
   hold misses.
3. Buffer ``scan_mode`` to the kept clock muxes.
4. Bring the late clock leaves forward (see Top clock tree, Open), which also
   moves the lane phase register and the output registers to the mean.

Gate copy without a clock
-------------------------

The routed top has one gate copy whose clock pin is on no net
(``u_read_sequencer.gen_entry[0].u_entry_gate.clock_gate_copy53``), so
``fifo_entry[412]`` and ``[418]`` never load and every gate-level bench run
fails on block 4 of each frame. ``flow/ctb_top/clock.tcl`` now reconnects
every copy after the tree is built. The tree stage was run again with it on
the canonical placement (``build/top_dev/verify``): a query of every ICG's
clock net found 0 of 1,235 gates undriven, where the same query on the
canonical tree-stage database found this one copy. Insertion and skew were
unchanged (core_clk 659.9 ps mean, 807.5 ps max, 202.3 ps skew at SS). The
top has not been routed again with the fix.
