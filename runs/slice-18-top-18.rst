slice-18 and top-18: the first layout of the transmit-path and receive-path changes
===================================================================================

This build carries, for the first time in a layout, the transmit path's two
TX-buffer holding registers and hold-back (commits 8c74707, b5137ea) and the
mends of commits 4aef48f and 3f70ba0: the mesh ingress credit in cycle 2, the
mesh port quiet from the first edge of a reset, the AHB slave and the PHY
register port across a block reset, the PHY inputs held in shift, and the
receive path that lets no far-die data message leave before its tail. Neither
level is signed off. The slice misses clock slew and one data slew, the top was
laid out on the slice's tree-stage views, and the gate-level runs of both levels
show two misses of the RTL.

Runs
----

The build started from an empty folder under ``/var/cache`` on commit 7fd54ab's
slice RTL (unchanged since), with ``make slice-views`` at 12:06 UTC.

- Slice, first attempt (build folder ``build``): global route needed 22 of its
  50 extra iterations with the reserve of M2 0.5, M3 0.3 and M4 0.3, and after
  repair (396 setup endpoints, 146 buffers, 444 resized cells) the incremental
  global route ran for more than 100 minutes on one thread inside FastRoute's
  maze stage (``updateDirtyRoutes`` in ``endIncremental``, read with gdb). It
  was stopped.
- Slice-18 (folder ``build_B``, from the same ``4_cts`` database): reserve of
  M2 0.4, M3 0.2 and M4 0.25, commit bc45c84 and, as built, 5416e48. Global
  route needed 10 extra iterations and ended without overflow, the detailed
  router without a violation after six iterations. Views and GDS at 16:33.
