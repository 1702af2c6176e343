Top clock balanced on the routed tree
=====================================

The closure build's top tree was balanced at the tree stage on placement
estimates. After detailed routing its registers spread over 111.7 ps at SS
(limit 80 ps), and the tester clock reached the receive pins 35 to 80 ps
before the tree stage's aim, so in shift the receive flops led the
partitions' core flops by up to 115 ps. This record covers three attempts to
balance on better parasitics and what was kept. All runs are ``ctb_top`` at
SS unless named otherwise.

Leaf arrivals of the routed closure build
-----------------------------------------

A script that walks each register's clock up to its gate and root (signoff's
SS extraction of the closure build, derates removed) gave the branch means::

  u_clock_reset.u_read_gate.clock_gate_clone2        1802  min 466.0  mean 489.9  max 512.0
  u_clock_reset.u_datapath_gate.clock_gate_clone1     551  min 459.1  mean 495.1  max 515.9
  u_frame_tracker.u_timing_gate.clock_gate           2573  min 498.7  mean 527.9  max 567.9
  register_clock_root                                 700  min 516.1  mean 545.5  max 570.7

The read and datapath branches came 40 to 55 ps ahead of the tracker and the
ungated registers, and within each branch the leaves spread by 50 to 80 ps.

Global-route parasitics
-----------------------

The routing stage was run on the closure build's tree database up to a
balancing pass after global routing (3 threads, stopped before detailed
routing). Global-route parasitics put the latest leaf at 590.0 ps, where the
extraction of the routed closure build had 558.6 ps, and the tester clock at
the receive pins 130 ps late::

  core_clk at SS: 1345 leaves, latest 590.0 ps, 1057 leaves before 545.0 ps padded with 1466 cells
  u_port1/rx_clk at 467.7 ps in shift at SS, target 454.7 ps, 0 delay cells

The same pin read 333.5 ps at its mux in flat timing of the routed closure
build. Balancing on these figures would have moved the tree the wrong way,
so it was not used.

Extracted parasitics
--------------------

The ECO stage was given a step that measures every leaf and receive pin on
the routed database's extraction before any edit, pads each leaf that lies
more than 60 ps before the latest with BUFx2 cells ahead of its driver, and
delays the tester clock to each early receive pin, with the cell delay read
from the first cell inserted. On the closure build's routed database::

  clock leaves at SS: 1345 leaves, register mean 497.3 ps, latest 558.6 ps, 534 leaves before 498.6 ps, mean after padding 507.0 ps
  BUFx4_ASAP7_75t_R delays the tester clock 31.3 ps at SS
  BUFx2_ASAP7_75t_R delays the clock 42.9 ps at SS
  padded 534 clock leaves with 535 delay cells

Detailed routing of the 751 changed nets then stopped three times on the same
pin, in runs with and without the untouched cells locked::

  [ERROR DRT-1231] Pin u_read_sequencer.gen_output\[1\].entry\[460\]$_DFF_P_/SE does not have access point

The stage now captures the router's output, destroys the wires of the named
net and routes again. That retry was started on the closure build and
stopped when the new build reached its ECO, so it was not seen to finish.

On this build (commit ``c160470`` RTL, tree at 8 threads) the same step found
the latest leaf at 582.7 ps and 1,248 of 1,388 leaves before 522.7 ps::

  clock leaves at SS: 1388 leaves, register mean 503.9 ps, latest 582.7 ps, 1248 leaves before 522.7 ps, mean after padding 524.4 ps
  padded 1248 clock leaves with 1314 delay cells
  legalized 1318 new and resized cells with 47938 cells locked

Detailed routing ended with 911 violations (495 shorts, 269 end-of-line
keep-outs, 60 cut spacings), nearly all around the frame tracker's watermark
and timing leaves (x 55 to 68 um, y 90 to 125 um), where the pads had no room.
The leaf padding was therefore dropped, and the ECO keeps only the tester
clock delays (four cells on this build) ahead of the hold repair.

What is open
------------

Register skew at the top stays at the tree stage's balance. The tester clock
delays ahead of the receive muxes were kept: they are three cells, which the
router takes without trouble. A next attempt at the leaves
needs the tree stage itself to see routed delays: for example the tracker's
leaves built as one cluster with room left for delay cells, or the tree
stage's estimate scaled per layer from an earlier extraction.

Results
-------

The release build kept the tree stage's balance and added three tester clock
delays in the ECO (runs/, Release build). ``make check-clocks
BLOCK=ctb_top`` on it:

.. list-table::
   :header-rows: 1

   * - figure at SS
     - closure build
     - release build
   * - top registers, mean / latest / skew
     - 496.5 / 558.7 / 111.7 ps
     - 504.1 / 598.4 / 141.9 ps
   * - across the hierarchy, latest / skew
     - 565.3 / 118.3 ps
     - 598.4 / 141.9 ps
   * - partition ``core_clk`` pins
     - 277.5 to 295.3 ps
     - 272.3 to 285.5 ps
   * - skew among the top's registers at FF
     - 104.7 ps
     - 97.6 ps

The latest register now exceeds 595 ps by 3.4 ps, and skew is worse. The
tree stage's own estimate of this build read 593.8 ps latest and 118.4 ps of
skew at SS.
