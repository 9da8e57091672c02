top-09: the top on the slice's final views, with the clock balanced on routed wires
==================================================================================

The top was built from an empty build folder with ``make top-gds
build/comoe_d2d/6_final.png SLICE_VIEWS=<copy of the views of slice-11>
THREADS=6 ROUTE_THREADS=8`` on the flow of commit 8280b5e, and from its route
on with the clock ECO stage of commit 0ee4e05. The copy of the views was
compared byte for byte with the slice's views after its last ECO run: LEF and
all three Liberty files are the same. The flow is that of top-08; the same
placement, tree and route figures came out.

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
     - +15.9 / +5.0
   * - 5_route, extracted
     -
     - -130.6
     - -0.855
     - +23.1 / -4.7
   * - 5_1_clock, trunk to SLVT and early chains slowed
     - 42,792
     - -17.2
     - -0.190
     - +32.4 / -0.7
   * - 5_2_eco, 5_3_eco and 6_final
     - 42,792
     - +3.1
     - 0
     - +10.7 / -0.7

Detailed routing ended with no violation after four iterations, in 33.3
minutes on 8 threads. The route stage's log was overwritten when make was
started again to run the new clock stage (the stage itself was stopped at
once); its figures above were read off the log before that.

The clock stage gave the same result as its trial on top-08::

    clock ECO: 9 trunk buffers to SLVT
    clock groups at SS: registers from 823.4 to 934.6 ps, spread 111.2 ps, group means within 98.6 ps
    clock groups at FF: registers from 513.4 to 615.1 ps, spread 101.7 ps, group means within 87.0 ps

Sign-off
--------

A whole run (top_09) on this database passed 14 checks. It showed which
pending rows had nothing left to cover (structure, crossings, macros, power,
clocks, electrical, levels), and that the grid's feed points, written from an
older grid, put one VSS point off its straps. Those rows were removed, the
feed points were written again from this database, and the run was repeated
with ``--record``. It ended::

    SIGNOFF OPEN comoe_d2d (not signed off): 21 passed; open: gatesim, equiv, rtl, ir, drc, lvs, slack, goals; not applicable: frozen, antenna, rebuilt, faults, record

The slice's own run was linked into ``build/signoff/comoe_slice``, where the
levels check finds it; the first run had it elsewhere and failed levels.

.. list-table:: Against the first whole run of the top (top_06 on top-06)
   :header-rows: 1

   * - Check
     - top_06
     - top_09
   * - slack
     - setup -111.7 ps (link_active), output -37.6 ps, removal -60.9 ps in shift
     - setup and removal met; hold -0.7 ps at FF on one scan path, -9.1 ps at SS in shift on rst_n to u_inner.rst
   * - clocks
     - port skew 96.7 ps at SS against 58.8 ps
     - pass
   * - electrical
     - 1,120 pins over 0.32 ns
     - pass
   * - drc
     - M6.W.2 282, V6.S.1-2-3 18,992, slice cell differs
     - every rule passes, slice cell differs from its LEF
   * - equiv
     - 71 registers differ, slices' scan inputs differ
     - registers match, slices' scan inputs differ
   * - power, IR
     - not measured
     - power 344.6 mW; IR VDD 2.35%, VSS 4.20%, VDDQ 14.4% against 2%
   * - structure, crossings, macros, levels
     - fail
     - pass

Flat timing of this top with the slices of slice-11 (``make flat-timing``),
with every loaded driver annotated: setup +11.5 ps at SS (+45.2 ps across the
slices' edges); hold -13.7 ps at SS and -0.7 ps at FF in func, -15.3 ps at SS
and +5.7 ps at FF in shift.

The open items are in ``signoff/pending`` with their causes.

Project checks on this top and the slice of slice-11: ``make scan-sim`` with
both routed databases passes (8 chains of the slice, 1,189 to 1,190 flops, and
8 of the top through every slice, 10,444 to 10,454 flops), ``make xsim``
passes, and ``make targets`` passes 12 and fails 6: the cell count (365,592),
the slice's utilization (53.8%), the balance of the slices and ends (94.5 ps at
SS, 83.4 ps at FF) and the IR sums of VSS (4.59%) and VDDQ (14.36%).
