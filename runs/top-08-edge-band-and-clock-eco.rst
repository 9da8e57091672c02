top-08: the top on the mended edge band, and the clock balance on routed wires
=============================================================================

The top was built in a second checkout of commit 53a2727 (with the extraction
stage of 3304547 and the overflow limit of a52cb77 copied in), with an empty
build folder and ``make top-gds build/comoe_d2d/6_final.png
SLICE_VIEWS=<copy> THREADS=4 ROUTE_THREADS=6``, while the slice's second ECO
round ran. The copy holds the views that the new edge band gives for the
slice of slice-10 (``flow/lib/views.tcl`` of commit 2aa9221, SS LEF and
Liberty written in one session each). The slice's final layout differs from
it only in the wires of its second ECO round, so this run is a trial: it
tells whether the top routes on the final kind of abstract and what the
routed clock looks like. Against top-07 it adds the grid's via pitch at the
channel straps, the reset release delay, the flow's slew and fanout limits,
and the re-stitch that moves only the chain's own part of the exit path.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup WNS at SS (ps)
     - TNS (ns)
     - Hold WNS SS / FF (ps)
   * - 3_place
     - 32,935
     - +1.5
     - 0
     - +11.4 (SS only)
   * - 4_cts, groups balanced again and hold repaired
     - 42,792
     - -0.9
     - -0.001
     - +34.2 / +25.0
   * - 5_route, global route
     -
     - -12.6
     - -0.055
     - +15.9 / +5.4
   * - 5_route, extracted
     -
     - -129.0
     - -0.841
     - +23.1 / -4.8
   * - 5_2_eco and 6_final (158 cells to SLVT)
     - 42,792
     - -10.5
     - -0.017
     - +23.1 / -4.8

The fanout limit of 24 found 84 nets over it at placement and added about
1,200 cells. CUGR left 15 units of overflow, the bottleneck on M4 at
(42.2, 302.7) um in the channel between slices 1 and 2, which stopped the
first try at the limit of 12; with 20 the run went on::

    route: global route  leaves a total wire overflow of 15, within the block's limit of 20

Detailed routing went 5,564, 745, 196 and 0 violations in its first four
iterations: the edge band no longer holds the pins' own wires, and no
Lef58EolKeepOut marker was left (top-07: 458 after 64 iterations).

The worst setup path after the ECO is ``u_phy_end.link_active`` into
``u_slice0`` across the strip, -10.5 ps with every cell of it in SLVT; the
worst hold at FF is the scan path from ``u_slice7/scan_out[3]`` into the PHY
end (-4.8 ps), which the ECO does not mend at the top because the top routes
with CUGR.

Clock on routed wires
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - SS (ps)
     - FF (ps)
   * - group means apart after routing
     - 162.2
     - 151.3
   * - with the trunk in SLVT and the early chains slowed (``flow/comoe_d2d/clock_eco.tcl``)
     - 98.6
     - 87.0
   * - with the early chains slowed alone
     - 110.9
     - 96.3

The routed trunk takes about 80 ps a stage at SS, and the groups rise from
the inner end (slice 1 at 773.0 ps) to the PHY end (935.1 ps). The two
balances on the routed database of this run were run as trials of
``clock_eco.tcl``; the first became stage ``5_1_clock`` (commit 0ee4e05) and
took setup before the timing ECO from -129.0 to -17.2 ps and FF hold from
-4.8 to -0.9 ps. A slowed chain gains about three times as much at SS as at
FF, so threshold voltage alone cannot bring both corners within 30 ps: the
balance needs the tree stage's estimate of the trunk to match its routed
wires, which is open.
