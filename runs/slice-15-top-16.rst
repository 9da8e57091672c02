slice-15, slice-16 and top-16: slice views as the strip times them
==================================================================

Release 1.1 (slice-14, top-15) left one new miss: flat timing across both
levels read -2.3 ps of hold at FF in mode ``func`` (11 endpoints), where each
level's own sign-off met hold (slice +0.3 ps, top +10.2 ps). This record finds
why the top's figure on the slice's Liberty view and the flat figure disagree,
fixes it at its cause, and rebuilds both levels from commit 2ada0d2 on the
build folder of release 1.1: the slice from its first timing ECO on (its
earlier stages had unchanged inputs), the top from synthesis, since the
slice's views are among its inputs.

Why the top and flat timing disagreed
-------------------------------------

The worst flat path runs from ``u_phy_end.rxb_flit[253]`` into
``u_slice7/rxb_out_flit[253]``. Top-15 timed with slice-14's FF view read
+14.5 ps of hold at ``u_slice7/rxb_in_flit[253]``; flat timing read -2.3 ps.
The data paths agree (the top's data arrives at the slice pin at 500.7 ps, and
flat timing adds the slice's own input buffer). The launch clock agrees to
0.1 ps. The difference is the capture clock inside the slice, 16.8 ps in all.
Each part was measured in OpenSTA on the same netlists and SPEF files:

- Clock edge at the slice's pin. The top's tap reaches ``u_slice7/clk`` at
  340.7 ps with 72.7 ps of transition at FF (59 to 73 ps over the eight
  slices; 67 to 81 ps at SS, 62 to 75 ps at TT). The view was written with an
  ideal edge at ``clk``. Timed alone with 72 ps of transition there, the
  slice's first clock buffer is 8.9 ps slower, and the view's hold arc for
  this pin rose by the same 8.9 ps (165.1 to 174.0 ps, fall).
- Derates. OpenSTA's timing-model writer sets the SDC's derating factors
  aside while it makes the model (its ``saveSdc`` step moves port delays,
  external loads and derates to a backup and restores them afterwards), so
  the view's arcs hold nominal delays: the hold arc counted the register's
  clock latency at 182.9 ps, where the slice timed alone gives it 192.0 ps at
  the 5% late derate, about 9 ps more. The top applies its derates to the
  view's delay arcs, but not to its check arcs, since the SDC derates cell and
  net delays only. Writing the model with other derates in place gave the
  same file, as the source says.
- The data's own transition into the slice makes the flat data path 1 to 3 ps
  slower than the view assumes, in the safe direction.

Input delays do not enter the model (the writer replaces them by a delay of
0 on each input in turn; a model written with every input delay at 0 was the
same), nor does the driving cell, which the views already leave out.

Fix
---

``flow/lib/views.tcl`` now, in each corner's session, (1) gives the clock pin
the transition that the top delivers (``view_clock_transition`` in
``flow/comoe_slice/views_setup.tcl``: 81, 75 and 73 ps at SS, TT and FF, the
largest of top-15's eight slices), and (2) after writing the model, launches
every data input at the ideal clock edge with no output constrained and no
clock uncertainty, reads each input's worst hold and setup slack with the
derates in place, and writes minus the hold slack and the period less the
setup slack into the Liberty file's check arcs. Six setup values, those of
``slice_index`` under ``set_max_delay``, move by more than a quarter period,
so they keep the model's value; the log lists them.

Checked on slice-14's database before the rebuild: hold arcs rose by +18.9 to
+26.7 ps at FF (median +20.9), setup arcs moved by -2.0 to +5.9 ps (median
+2.5) against the old view. Top-15 timed on the new FF view read -5.1, -4.1
and -3.0 ps at the three top-to-slice paths that flat timing reads at -2.3,
-2.1 and -1.2 ps, so the view is now 2 to 3 ps on the safe side of flat
timing there, where it was 16.8 ps on the unsafe side.

For the scan hop inside each slice that flat timing read 1.2 to 1.4 ps below
the slice's own figure, the slice's timing ECO now gives every hold endpoint
under 5 ps a delay cell where its setup slack allows
(``eco_hold_cell_target`` in ``flow/comoe_slice/eco_setup.tcl``).

Both settings files are read only by their stage, so that a change to them
reroutes nothing before it.

Global-route overflow
---------------------

Top-15's residual of 22 units sits on M7 in the PHY end (two PHY-end clock
nets along full-height M7 supply straps), on M5 at the slices' pin rows and on
M4 in the inner end. Three global routes of top-15's tree database, with the
clock groups timed at global-route parasitics
(``flow/comoe_d2d/clock_groups.tcl``):

.. list-table::
   :header-rows: 1

   * - Settings
     - Overflow
     - Group means at SS, ps apart
     - Group means at FF, ps apart
   * - as committed (clock nets on M6-M7; M4 0.1, M5 0.25)
     - 22
     - 29.8
     - 16.6
   * - M4 0.05, M5 0.15
     - 23
     - 30.0
     - 14.6
   * - M4 0.05, M5 0.15, clock nets on M5-M7
     - 1
     - 34.0
     - 12.6

Only moving the clock nets removes the overflow, and it widens the SS group
means past the 30 ps target (the inner end's gated group rises by 10 ps), as
the route stage's setting foretold (clock branches off M6 and M7 drew the
group means apart on top-09's floorplan). The overflow stays, under the
route stage's limit, and detailed routing took it again.

Results
-------

slice-15 was built with ``make slice-views slice-gds THREADS=8
ROUTE_THREADS=8`` from 08:17 to 09:10 UTC: stages up to detailed routing had
unchanged inputs and were kept from slice-14; the first ECO round gave 15
delay cells for hold (slice-14: 2), the second 6; detailed routing of both
rounds ended with no violation. Flow at 6_final: setup +46.2 ps at SS, hold
+10.3 ps at SS and +4.1 ps at FF, 40,291 cells (slice-14: +47.5, +5.7, +0.3,
40,272). The new views logged 4,260 check values replaced (mean change +20.0 ps
at SS, +14.8 at TT, +11.8 at FF) and the six ``slice_index`` setup values kept.

``signoff run signoff/comoe_slice.toml -j 6 --out build/signoff/comoe_slice
--record`` on slice-15 (commit 2ada0d2, with documentation edits only in the
working tree): SIGNOFF PASS, 28 passed; setup +46.2 ps, hold +4.1 ps (FF, both
modes), IR drop 0.41%, 28.46 mW, 40,291 placed cells, utilisation 62.6%.
The figures are in ``runs/signoff.csv``.

top-16 (``make handoff THREADS=8 ROUTE_THREADS=8``, from 09:20 UTC) was built
from synthesis on slice-15's views:

.. list-table::
   :header-rows: 1

   * - Stage
     - top-16 cells
     - setup at SS; hold SS / FF (ps)
     - top-15
   * - 4_cts
     - 37,585
     - -2.8; +28.8 / +15.0
     - 37,394; +7.4; +29.5 / +15.0
   * - 5_route, global route
     -
     - -16.0; +27.8 / +10.8 (overflow 16, bottleneck M4 at gcell 92, 14)
     - +1.0; +25.2 / +6.3 (overflow 22)
   * - 5_route, extracted
     - 37,585
     - -145.3; +23.4 / +10.4; detailed route 0 violations
     - -71.9; +22.3 / +8.1

The first timing ECO round then stopped at once with ``STA-2204`` (a
``get_property`` on a list of two instances): ``path_insts`` in
``flow/lib/timing_eco.tcl`` took one cell for each point of a failing setup
path, and one point gave two, which top-15's paths had not. It now takes each
cell that a point gives. The fix was not run: the restart showed that the
slice's ECO stages also list that script, so it would have rebuilt the slice
from its first ECO round too, and the session's time was spent. The top
therefore ends at ``5_route`` with setup -145.3 ps before the ECO, top-16 has
no final database, views or sign-off, and flat timing was not run again. The
next build redoes the slice from its first ECO round and the top from its
first ECO round.

Whether the extracted setup of -145.3 ps (top-15: -71.9 ps) is within the
ECO's reach, and why it is twice top-15's, was not looked into.

Completion on commit 1d2174b
----------------------------

``make handoff THREADS=8 ROUTE_THREADS=8`` on commit 1d2174b, from 15:30 UTC
on the same build folder. The slice's ECO stages list the fixed script, so the
slice was rebuilt from its first ECO round on (slice-16, 15:30 to 16:28): the
rounds gave the same repair as slice-15's (105 and 18 cells to RVT, 15 and 6
delay cells), the same figures at 6_final (setup +46.2 ps, hold +10.3 ps at SS
and +4.1 ps at FF), and Liberty views and LEF byte for byte equal to
slice-15's (``cmp``). Since the views' contents were unchanged, every stage of
the top up to ``5_route`` kept its database, and top-16 went on from its
first ECO round (16:30 to 16:44):

.. list-table::
   :header-rows: 1

   * - Stage
     - top-16 cells
     - setup at SS; hold SS / FF (ps)
   * - 5_route, extracted
     - 37,585
     - -145.3; +23.4 / +10.4
   * - 5_2_eco (50 cells to SLVT)
     - 37,585
     - +0.5; +23.4 / +6.9
   * - 5_3_eco and 6_final (no change)
     - 37,585
     - +0.5; +23.4 / +6.9

The -145.3 ps of the route stage is the flow's own constraint, not a
sign-off path: the flow SDC times ``rst_n`` through the reset synchronizer's
bypass (open in the flow, where ``test_mode`` is free) to ``u_slice7/rst_n``
at the functional period, behind the hold cells that mode ``shift`` needs;
sign-off times that path in mode ``shift`` at the tester's period. It
arrived at 1,876.8 ps against 1,731.5 ps required, along a chain of seven
BUFx8 repeaters down the strip. The next endpoints were ``u_phy_end.rst``
(-103.2 ps, the same bypass), ``u_slice6/rst_n`` (-25.5 ps) and functional
paths from -16.8 ps (``u_phy_end.ntc_hq_refund_q[9]``, a scan hop). The
threshold-voltage ECO took all of them to +0.5 ps.

Clock groups at 6_final (route stage's report): registers from 739.8 to
794.1 ps at SS, group means within 26.8 ps; at FF from 480.9 to 518.5 ps,
within 25.5 ps. Port budgets on the hand-off views: mesh setup +67.5 ps and
hold +77.8 ps, AHB +58.2 and +108.1 ps (top-15: +129.7/+127.5 and
+80.1/+163.7).

Sign-off, commit 1d2174b:

- ``signoff run signoff/comoe_slice.toml -j 6 --out build/signoff/comoe_slice
  --record`` (16:31 to 16:53): SIGNOFF PASS, 28 passed; setup +46.2 ps, hold
  +4.1 ps at FF in both modes, IR 0.41%, 28.46 mW.
- ``signoff run signoff/comoe_d2d.toml -j 8 --out build/signoff/comoe_d2d
  --record``, started at 16:45 while the slice's run was still going:
  SIGNOFF FAIL, 27 passed, failed ``levels`` ("no run of its own has judged
  this GDS"), open ``goals``. The slice's run had emptied its folder at its
  start and wrote its report at 16:53. ``--only levels`` into a folder of its
  own then passed, and the top's whole run was made again after the slice's
  had ended. Run a level's sign-off only after its blocks' runs end.
- ``signoff run signoff/comoe_d2d.toml -j 12 --out build/signoff/comoe_d2d
  --record`` (17:27 to 18:00): SIGNOFF OPEN, 28 passed; open: goals
  (``bench_tx_flits_per_cycle`` 0.9905 against at least 1). Setup +7.6 ps at
  SS (``ahb_hready`` into ``u_inner.u_ahb_slave.pending``), hold +1.4 ps at FF
  (``mesh_in_valid`` into ``u_inner.u_mesh_ingress.same_stream[6][7]``), lvs
  with no short and no open over 46,087 nets, 343.1 mW with the eight slices'
  own power (115.4 mW in the first run, whose ``levels`` failed and which so
  counted no slice). Both runs wrote their figures into ``runs/signoff.csv``.

Excerpt of the top's verdict::

    PASS  levels       1 of 1 items passed, 0 s
    OPEN  goals        3 of 4 items passed, 0 s
            fail bench_tx_flits_per_cycle: 0.9905 (at least 1) [open: ...]
    SIGNOFF OPEN comoe_d2d (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

``make targets`` on the same databases and sign-off reports: 17 passed, 1
failed (the cell count, 359,913 = 37,585 + 8 x 40,291, 2.07 times about
174,000). Clock balance of the slices and ends 28.1 ps at SS (755.6 to
783.7 ps, ``u_phy_end`` earliest, ``u_slice3`` latest) and 29.0 ps at FF;
static IR VDD 1.51% (0.41 slice + 1.11 top), VSS 1.59% (0.38 + 1.20), VDDQ
0.39%; SLVT 2.6% over all levels (top 2.4%). ``make scan-sim``: every chain of
both routed levels shifts (8 chains each; the top's 10,444 to 10,453 flops
with the slices' inside); ``make xsim``: PASS.

.. list-table:: Cells by class (``scripts/cell_classes.py`` on the final databases)
   :header-rows: 1

   * - Class
     - slice-16
     - top-16
     - top-15
   * - Scan and functional flops
     - 9,519
     - 7,461
     - 7,461
   * - Functional logic
     - 15,713
     - 20,847
     - 20,847
   * - Clock tree
     - 2,885
     - 1,862
     - 1,873
   * - Hold cells
     - 2,847
     - 2,426
     - 2,220
   * - Repair buffers and repeaters
     - 9,306
     - 4,410
     - 4,414
   * - Tie cells
     - 21
     - 579
     - 579
   * - Total
     - 40,291
     - 37,585
     - 37,394

The top's 206 more hold cells than top-15 follow the views' hold arcs, about
20 ps higher at FF; 1 of 6,001 scan hops between flops on one leaf clock net
carries one (top-15: 0), 1,011 of 1,450 hops over two leaf nets do.

Flat timing (``make flat-timing``) first read -14.1 ps of setup at SS in
mode ``func`` at ``u_inner.u_ahb_slave.pending`` from ``ahb_hready``, where
the top's sign-off reads +7.6 ps on the same path. The Makefile had kept the
reference SDCs of release 1.1, which name a register of top-15
(``entry_first[8]``), because their rule did not list the top's database.
Made again from top-16 (rule fixed in ``flow/targets.mk``), mode ``func``
reads +7.6 ps of setup and +22.6 ps of hold at SS, +1.4 ps of hold at FF, as
sign-off. Both ``shift`` sessions then stopped: top-16's reference registers
(``entry_flit[2506]`` at SS, ``entry_flit[607]`` at FF) sit behind clock
gates, and the standalone OpenSTA turns a gate's clock off when its SE pin,
which ``test_mode`` drives, is held at 1. ``flow/lib/flat_timing.tcl`` now
holds the SE pins of all 2,492 clock gates of both levels at 0 in mode
``shift``, so that their clocks pass (flow guide, section Targets and flat
timing). Release 1.1's ``shift`` figures (+9.9 ps of hold at FF) left every
gated register untimed. With both changes:

.. list-table::
   :header-rows: 1

   * - Session
     - Setup (ps)
     - Hold (ps)
     - Release 1.1 (top-15 with slice-14)
   * - func SS
     - +7.6 (across slice edges +109.7)
     - +22.6
     - +19.4; +17.8
   * - func FF
     -
     - +1.4 (``mesh_in_valid`` into ``u_inner.u_mesh_ingress.same_stream[6][7]``, the top's own path, as at sign-off); across slice edges +15.2 (``u_phy_end.rxb_flit[83]`` into ``u_slice7``)
     - -2.3 (across slice edges)
   * - shift SS
     - +4,886.7
     - +22.6
     - +4,874.3; +22.3
   * - shift FF
     -
     - +1.4
     - +9.9 (gated registers untimed)

Every loaded driver had extracted parasitics in all four sessions. In
release 1.1 the worst flat hold paths through a slice's pins read -2.3 to
-1.2 ps at FF; in this run the worst of them (the report's ten through a
slice's pins) reads +15.2 ps: the views' hold arcs rose by about 20 ps, and
the top's tree stage repaired against them. The worst hold path inside a
slice reads +4.1 ps at FF, as the slice's own sign-off.
