ECO setup rounds
================

The 1.4 candidate's top missed setup at SS by 3.4 ps on two tracker paths,
``u_frame_tracker.candidate_frame[1]`` into ``slot_presence[115]`` and
``[118]``, while the ECO's second round had read the same paths at +25.5 ps
(record Release 1.4 candidate). The ECO runs two rounds on the routed
database. Each reads its own extraction, repairs, legalizes and routes the
changed nets again, and only the first round's result is extracted again
before the second. Setup was repaired in the second round alone.

Diagnosis
---------

The paths were timed at SS on three databases and extractions of that build
(``report_checks`` in OpenROAD, the sign-off constraints):

.. list-table::
   :header-rows: 1

   * - database and parasitics
     - slack of the path into ``slot_presence[115]``
   * - first round's result, its extraction (the second round's input)
     - +19.3 ps
   * - second round, its own report after its repair
     - +25.5 ps
   * - final layout, the sign-off command's extraction
     - -3.4 ps (the command reads -3.4 ps too)

The extraction is not the cause. On the nets compared, the ECO's
extraction and the command's give the same resistance (1,212.6 ohm on
``register_clock_trunk_1_net``, 1,992.8 ohm on the register tree's trunk
at the launch register) and capacitance within 0.5%. The second round's
log shows it instead::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.
    [INFO RSZ-0100] Repair move sequence: UnbufferMove VTSwapSpeed SizeUpMove SwapPinsMove BufferMove SplitLoadMove
    [WARNING RSZ-0075] makeBufferedNet failed for driver u_frame_tracker.candidate_frame\[1\]$_DFF_P_/QN

A net that the repair creates or changes has no parasitics until the next
extraction, and the kit defines no wire load, so the repair times each new
buffer with no wire at all. The second round rebuffered the fanout of
``candidate_frame[1]`` (``rebuffer10011``, ``split14757`` in the final
path), counted the new nets as wireless, and nothing extracted them before
sign-off.

Estimating every net from placement and then reading the extraction over
the estimates, so that the repair would estimate the nets it changes, was
tried first. The first repair then stopped with
``[ERROR EST-0104] inconsistent parasitics state``.

Fix
---

Setup is now repaired in both rounds with the level's margin (25 ps at the
top, 0 in the partition). The first round uses every move and is routed and
extracted again before the second. The second swaps cells only (threshold
voltage, size, pin order; ``-skip_buffering -skip_buffer_removal
-skip_gate_cloning``), which keeps every net as routed, so its timing stands
on real wires apart from the swapped cells' pin shapes.

Trial
-----

The second round was run with swaps only on the candidate's first-round
database and extraction (4 threads, 1,804 s). Its result was extracted again
with the kit's rules and the via resistances of the sign-off command, and
timed at SS. The finish stage and the sign-off command were not run on it.

.. list-table::
   :header-rows: 1

   * - at SS
     - second round with every move (candidate)
     - second round with swaps only (trial)
   * - moves
     - unbuffer, swaps, buffer, split load
     - threshold voltage, size, pin swap
   * - worst slack, round's own report after repair
     - +25.5 ps (tracker path)
     - +25.3 ps, tracker path +43.1 ps
   * - worst slack after hold repair, routing and a new extraction
     - -3.4 ps (sign-off)
     - +16.2 ps, tracker path +31.4 ps

The 9 ps between the round's report and the new extraction come from the
hold buffers and the rerouted nets of the swapped cells. The first round's
setup repair was not part of this trial. The next clean build runs both
rounds as committed.
