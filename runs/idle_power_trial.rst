Idle power trial
================

``make check-power-ratio`` read 47.6% of full load at idle against the
specification's 15%. A trial took a copy of the RTL at commit 1f63b97 with
root clock gates through synthesis and the partition's tree stage, and
measured it with the same check (TT, bench SAIFs, placement parasitics,
macros left out). The trial RTL is not part of the design. Its figures
decide the next RTL change.

Cause
-----

At idle almost all of a partition's standard-cell power is clock. Each gated
register group has its own gate at the leaves, so the trunk from
``core_clk`` and ``rx_clk`` down to every gate toggles at full rate while no
gated register moves. One partition copy at idle (``u_port0``, the check's
database of the first sign-off run):

.. list-table::
   :header-rows: 1

   * - group
     - cells
     - idle (uW)
     - full load (uW)
   * - trunk buffers, ``core_clk``
     - 248
     - 1,817
     - 1,817
   * - trunk buffers, ``rx_clk``
     - 33
     - 100
     - 100
   * - clock gates
     - 609
     - 225
     - 295
   * - ungated flops
     - 237
     - 260
     - 263
   * - gated flops and logic
     - 20,806
     - 46
     - 849
   * - total
     -
     - 2,448
     - 3,323

``port_stats`` alone drew 1,506 uW at idle, because its 137 counter gates
were split into 544 copies spread over the statistics area. At the top
(placed, no tree), 1,461 of the 1,789 uW at idle lie in the fan-out of
``u_lane_merge.phase``, which steps every cycle and switches the lane
multiplexers between the four partitions' stale beat registers.

Trial
-----

The trial put a root gate over each unit of the partition (receive side
opened by the raw ``rx_tvalid``, so that the first beat is still captured,
``port_reader``, ``port_stats`` and its read port, and the FIFO's release
pointer), all through ``ctb_clock_gate`` with the test enable on
``scan_enable``, and selected a lane's port only while that port holds a beat.
The statistics read then takes one cycle more. The bench passed every run at
400 Gb/s. The partition's clock script needed two changes for nested gates:
balancing must never climb through a gate (it had moved 42 nested gates
above their root gate), and a gate that drives other gates stays whole with
the tree builder growing its branch.

.. list-table::
   :header-rows: 1

   * - build
     - partition idle / full (mW)
     - chip ratio
     - core_clk insertion, skew at SS (ps)
   * - first sign-off database
     - 2.448 / 3.323
     - 47.6%
     - 383, 102
   * - commit 1f63b97, trial flow
     - 1.620 / 2.568
     - 38.8%
     - 299, 53
   * - root gates, trial flow with both script changes
     - 0.644 / 2.047
     - 22.7%
     - 475, 69

Open
----

The chip still misses 15%. What is left of a partition's 0.644 mW is mostly
trunk and balancing buffers on the ungated branch (323 uW), which must be
delayed once near its root instead of at each leaf, and the SRAM read-clock
buffers (73 uW). The top was not measured with the lane change, and its own
ungated tracker branch is not in these figures, since the top had no tree.
The nested gates add about 175 ps of core insertion, which the budget of
595 ps across the hierarchy must absorb. The top's figures in the table rest
on its placed database without a tree, so they are estimates.
