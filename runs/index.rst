Runs
====

The pictures in ``runs/pictures`` are generated: ``comoe_slice_routed.png`` by
``scripts/layout_png.py`` from the GDS of slice-11
(``make build/comoe_slice/6_final.png``), ``comoe_d2d_routed.png`` by the same
script at a width of 250 pixels from the GDS of top-09 (the slices and the PHY
are black boxes there), and ``comoe_d2d_placed.png`` by ``scripts/def_png.py``
from the placed top of top-04 (``make build/comoe_d2d/3_place.png``).

``runs/signoff.csv`` is written by ``signoff run signoff/comoe_slice.toml
--record`` and holds the main figures of the slice's last whole sign-off run
(slice_12 of slice-11, SIGNOFF PASS), against which the next run is compared, and
those of the top's run top_09 of top-09 (SIGNOFF OPEN).

Each row is one run of the flow that decided something. WNS and TNS are setup
slack at SS (0.63 V, 100 C) with 5% OCV and 35 ps uncertainty, hold is the worst
hold slack at the corners that the run timed, and area is the standard-cell
area without the macros. Runs before routing time the clock as ideal. Every
figure rests on the SRAMs' typical-only views, so it is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - GR overflow
     - DRC
     - Cells
     - Area (um²)
   * - `slice-01 <slice-01-first-synthesis.rst>`_
     - slice, depth 48
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 31,156
     - 5,452.8
   * - `slice-02 <slice-02-first-placement.rst>`_
     - slice, depth 48
     - placement
     - -559.3, then +0.9
     - -161.4, then 0
     - +25.0 (SS)
     - 
     - 
     - 37,235
     - 
   * - `top-01 <top-01-first-placement.rst>`_
     - top
     - placement
     - -1,832.4
     - -659.4
     - +27.5 (SS)
     - 
     - 
     - 25,638 (synthesis)
     - 
   * - `slice-03 <slice-03-depth-32.rst>`_
     - slice, depth 32
     - placement
     - -310, then +0.3
     - -2.2, then 0
     - 
     - 
     - 
     - 25,538 (synthesis), 32,020 (placed)
     - 
   * - `slice-04 <slice-04-clock-tree-and-route.rst>`_
     - slice, depth 48
     - global route (stopped)
     - -3.9 after the tree
     - -0.004
     - +11.0 (SS), +8.2 (FF)
     - 4,591
     - 
     - 45,943
     - 
   * - `top-02 <top-02-fenced-placement.rst>`_
     - top
     - placement
     - +2.0
     - 0
     - +12.3 (SS)
     - 
     - 
     - 27,552 (synthesis), 30,866 (placed)
     - 
   * - `slice-05 <slice-05-current.rst>`_
     - slice, depth 32
     - placement
     - +1.8
     - 0
     - +26.7 (SS)
     - 
     - 
     - 30,596 (placed)
     - 
   * - `top-03 <top-03-current.rst>`_
     - top
     - placement
     - +2.1
     - 0
     - +13.5 (SS)
     - 
     - 
     - 30,818 (placed)
     - 
   * - `slice-06 <slice-06-wide-slice-route.rst>`_
     - slice, 142 um wide
     - detailed route
     - -53.7 (extracted)
     - -5.14
     - -11.7 (SS), -3.3 (FF)
     - 0
     - 0
     - 36,094
     - 6,758
   * - `slice-07 <slice-07-routed-slice.rst>`_
     - slice, 142 um wide
     - finish (ECO, fill)
     - -53.0
     - -1.09
     - +2.5 (SS), +0.2 (FF)
     - 0
     - 0
     - 36,064
     - 6,757
   * - `top-04 <top-04-clock-tree-and-route.rst>`_
     - top, 142 um wide
     - global route (stopped)
     - +10.9 after the tree, -136.9 at global route
     - 
     - +25.8 (SS), +8.9 (FF) after the tree
     - 2,115
     - 
     - 34,462 (after the tree)
     - 
   * - `slice-08 <slice-08-edge-band-and-fanout.rst>`_
     - slice, 142 um wide
     - finish (ECO, fill)
     - +10.6
     - 0
     - +0.7 (SS), +2.6 (FF)
     - 0
     - 0
     - 36,967
     - 
   * - `slice-09 <slice-09-clean-rebuild.rst>`_
     - slice, 142 um wide
     - finish, GDS, whole sign-off
     - +35.9
     - 0
     - +20.0 (SS), +3.3 (FF)
     - 0
     - 0
     - 38,639
     - 7,010.6
   * - `top-05 <top-05-final-views-route.rst>`_
     - top, final views of slice-09
     - detailed route (cut off)
     - +5.0 after the tree, -10.8 at global route
     - 
     - -61.6 (SS), -35.4 (FF) after the tree
     - 10
     - 430 after 8 iterations
     - 41,191 (after the tree)
     - 
   * - `slice-10 <slice-10-names-slew-and-placement-eco.rst>`_
     - slice, 142 um wide
     - finish, GDS, two whole sign-offs
     - -24.0 (-26.7 in sign-off)
     - -0.024
     - +20.2 (SS), +2.7 (FF)
     - 0
     - 0
     - 40,343
     - 7,214.7
   * - `top-06 <top-06-tree-stage-views.rst>`_
     - top, tree-stage views of slice-10
     - finish, GDS, whole sign-off
     - -75.1 (-111.7 in sign-off)
     - -0.140
     - +15.3 (SS), +13.5 (FF)
     - 3
     - 0
     - 41,239
     - 6,391.0
   * - `top-07 <top-07-final-views-eol-keepout.rst>`_
     - top, final views of slice-10
     - detailed route (458 violations)
     - +0.1 after the tree, -52.0 at global route
     - -0.245 at global route
     - +32.9 (SS), +25.0 (FF) after the tree
     - 7
     - 458
     - 41,450 (after the tree)
     - 
   * - `slice-11 <slice-11-second-eco-round.rst>`_
     - slice, depth 32
     - GDS, views, sign-off slice_12: SIGNOFF PASS
     - +42.3
     - 0
     - +20.3 (SS), +2.8 (FF)
     - 
     - 0
     - 40,350
     - 7,215.8
   * - `top-08 <top-08-edge-band-and-clock-eco.rst>`_
     - top, trial views of slice-10 with the new edge band
     - GDS (trial)
     - -10.5
     - -0.017
     - +23.1 (SS), -4.8 (FF)
     - 15
     - 0
     - 42,792
     - 
   * - `top-09 <top-09-final-views.rst>`_
     - top, final views of slice-11
     - GDS, sign-off top_09: SIGNOFF OPEN (21 pass)
     - +3.1 (flow), +9.3 (sign-off)
     - 0
     - +10.7 (SS), -0.7 (FF); -9.1 in shift at SS (sign-off)
     - 
     - 0
     - 42,792
     - 
   * - `top-10 <top-10-clock-tree-trial.rst>`_
     - top, tree of equal branches on the placed top of top-09 (trial)
     - tree and global route
     - +2.0 after the tree, -9.6 at global route
     - -0.042 at global route
     - +29.4 (SS), +25.0 (FF) after the tree; -19.1 (FF) at global route
     - 15
     - 
     - 42,321 (after the tree)
     - 
   * - `top-11 <top-11-power-grid-trial.rst>`_
     - top, power grid and bumps in the routed database of top-09 (trial)
     - floorplan and placement, sign-off ir check (so_3)
     - +1.5 at placement
     - 
     - 
     - 15 (on top-09's tree database)
     - 
     - 
     - 
   * - `slice-12 <slice-12-outline-and-post-freeze-rtl.rst>`_
     - slice, 142.02 x 125.28 um
     - finish and views; sign-off slice_13 FAIL on static IR alone
     - +48.0 (-30.5 at global route)
     - 0
     - +16.9 (SS), +3.8 (FF)
     - 
     - 0
     - 40,364
     - 
   * - `top-12 <top-12-equal-branch-tree-and-new-grid.rst>`_
     - top, 142.02 x 1,183.2 um, on the slice's views before its ECO
     - finish; sign-off top_12
     - +6.7 (-77.1 at global route)
     - 0
     - +22.4 (SS), +8.6 (FF)
     - 24
     - 0
     - 42,620
     - 
   * - `flat timing <flat-timing-hold-disagreement.rst>`_
     - both levels, top-09 with slice-11
     - flat timing with the top's reference register
     - +9.3 (func)
     - 
     - +5.7 (SS), -0.7 (FF) in func; +5.7 (FF) in shift, shift at SS not timed
     - 
     - 
     - 
     - 
   * - `slice-13 <slice-13-rail-clearance.rst>`_
     - slice, 142.02 x 125.28 um, SRAMs clear of the rails
     - finish; release run
     - +48.8 (-47.9 at global route)
     - 0
     - +5.6 (SS), +1.2 (FF)
     - 
     - 0
     - 40,273
     - 7,222.6
   * - `top-13 <top-13-final-slice-views.rst>`_
     - top, 142.02 x 1,183.2 um, on slice-13's final views
     - finish; release run
     - +18.1 (-3.0 at global route)
     - 0
     - +29.4 (SS), +20.3 (FF)
     - 17
     - 0
     - 42,944
     - 6,600.9
   * - `throughput trials <throughput-write-deferral-trials.rst>`_
     - bench, three changes of the TX buffer and arbiter
     - simulation only
     - 
     - 
     - 
     - 
     - 
     - 
     - 