- Top-18 (folder ``build_T``, commit 63ad641, whose top RTL and flow equal
  5416e48's): started at 14:31 on the slice's tree-stage views
  (``make top-route SLICE_VIEWS=build/comoe_slice/views_4_cts``), with the
  route stage at 6 threads and every later stage at 8. Final database at 16:30.
  The merged GDS was written with ``make -o build/comoe_slice/6_final.gds`` so
  that make did not rebuild the slice from its own tree stage.

Sign-off ran in ``/work/main`` with both build folders copied into ``build``,
the slice's on commit 5416e48 and the top's on 175cac7 (same RTL, flow and
bench): ``signoff run signoff/comoe_slice.toml -j 8 --record``
and ``signoff run signoff/comoe_d2d.toml -j 8 --record``, side by side.

Slice-18
--------

.. list-table:: The slice's figures (ps; hold at SS / FF)
   :header-rows: 1

   * - Stage
     - slice-17
     - slice-18
   * - global route, before repair
     - not recorded here
     - -45.4; +18.8 / -5.7
   * - route stage, extracted
     - +52.1; +3.1 / -3.1
     - +38.4; +17.3 / -9.2
   * - first ECO round
     - 107 cells to RVT, 19 drivers upsized, 19 delay cells
     - 37 cells to RVT, 3 drivers upsized, 7 delay cells
   * - second ECO round
     - not recorded here
     - 3 cells to RVT, 1 driver upsized, 1 delay cell
   * - finish
     - +44.2; +12.1 / +5.9
     - +41.2; +18.9 / +6.9
   * - cells
     - 40,290
     - 41,848

Sign-off of slice-18 failed on three checks::

    FAIL  electrical   slew/func/SS: 1 pins over; worst eco_hold_112403/Y 0.3653 ns (at most 0.32)
    FAIL  clocks       slew/func/TT: 66.21 ps (at most 60), u_hazard_queue.entry_fields[2932]$_DFF_P_/CLK; 11 of 10030 pins over
    FAIL  gatesim      synth and final, test=data_stream,phy_latency=4: fails from seed2, seed3:
                       data stream below one flit per cycle at PHY latency 4: 0.9860

The same two slews fail in mode shift. The delay cell is one that the timing
ECO placed for hold, and its output wire was not checked against the slew limit
before the ECO routed it. The clock slew was not traced to a cause; it is new
with the denser slice. The data stream is a miss of the RTL (below). Slack,
LVS, DRC, bench, coverage and mutants passed.

Top-18
------

CUGR left 7 units of overflow (limit 30), and the route stage ended at +0.2 ps
of setup and +9.3 ps of hold at FF on extracted wires, against the tree-stage
views. Neither ECO round changed a cell. Sign-off of top-18, which reads the
slice's final views, passed slack, clocks, electrical, LVS, IR, power, routing
and crossings, and ended on these::

    OPEN  bench        run/test=mixed_rate,phy_latency=4 (pending: random-slice traffic)
    OPEN  coverage, mutants   not judged while that run fails (pending)
    FAIL  macros       lef/comoe_slice: 2150 differences from the LEF that the layout was made with
    FAIL  gatesim      synth and final, test=data_stream,phy_latency=4, seeds 2 and 3: 0.9860
                       synth and final, test=mixed_rate,phy_latency=4 (the listed miss)
                       final, test=ahb,ahb_reset,phy_reset: ERROR response to 1040 without its first cycle

The macros failure is the price of the early start: the layout was made with
the tree-stage LEF, whose pins and obstructions differ from the final views'.
The top must be laid out again on the final views.

Misses of the RTL
-----------------

- The data stream at PHY latency 4 reads 0.9860 flit per cycle at seeds 2 and
  3 in the gate-level runs of both netlists (the bench's own run, seed 1, reads
  0.9950). The transmit-path change read 0.9900 to 0.9940 at seeds 1 to 8 before
  this build's mends, and a trace on commit 4aef48f read 0.9850 at seed 6 with
  mostly ``write_held`` idle words. Which mend moved seeds 2 and 3 was not
  traced.
- In the routed top's gate-level run of ``ahb``, ``scan_en`` rises for two
  cycles while a PHY-window read waits, with a reset of the block from the same
  cycle. The shift loads the AHB slave's address, size, state and pending
  registers with chain data, and since the mend of commit 4aef48f keeps a
  started transfer and its state through a reset, the reset no longer clears
  them, so the slave gave an ERROR response without its first cycle. The RTL
  run cannot show it, since it has no chains. The PHY register request, which
  the same mend keeps through a reset, is exposed the same way after a shift.
  A mend must tell a reset after a shift (or at power-up) from a reset in
  mid-traffic; none was made in this build.

Checks after sign-off
---------------------

``make flat-timing scan-sim xsim targets handoff`` ran after sign-off with
``SLICE_VIEWS`` at the tree-stage views, so that make kept the top as built (it
re-ran the top's finish stage once from unchanged inputs, and the DEF and
netlist came out byte for byte equal).

- Flat timing: func SS setup +0.2 ps (+25.5 ps across slice edges) and hold
  +13.9 ps, func FF hold +0.6 ps, shift SS hold +13.9 ps and shift FF hold
  +0.6 ps, all four met with every loaded driver annotated.
- Targets: 15 passed, 3 failed: cells 374,278 (2.15 times the plan), slice
  utilization 54.1% (7,523 of 13,901 um2) against 52%, clock balance 32.6 ps at
  SS (752.5 to 785.0 ps; 25.3 ps at FF) against 30 ps. Static IR VDD 1.69%,
  VSS 1.59%, VDDQ 0.39%.
- Hand-off: mesh budget +62.2 ps setup and +86.6 ps hold, AHB +60.4 and
  +105.0 ps, 35 files.
- ``make scan-sim``: 8 chains of each level shifted and compared, and all 303
  bits of the PHY inputs low in all 11,097 shift cycles of the top.
- ``make xsim`` first failed to compile: the PHY model reads three bench
  variables added in this round, which the four-state bench's own package
  lacked. With them added (commit after ae1b543) it passed: no control output
  unknown from cycle 3.
- No release was cut.
