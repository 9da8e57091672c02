top-06: the top on the slice's tree-stage views, routed clean, and its first whole sign-off run
=============================================================================================

The top was built from an empty build folder in a second work tree, on the
tree-stage views of slice-10 (``make slice-early-views``, copied out of the
slice's build folder), with ``make top-gds build/comoe_d2d/6_final.png
SLICE_VIEWS=<copy of build/comoe_slice/views_4_cts> THREADS=6 ROUTE_THREADS=6``
on the flow of commit 7fda738, and its tree stage again on commit ca23eb6.
It started while the slice was still routing.

Flow
----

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
   * - 4_cts, after repair
     - 41,239
     - +10.7
     - 0
     - +1.1 / -1.2
   * - 4_cts, groups balanced again and hold repaired
     - 41,239
     - +7.1
     - 0
     - +30.9 / +25.0
   * - 5_route, global route
     -
     - +12.2
     - 0
     - +18.0 / +9.2
   * - 5_route, extracted
     - 41,239
     - -189.9
     - -1.160
     - +15.3 / +13.5
   * - 6_final, after the threshold-voltage ECO
     - 41,239
     - -75.1
     - -0.140
     - +15.3 / +13.5

The first tree stage stopped on the placement check, since the second hold
repair that commit 7fda738 added left its buffers unlegalized::

    [WARNING DPL-0006] Site aligned check failed (155).
    [ERROR DPL-0033] detailed placement checks failed.

With ``detailed_placement`` after that repair (commit ca23eb6) the stage
passed. The first repair had ended with RSZ-0064; the second, after the groups
moved, found 175 endpoints under the 25 ps margin and mended them with 52
buffers, so the new delay-cell step found nothing left to do. The mesh-input
hold misses of top-05 (-61.6 ps) did not recur.

CUGR left 3 units of overflow, and detailed routing ended with no violation
after four iterations (6,348, 786, 182, 1, then 0; route stage 37.8 minutes).
The ECO moved 167 cells to SLVT and left 4 endpoints, the worst the control
net ``link_active`` from the PHY end into ``u_slice0`` across the strip.

The clock groups' means were within 24.9 ps at SS and 68.4 ps at FF after the
tree. A trial on this database showed why FF is off: an LVT delay buffer
keeps about 0.58 of its SS delay at FF, an SLVT one about 0.65, close to the
slices' own trees and the trunk's wires. With SLVT delay chains and the groups
balanced on the mean of both corners, the same database gave 16.1 ps at SS
and 28.1 ps at FF (commit 0d91ce9, used by top-07).

The finish stage's read of its own SPEF printed 1,001 warnings such as::

    [WARNING STA-1652] build/comoe_d2d/6_final.spef line 2384178, pin clock_trunk_6:37 not found.

The clock flow named the trunk, hub and delay nets after their buffers, so
SPEF's internal nodes of those 83 nets read as the buffers' pins and their
parasitics were lost; the extracted figures above, and the finish report's
clock groups (276.6 ps at SS), rest on that read. Commit cc87392 names the
nets apart. This database was repaired by ``scripts/rename_clashing_nets.tcl``
(103 nets renamed, names only) before its sign-off run, and its SPEF written
again; on that SPEF the top reads setup -98.6 ps (TNS -0.689 ns) at SS and
hold +21.3 ps at SS and +6.8 ps at FF. ``scripts/targets.py`` on the same
SPEF puts the slices and ends 143.8 ps apart at SS and 175.3 ps at FF (slice 0
at 775.3 ps, slice 7 at 899.9 ps and the PHY end at 907.7 ps at SS): the
trunk's routed wires are far slower than the tree stage's M4/M7 estimate.

Whole sign-off run
------------------

``signoff run signoff/comoe_d2d.toml -j 10`` on this database, with the final
views and GDS of slice-10 (run slice_11's database) as the slices (about
24 minutes)::

    SIGNOFF FAIL comoe_d2d (not signed off): 14 passed; failed: gatesim, equiv, rtl, structure,
    crossings, macros, power, ir, drc, lvs, slack, clocks, electrical, levels, goals, record

Bench, coverage, mutants, design, size, placement, grid, routing, parasitics,
corners, sdc, constrained and exceptions passed. Every miss is listed in
``signoff/pending`` under ``comoe_d2d`` with its figure; the classes are:

- structure: 16 constant outputs (``mesh_out_flit[232]`` and up, the link
  header's credit-return and reserved bits, which the mesh port does not
  carry) and 20 unread inputs (``ahb_htrans[0]``, ``mesh_in_flit[232]`` and
  up), not yet listed under ``[[allow]]``;
- crossings: the reset synchronizer's two flops from ``rst_n``, not yet
  listed as a ``[[crossing]]`` of scheme reset;
- lvs: the slice's GDS differs from the abstract that this top was built
  against, since the tree-stage LEF lacks the routed slice's edge-band shapes;
- equiv and rtl: 71 registers of the egress scheduler in the PHY end differ
  or have no partner (``history_entry``, ``choice_slice``), and the slices'
  scan inputs differ from the synthesized netlist;
- electrical: 1,120 pins over 0.32 ns at SS, worst 0.518 ns on the scan
  enables of the egress scheduler;
- slack: setup -111.7 ps at SS on ``link_active`` into ``u_slice0`` (15
  endpoints), output setup -37.6 ps on ``scan_out[2]``, and removal in mode
  shift on the reset synchronizer (-60.9 ps at SS).

- gatesim: every run fails on the synthesized top netlist from random starts,
  with an assertion of slice 7's RTL (escape pool overflow in the hazard
  queue). The same runs on a synthesis without the array mapping of commit
  e0fe72a (``--only gatesim`` with that netlist) fail in the flush unit's
  link assertion instead, so the cause is not that commit alone; what the top
  netlist drives into the slices before or at reset is the likely cause, not yet
  followed;
