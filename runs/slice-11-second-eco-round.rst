slice-11: a second ECO round, split wires and the abstract's edge band
======================================================================

The slice's ECO, finish and views were run again in the build folder of
slice-10, with ``make slice-gds slice-views THREADS=8 ROUTE_THREADS=8`` on
the flow of commit 8280b5e. Synthesis, floorplan, placement, the tree and the
route of slice-10 were kept. Against slice-10 it adds:

- a second timing ECO round (``5_3_eco``), which works from the first round's
  extracted wires (commits 94077ba and 3304547);
- the split of a slow driver's wire that has no stronger twin: its slow loads
  take a buffer half way between it and their centroid (commits a2521a6 to
  8280b5e);
- the abstract leaves the pins' own wires out of the edge band and takes the
  band's shapes unbloated (commit 2aa9221).

The scan re-stitch changed in commit b3cf4ee, which is an input of the tree
stage. The tree stage was run again with it and gave the same netlist as
slice-10, with three cells placed in the other orientation; the database of
slice-10's tree stage, from which its route was made, was put back, so that
the route was not repeated. Run alone on the placed database, the old and new
re-stitch give the same netlist.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup WNS at SS (ps)
     - Hold WNS SS / FF (ps)
     - Pins over 0.26 ns (flow)
   * - 5_route, extracted (slice-10)
     - 40,318
     - -21.1
     - +15.5 / -6.6
     - 27 drivers
   * - 5_2_eco, extracted
     - 40,346
     - +42.3
     - +20.2 / +2.8
     - 4 drivers
   * - 5_3_eco and 6_final, extracted
     - 40,350
     - +42.3
     - +20.3 / +2.8
     - 3 pins, the worst at 0.277 ns

The first round upsized 24 drivers and split three wires::

    ECO: _30675_ (AO21x2_ASAP7_75t_R) drives 1 pins up to 411.6 ps and has no stronger twin; a buffer at (108.1, 46.2) takes them
    ECO: hold7017 (HB4xp67_ASAP7_75t_R) drives 2 pins up to 361.0 ps and has no stronger twin; a buffer at (37.1, 100.1) takes them
    ECO: wire11145 (BUFx16f_ASAP7_75t_SL) drives 1 pins up to 393.1 ps and has no stronger twin; a buffer at (30.5, 88.2) takes them

and the second round split four more, all under 0.28 ns before it. The first
try at the split passed the loads as one list of escaped names, which lost
the bus bits (STA-0363, ``eg_flit[97]`` not found), so that wire kept
0.392 ns at SS; the next named the buffers after the stage, which Verilog does
not accept as a name's first character, and sign-off's netlist reader stopped
on it. Both were mended before the run recorded here.

Abstract
--------

The views were written from ``6_final`` one corner a session. In the edge band
1,097 shapes on the pins' own tracks were left out, and 1,558 M3 and 203 M5
shapes stayed. The top built on the copy of these views (top-08 on a view of
the same layout before the second round, top-09 on these) routed without a
violation, where top-07 had stopped at 458 Lef58EolKeepOut markers.

Sign-off
--------

The whole run ``signoff run signoff/comoe_slice.toml -j 5 --record`` (slice_12)
on this layout ended::

    SIGNOFF PASS comoe_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

A first start of it was stopped when slack and electrical passed, because
their pending rows then had nothing to cover and sign-off asked for them to be
removed; the rows were removed and the run started again.

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-10 (slice_11)
     - slice-11 (slice_12)
   * - setup slack, func, SS
     - -26.7 ps (one output)
     - +42.3 ps
   * - hold slack, func, FF
     - +2.7 ps
     - +2.8 ps
   * - pins over 0.32 ns of slew at SS
     - 24, worst 0.527 ns
     - 0, worst 0.255 ns
   * - placed cells
     - 40,343
     - 40,350
   * - power, IR drop
     - 28.6 mW, 0.39%
     - 28.5 mW, 0.39% (2.76 mV)
   * - verdict
     - FAIL (slack), electrical open
     - PASS

Its figures are in ``runs/signoff.csv``. Every figure rests on the SRAMs'
typical-only views, so it is an estimate.
