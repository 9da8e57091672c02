slice-10: register names, clock-gate sizing, tighter slew and a placement ECO
===========================================================================

The slice was built from an empty build folder with ``make slice-gds
slice-views THREADS=8 ROUTE_THREADS=8`` on the flow of commit 10b040d, then
its route stage again after commit ca23eb6, and its ECO, finish and views
twice more on commits ceaf4c0 and cbb8a8e (in a second build folder, so that
the sign-off run of the first result could go on). Against slice-09 it adds:

- synthesis maps unpacked arrays to flops before Yosys's memory passes
  (``memory_collect``, ``memory_map``), so that no memory is widened and every
  flop keeps its register's name (commit e0fe72a);
- the tree stage sizes clock gates (ICGx1 to ICGx4) with the tree buffers,
  towards 30 ps on its placement estimate (commit 10b040d);
- wires are capped at 50 um and the flow's SDC repairs to 0.26 ns of slew
  (commit 10b040d);
- detailed routing starts from -30 ps at global route (commit ca23eb6);
- the ECO puts a delay cell at hold endpoints left below zero and gives the
  drivers of pins over 0.26 ns a stronger twin, with the other cells locked
  and the touched nets routed again (commits d5ed279 to cbb8a8e).

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup WNS (ps)
     - TNS (ns)
     - Hold WNS SS / FF (ps)
   * - 1_synth
     - 25,651
     -
     -
     -
   * - 3_place
     - 32,175
     - +4.9
     - 0
     - +25.7 (SS only)
   * - 4_cts
     - 37,446
     - +3.2
     - 0
     - +10.8 / +8.8
   * - 5_route, global route
     -
     - -55.5
     - -0.642
     - +9.2 / -3.8
   * - 5_route, repaired
     -
     - -504.4
     - -1.024
     - +5.9 / -14.6
   * - 5_route, repaired again
     -
     - -25.1
     - -0.025
     - +5.9 / -14.6
   * - 5_route, extracted
     -
     - -21.1
     - -0.021
     - +15.5 / -6.6
   * - 6_final, threshold-voltage ECO only
     - 40,342
     - +34.4
     - 0
     - +19.6 / -2.1
   * - 6_final, with the placement ECO
     - 40,343
     - -24.0
     - -0.024
     - +20.2 / +2.7

The tree stage upsized 129, 22 and 2 tree buffers and clock gates in its three
rounds. Repair at global route inserted 2,664 buffers in 2,087 nets for slew
and wire length; its legalization moved cells up to 25.6 um and the
incremental route needed 12 extra iterations each time, and one path fell to
-504.4 ps until the second repair. The first route run stopped at the floor of
-20 ps::

    ERROR: setup WNS -25.1 ps at global route is below -20.0 ps, so detailed routing is not started

With the floor at -30 ps the same figures recurred and detailed routing ended
with no violation (route stage 53.4 minutes).

The placement ECO found one hold endpoint below zero
(``u_hazard_queue.entry_fields[1384]`` at -2.1 ps at FF) and 27 drivers of pins
over 0.26 ns on the extracted wires. A first try with ``repair_design`` read no
extracted wires (``EST-0027 no estimated parasitics. Using wire load models``)
and resized 5 cells, so the ECO now swaps each such driver for its strongest
twin up to x4 (x16 for a buffer): 24 were upsized, and 3 have no stronger
twin (AO21x2, a HB4 hold cell and a BUFx16f wire buffer, at 412, 361 and
393 ps). Detailed routing of the 64 touched nets ended with no violation.
The rerouted nets cost one output path its margin: ``rxb_out_flit[213]``
went from above +34 ps to -24.0 ps.

Sign-off
--------

``signoff run signoff/comoe_slice.toml -j 4 --record`` on the database with
the threshold-voltage ECO only (run slice_10, 30 minutes)::

    SIGNOFF FAIL comoe_slice (not signed off): 23 passed; failed: rtl, slack, clocks; open: electrical

- rtl and clocks failed only because their pending rows were still listed:
  both checks pass, so the register names now pair and the clock slew at TT
  is within 60 ps. The rows are removed.
- slack: hold -2.087 ps at FF, ``egress_flit[160]`` to
  ``u_hazard_queue.entry_fields[1384]``, the only endpoint of 19,923 to miss.
- electrical: 43 pins over 0.32 ns at SS, worst 0.7215 ns on
  ``u_lookup.l1_flit[82]`` (AND3x1 driver); 17 at TT, 6 at FF.

The same command on the database with the placement ECO (run slice_11, 31
minutes)::

    SIGNOFF FAIL comoe_slice (not signed off): 25 passed; failed: slack; open: electrical

- slack: output setup -26.681 ps at SS on ``rxb_out_flit[213]``, the only
  endpoint of 1,077 outputs to miss; hold is met at every corner.
- electrical: 24 pins over 0.32 ns at SS (worst 0.5266 ns on ``hold7251/A``
  and 0.5246 ns on the scan input of ``rxb_out_flit[218]``), 17 at TT, 16 at
  FF. Most are on the scan and hold-buffer nets of the ``rxb_out_flit``
  registers near the south edge.

Every other check passed in slice_11, among them equivalence, rtl, bench,
coverage, mutants, gatesim, crossings, routing, DRC, LVS, IR and power
(28.6 mW in slice_10). The slice's views for the top and its GDS are those of
slice_11.

Open after this run
-------------------

- one output path at -26.7 ps: the threshold-voltage rounds of the ECO run
  before the placement ECO, so they do not see what the reroute costs;
- 24 slew pins at SS: the scan and hold nets of the south-edge output
  registers, and three drivers without a stronger twin, which need a
  repeater rather than a larger driver;
- the tighter slew repair at global route added 1,700 cells against slice-09
  and more legalization, and did not lower the pins over the limit (16 in
  slice-09).
