top-07: the top on the slice's final views, with the new clock balance, stuck in detailed routing
===============================================================================================

The top was built from an empty build folder with ``make top-gds
build/comoe_d2d/6_final.png SLICE_VIEWS=<copy of the final views of slice-10,
before its placement ECO> THREADS=6 ROUTE_THREADS=8`` on the flow of commit
cc87392: SLVT delay chains, groups balanced on the mean of SS and FF, and
clock nets named apart from their buffers. The views were copied out of the
slice's build folder so that the top's make would not rebuild the slice while
its sign-off run read it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup WNS at SS (ps)
     - TNS (ns)
     - Hold WNS SS / FF (ps)
   * - 3_place
     - 31,718
     - +3.2
     - 0
     - +12.0 (SS only)
   * - 4_cts, groups balanced again and hold repaired
     - 41,450
     - +0.1
     - 0
     - +32.9 / +25.0
   * - 5_route, global route
     -
     - -52.0
     - -0.245
     - +19.5 / +10.8

After the tree the clock groups' means were within 21.5 ps at SS and 23.2 ps at
FF, and all registers within 28.0 and 29.1 ps, on the tree stage's own wire
estimate: the two-corner balance of commit 0d91ce9 met review finding 9 there.
CUGR left 7 units of overflow (limit 12).

Detailed routing went 6,976, 1,226, 681 and 458 violations in its first four
iterations and stayed at 458 up to the 64th, as top-05 stayed at 430::

    detailed route violations 458
    ERROR: 458 detailed route violations, see build/comoe_d2d/reports/5_route.drc.rpt and 5_route.failed.odb

All 458 are of one kind, on M5 along the north edge of every slice, the same
57 or so places in each::

    violation type: Lef58EolKeepOut
        srcs: net:rx_flit\[320\] inst:u_slice0
        bbox = (24.0000, 168.6610) - (24.0000, 168.6900) on Layer M5

Diagnosis: the final abstract keeps the routed slice's own shapes within
0.8 um of its north and south edges (the edge band of ``flow/lib/views.tcl``),
and the top's wire ends at the slice's pins fall inside the end-of-line
keep-out of those shapes. The tree-stage abstract has no routed shapes in the
band, which is why the trial of top-05 and top-06 routed clean on it; top-05,
on the final views of slice-09, stuck the same way. The fix lies in the
slice: keep its own wires in the edge band clear of the pins' end-of-line
keep-out (or leave the band to the pins alone), and route the slice again.
It was not made in this run.

This database stays as the evidence of the diagnosis; the top's whole
sign-off run (top_06) was made on the database of top-06.
