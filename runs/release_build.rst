Release build
=============

This build takes both levels through sign-off with the changes that followed
the closure build (runs/, Closure build). The partition was rebuilt from the
tree stage (runs/, Partition idle power and shift offset). The top was built
from synthesis at 8 threads, and its ECO ran at 14 threads, in build folder
``build/ctb_top``.

Changes
-------

- RTL: a register copy of ``stat_addr`` beside each partition (review row
  F15) and a copy of the slot select in each column group of the read return
  (F16).
- Top flow: slew margin 40% and setup margin 40 ps in the repairs of the
  tree and routing stages, where the closure build had none and 20 ps.
- Top ECO: the tester clock is delayed to each early receive pin on the
  extracted tree before hold repair, the new cells are legalized with every
  other cell locked, and every signal net is routed again.

Routing of the ECO
------------------

Routing only the nets whose pins changed, as the closure build's ECO did,
stopped in every try on one pin::

  [ERROR DRT-1231] Pin u_frame_tracker.gen_watermark\[46\].frame\[20\]$_DFF_P_/SE does not have access point

It stopped there with the untouched cells locked or free, with and without
the tester clock delays. The flop's neighbours and fill were the same before
and after legalization. Destroying that net's wires and routing again, on
new guides or on the same ones, left 378 violations across the die that
further passes did not reduce. The ECO therefore destroys every signal wire
after the repair and routes the whole layout on new guides, as the routing
stage does.

ECO_RESULTS

Sign-off
--------

SIGNOFF_RESULTS
