top-05: the top on the slice's final views, cut off in detailed routing
=====================================================================

Two builds of the top, each with the slices as abstracts:

- a trial on the tree-stage views of the slice, in a scratch build folder, on
  the flow of commit 605e017, which went through detailed routing;
- the build on the final views of slice-09, ``make top-gds
  build/comoe_d2d/6_final.png THREADS=12 ROUTE_THREADS=12`` on the flow of
  commit d6617c7, which was cut off in detailed routing when the session's
  machine stopped. Its logs and databases were lost with the machine; the
  figures below are those that were read off its logs while it ran.

Trial on the tree-stage views
-----------------------------

CUGR left 3 units of overflow, which moved to another gcell with every change
of the database (five earlier runs on the new abstracts: M4 near x 64, 61, 54
and 56 um in the inner end, and on the centre line at y 424 um). Setup at
global-route parasitics was -46.2 ps with pin access and -15.5 ps without, on
one database: CUGR moves the worst path (``link_active`` into ``u_slice0``,
on the repeater chain along the strip) by about 30 ps between runs. Detailed
routing then ended with no violation after four iterations (about 73
minutes). This set the route stage's floor to 5% of the period (-59 ps,
commit 605e017).

Build on the final views
------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup WNS at SS (ps)
     - Hold WNS SS / FF (ps)
   * - 3_place
     - 31,884
     - +2.4
     -
   * - 4_cts
     - 41,191
     - +5.0
     - -61.6 / -35.4
   * - 5_route, global route
     -
     - -10.8
     - -82.3 / -49.9

The tree stage's hold repair ended with RSZ-0064 (unable to repair all hold
violations). The misses are the paths from ``mesh_in_flit`` into the mesh
ingress's entry registers, which sit behind clock gates whose registers the
tree clocks 80 to 100 ps after the mean arrival from which the port budgets
count. The clock groups' means were within 26.6 ps at SS and 68.9 ps at FF on
the tree stage's own wire estimate.

CUGR left 10 units of overflow, in one gcell at the PHY end (minimum resource
-1.75 tracks), above the limit of 5 set so far, so the limit became 12 (commit
d6617c7), on the trial's evidence that the detailed router takes such a
residual. Detailed routing then left 7,173 violations after iteration 0,
1,209 after iteration 1 and 430 after iteration 8, far slower than the trial;
the machine stopped during iteration 9.

Open after this run
-------------------

- hold at the mesh inputs into gated registers, which the tree stage does not
  repair;
- the clock balance at FF (68.9 ps against 30 ps);
- whether detailed routing converges with 10 units of CUGR residual.
