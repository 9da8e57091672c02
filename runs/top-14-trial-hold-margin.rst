Trial on top-14: the top's tree-stage hold margin at 10 ps
=========================================================

Question: are the top's hold cells, 7,894 on top-14 with 5,122 of its 6,008
scan hops between flops on one leaf clock net carrying one, caused by the tree
stage's hold margin of 25 ps (the slice repairs with 10 ps and has a hold cell
on 1 of 7,268 such hops)?

Run: a scratch checkout of commit a246e6b with ``set hold_margin 10`` in
``flow/comoe_d2d/setup.tcl`` and nothing else changed, in a build folder of its
own, running ``flow/lib/cts.tcl`` and then ``flow/lib/route.tcl`` on 8 and 10
threads from top-14's ``3_place.odb`` and slice-13's views. It was not taken on
to the ECO, finish or sign-off, and the committed flow keeps 25 ps. Detailed
routing ended with no violation (31.8 minutes for the stage).

.. list-table::
   :header-rows: 1

   * - Figure
     - top-14 (25 ps)
     - trial (10 ps)
   * - Cells after the tree stage
     - 43,098
     - 37,146
   * - Hold cells (``scripts/cell_classes.py``)
     - 7,894
     - 1,942
   * - Same-leaf scan hops with a hold cell
     - 5,122 of 6,008
     - 0 of 6,008
   * - Scan hops over two leaf nets with a hold cell
     - 1,342 of 1,443
     - 860 of 1,443
   * - Tree stage, setup at SS; hold at SS / FF (ps)
     - +0.4; +30.3 / +25.0
     - +6.1; +10.0 / +10.0
   * - Global route, setup at SS; hold at SS / FF (ps)
     - -23.0; +26.9 / +19.1
     - -31.5; +5.6 / +3.5
   * - Extracted after detailed route, setup at SS; hold at SS / FF (ps)
     - -65.9; +21.3 / +16.5
     - -50.3; +3.6 / +2.0
   * - Global-route overflow (limit 30)
     - 26
     - 25

The margin is the cause: at 10 ps no same-leaf scan hop needs a hold cell, and
the top's cells fall by 5,952, which would bring the block from 365,282 to
about 359,330 cells (2.07 times the plan; the cell count stays a miss). Hold
loses some 6.5 ps at FF from the tree stage to global route (top-14: 5.9 ps),
and on the extracted wires the trial keeps +2.0 ps at FF, where top-14 keeps
+16.5. The top's ECO has no placement part to mend a hold miss after routing
(CUGR), and sign-off, flat timing and the hold inside the slice at the top (the
flat timing's FF hold across levels was +1.2 ps on top-14) were not run on the trial, so
2 ps is too thin to adopt unseen: a margin between 10 and 25 ps that leaves the
extracted hold clear of zero at both corners is the change to build and sign
off next. It was not built here.
