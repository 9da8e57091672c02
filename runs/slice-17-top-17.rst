slice-17 and top-17: a clean rebuild with the flow's constraints fixed
======================================================================

A clean ``make signoff`` of commit 38b1d0b, from a new checkout on an empty
build folder, had stopped at the top's global route: the flow's SDC timed
``rst_n`` through the reset synchronizer's bypass at the functional period
(-104.3 ps), a path that only mode shift selects, and the top's result also
depended on the thread count, which the Makefile left at 4 while the records
set 8 or 10. Commit 3076015 gives those paths the shift mode's 6 ns in the flow
SDC (the synchronizer keeps its 588 ps release bound), pins ``THREADS`` to 8 in
the Makefile for every stage, and sets the timing ECOs' hold targets for 2 ps
of hold at FF at sign-off (slice delay cells below 6 ps, top swaps below 9 ps,
derived in the flow guide, Timing ECO). This record is the rebuild of that
commit.

Runs
----

``make signoff SIGNOFF_ARGS=--record`` on a new clone of commit 3076015 in
``/work/rel12``, with ``build`` linked to an empty folder, from 23:24 UTC. The
slice was built to its views by 01:55 and handed off. The top stopped at its
global route at 02:27::

    Total wire overflow:   35
    Bottleneck:            (6, 168, 18)
    ERROR: global route overflows  (total wire overflow 35, over the block's limit of 30)

``make top-overflow`` on the congested database (``GCELL_DB``) placed 21 of
the units on M7 in the inner end, all on one net,
``clknet_2_0__leaf_u_inner.u_mesh_ingress.g_entry[5].u_clock_gate.gated_clk``,
which CUGR ran along a column under an M7 strap with no M7 capacity (x 74.67
to 75.24 um, y 10.8 to 22.2 um). Clock nets may only use M6 and M7, and the top
reserved a tenth of M7. A global route of the same tree database with M7 whole
gave 18 units (bottleneck M4 at the PHY end); the same route repeated as built
gave 35 again. Commit 63883d3 (branch ``rebuild-17``, on 3076015, and
cherry-picked to main) sets the top's M7 adjustment to 0.0. ``make handoff``
then went on in the same folder from 02:42: every stamp up to the top's
``4_cts`` was unchanged, and the top reran from its route stage.

Slice-17
--------

Every slice stage up to ``4_cts`` repeated slice-14 byte for byte (the same
checksums of ``1_synth.v`` and the databases), and the route stage matched it
through global route, its two repair rounds and pin access. Detailed routing
diverged in its first iteration (flow guide, Rebuilds). The timing ECO with the
new hold target then gave:

.. list-table:: The slice's figures (ps; hold at SS / FF)
   :header-rows: 1

   * - Stage
     - slice-16 (ECO rounds of slice-15)
     - slice-17
   * - route stage, extracted
     - +52.1; +2.5 / -2.7 (slice-14's route)
     - +52.1; +3.1 / -3.1
   * - first ECO round
     - 15 delay cells
     - 107 cells to RVT, 19 drivers upsized, 19 delay cells
   * - second ECO round
     - 6 delay cells
     - 19 cells to RVT, 1 delay cell
   * - finish (flow)
     - +46.2; +10.3 / +4.1
     - +44.2; +12.1 / +5.9
   * - sign-off
     - +46.2; hold +4.1
     - +51.1; hold +5.3 (func and shift, FF)
   * - cells, cell area
     - 40,291; 7,223.9 um2
     - 40,290; 7,223.9 um2

``signoff run signoff/comoe_slice.toml -j 6 --record`` from 02:33 to 03:02:
SIGNOFF PASS comoe_slice, 28 passed (not applicable: frozen, antenna, rebuilt,
levels, faults, record), IR 0.41%, 28.46 mW. The hold target left +5.3 ps at
FF where slice-16 had +4.1.

Top-17
------

.. list-table:: The top's figures (ps; hold at SS / FF)
   :header-rows: 1

   * - Stage
     - top-16
     - top-17
   * - global route: overflow; setup
     - 16; -16.0
     - 35 with M7 at 90% (stopped), 18 with M7 whole; -21.8
   * - route stage, extracted
     - -145.3 (the reset bypass of mode shift at the functional period)
     - -129.9 (the path was not read before the ECO fixed it)
   * - timing ECO
     - 50 cells to SLVT; +0.5; +23.4 / +6.9
     - 38 cells to SLVT, 3 to RVT for hold; +2.8; +22.8 / +9.6
   * - clock group means, route stage
     - within 26.8 (SS) and 25.5 (FF)
     - within 42.1 (SS) and 33.5 (FF), the PHY end 21 ps early and the
       inner end 21 ps late at SS
   * - sign-off: setup; hold at FF
     - +7.6; +1.4
     - +10.7; +0.2 (``mesh_in_flit[16]`` into ``entry_flit[1808]``)
   * - cells; cell area
     - 37,585; 6,067.2 um2
     - 37,591; 6,073.3 um2

``signoff run signoff/comoe_d2d.toml -j 10 --record`` from 03:36 to 04:12:
SIGNOFF OPEN comoe_d2d (not signed off), 28 passed, open: goals
(``bench_tx_flits_per_cycle`` 0.9905 against at least 1), not applicable:
frozen, antenna, rebuilt, faults, record. lvs: 0 shorts, 0 of 46,060 nets
open; IR 1.28%; 343.3 mW with the slices. ``make scan-sim`` and ``make xsim``
passed (8 chains of each level shifted and compared; no control output
unknown from cycle 3).

Flat timing (``make flat-timing``): func SS setup +10.7 ps (+101.0 ps across
slice edges) and hold +22.8 ps, func FF hold +0.2 ps, shift SS hold +22.8 ps
and shift FF hold +0.2 ps, all four sessions met with every loaded driver
annotated.

``make targets``: 15 passed, 3 failed. The cell count (359,911, 2.07 times
the plan, pending) and the clock balance at SS (40.2 ps) and FF (36.5 ps)
against 30 ps failed. The slice's utilization is 52.0%, the channels 5.94 um,
the aspect ratio 8.33:1, SLVT 2.6%, and static IR 1.51% on VDD, 1.67% on VSS
and 0.39% on VDDQ.

Two of this rebuild's aims were missed:

- The hold margin. The top's swap target of 9 ps left +9.6 ps in the flow and
  +0.2 ps at sign-off and in flat timing, against the 2 ps that the flow guide
  states. The gap between the flow's and sign-off's reading of the worst port
  path was 9.4 ps here against the 5.5 ps of top-16, from which the target
  was derived, so the reference register for the ports' mean arrival moves
  between builds by more than the target allows. The slice kept its margin
  (+5.3 ps).
- The clock balance. Giving M7 all its tracks removed the overflow stop, but
  the routed tree's group means spread to 42.1 ps at SS against the
  specification's 30 ps, as the earlier trial with the clock on M5 to M7 had
  (34.0 ps). ``make targets`` reports the row.

Neither was repaired in this rebuild, since a second route of the top did not
fit the time left. Both stay open for the next build, which will also carry
the transmit-path change of the main line.

Lines that give VDDQ its own net
--------------------------------

Sign-off's lvs on ASAP7 traces the GDS's metal and vias to every pin in
memory and writes no extracted netlist. Its database side, which the trace is
held to, is on disk in the top's sign-off folder of this run, and gives VDDQ a
net of its own from the top-level pin to the PHY's supply pin::

    routing/shapes.tsv:78717   net   VDDQ  1
    routing/shapes.tsv:78718   port  VDDQ  M9 29180 1141320 30780 1183220 M9 34580 1141320 ...
    routing/shapes.tsv:102484  pin   comoe_phy  VDDQ  1  M8 0 3100 10800 4700 ...
    routing/shapes.tsv:102486  inst  u_phy  comoe_phy  1  R0  25920 1138220 ... VDDQ VDDQ VSS VSS ...
    layout/final.def:417603    - VDDQ + NET VDDQ + SPECIAL + DIRECTION INOUT + USE POWER
    layout/final.def:442703    - VDDQ ( PIN VDDQ ) ( * VDDQ ) + USE POWER
    layout/final.pg.v:160198   .VDDQ(VDDQ),

``u_phy`` is the only instance with a VDDQ pin, and the lvs items find no
short and no open over the 46,060 nets, VDDQ among them.

Not run
-------

``make signoff`` was not run as one command to its end: its first run stopped
at the top's global route, and the rest was run by hand in the same folder as
its recipe runs it (``make handoff``, each level's ``signoff run``,
``make scan-sim xsim flat-timing targets``). ``signoff run --release`` was not
run, since the top is not signed off. The design of the main line, with the
transmit-path change, has not been built.