- power and ir: not measured, since they run the workload on the final
  netlist, which fails as above;
- clocks: port skew 96.7 ps at SS against 58.8 ps on the PHY end's receive
  registers;
- drc: besides the slice cell, M6.W.2 (282) and V6.S.1-2-3 (18,992) from
  (58.5, 1,095) um at the PHY end;
- macros: the slice's LEF obstructions on M3 and M5 differ from the final LEF;
- goals: the workload's 0.9985 and 0.992 flit per cycle against 1.

Further checks on the routed levels
-----------------------------------

- ``make scan-sim-slice SCAN_SLICE=build/comoe_slice/6_final.odb``: PASS, 8
  chains of 1,189 to 1,190 flops (31 s), on the slice of slice-10 after its
  placement ECO, once the clock gates up to x4 had models (commit 6c97e7a;
  the first try stopped with ``no model for ICGx2_ASAP7_75t_L``).
- ``make scan-sim-top SCAN_TOP=build/comoe_d2d/6_final.odb
  SCAN_SLICE=build/comoe_slice/6_final.odb``: PASS, 8 chains of 10,444 to
  10,454 flops through the top and every slice (150 s).
- ``make flat-timing`` on the renamed top netlist, its SPEF written again, and
  the slice's final netlist and SPEF for each instance: every run is MISSED,
  and every run names 6,957 drivers without parasitics, so the figures are
  incomplete and not yet diagnosed:

  - func SS: setup -143.9 ps (TNS -3.391 ns), across slice edges, hold +20.2 ps;
  - func FF: hold -25.8 ps (TNS -4.510 ns);
  - shift SS: hold -10.8 ps; shift FF: hold -39.7 ps (TNS -8.372 ns).

  The hierarchical figures of the sign-off run (setup -111.7 ps at SS, hold
  +15.1 ps at FF in mode func) are the better ones until the missing
  parasitics are found.
- ``make targets`` (with the sign-off reports of slice_11 and top_06 for IR):
  11 passed, 5 failed: cell count, the slice's utilization less its SRAMs
  (53.8% against 52%), the clock balance at SS and FF, and the IR sum, which
  has no top figure.
