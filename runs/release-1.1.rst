release-1.1: make signoff from a clean checkout (slice-14, top-15)
===================================================================

``make signoff THREADS=10 RUN=release-1.1 SIGNOFF_ARGS=--record`` ran once on
a new checkout of commit 6b77a61 with an empty build folder, on a new machine,
from 01:53 to 06:11 UTC (4 hours 18 minutes); make ended with the two
project checks below failing. It built the slice (slice-14) and the top (top-15)
from their RTL, wrote the hand-off, signed off each level with ``--record``,
and ran the project's checks. The checkout lay beside the specification's lock,
so sign-off's lock check compared it.

Against the last builds (slice-13 at the release-1.0 commit, top-14 at
d58a08c), the commit changes one setting: the top's tree stage repairs hold
with a margin of 15 ps in place of 25 (``flow/comoe_d2d/setup.tcl``), after the
trial at 10 ps (``runs/top-14-trial-hold-margin.rst``). The slice's stages
have the same inputs as slice-13's.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - slice-14 cells
     - slice-14 setup at SS; hold SS / FF (ps)
     - top-15 cells
     - top-15 setup at SS; hold SS / FF (ps)
   * - 3_place
     - 32,055
     - +0.9; +26.0 (SS only)
     - 33,242
     - +3.3; +9.0 (SS only)
   * - 4_cts
     - 37,319
     - +0.2; +9.2 / +8.4
     - 37,394
     - +7.4; +29.5 / +15.0
   * - 5_route, global route
     -
     - -47.9, then +71.3 after two repair rounds; -2.0 / -6.1
     -
     - +1.0; +25.2 / +6.3
   * - 5_route, extracted
     - 40,269
     - +52.1; +2.5 / -2.7
     - 37,394
     - -71.9; +22.3 / +8.1
   * - 5_2_eco
     - 40,271 (105 cells to RVT, 2 delay cells for hold)
     - +52.1; +13.3 / +0.3
     - 37,394 (60 cells to SLVT, 5 to RVT)
     - +19.6; +22.3 / +8.1
   * - 5_3_eco and 6_final
     - 40,272
     - +47.5; +5.7 / +0.3
     - 37,394
     - +19.6; +22.3 / +8.1

Times, from the databases' dates: the slice from 01:53 to its views at 03:42
(route stage 58 minutes, the two ECO rounds 20 and 21), the top from 03:43 to
its views at 04:44 (tree stage 13 minutes, top-14: 32.5; route stage 33).
Detailed routing ended with no violation on both levels.

slice-14 has the same inputs as slice-13 and the same figures up to global
route; from detailed routing on they differ a little (extracted setup +52.1
against +51.4 ps, final hold at FF +0.3 against +1.2 ps, 40,272 cells against
40,273), so detailed routing on 8 threads does not repeat exactly here.

The top's hold margin
---------------------

.. list-table:: Cells by class (``scripts/cell_classes.py`` on the final databases)
   :header-rows: 1

   * - Class
     - slice-14
     - top-15
     - top-14 (25 ps)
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
     - 1,873
     - 1,875
   * - Hold cells
     - 2,828
     - 2,220
     - 7,894
   * - Repair buffers and repeaters
     - 9,306
     - 4,414
     - 4,442
   * - Tie cells
     - 21
     - 579
     - 579
   * - Total
     - 40,272
     - 37,394
     - 43,098

No scan hop between flops on one leaf clock net carries a hold cell (0 of
6,002; top-14: 5,122 of 6,008), and 1,021 of the 1,449 hops over two leaf nets
do. The block holds 359,570 cells (37,394 + 8 x 40,272), 2.07 times the
plan's 174,000. Hold at FF on the extracted wires is +8.1 ps (top-14: +16.5;
the trial at 10 ps: +2.0).

Global-route overflow
---------------------

Global route left 22 units of overflow (limit 30), and detailed routing ended
with none. ``make top-overflow`` (``flow/comoe_d2d/gcell_overflow.tcl``, after
the run) reads the routed database's gcell grid, where CUGR leaves capacity and
usage although it writes no marker. Rounded per gcell it finds 18 units on 18
layer gcells; the router's own bottleneck, M4 gcell (96, 14), is among them.
The grid's usage holds fractional via demand, so its sum is not the router's
total of 22. Excerpt of ``build/comoe_d2d/reports/5_route.gcell_overflow.rpt``
(nets shortened)::

    layer  ix    iy    x (um)            y (um)              cap usage region     nets
    M4     96    14    54.720 - 55.290   7.980 - 8.550        11  12   inner end  u_inner.u_mesh_ingress.dropping[6][7] cone
    M4     99    24    56.430 - 57.000   13.680 - 14.250      11  12   inner end  same cone, net3503, net3506, net3513
    M4     102   26    58.140 - 58.710   14.820 - 15.390      10  11   inner end  u_inner.u_mesh_ingress.chan_pointer[2] cone
    M5     83    313   47.310 - 47.880   178.410 - 178.980     4   5   channel 0  eg_flit[415..417], rx_flit[416..418]
    M5     100   313   57.000 - 57.570   178.410 - 178.980     4   5   channel 0  eg_flit[467..469], rx_flit[468..469]
    (M5 at the same two columns in channels 1, 5 and 6, and at x 48.5 um in slice 2)
    M7     98    1924  55.860 - 56.430   1096.680 - 1097.250   0   1   PHY end    clknet_5_5_0_clock_root_phy_end_net
    M7     203   1966  115.710 - 116.280 1120.620 - 1121.190   0   1   PHY end    clknet_5_30_0_clock_root_phy_end_net
    (six more M7 gcells on the same two clock nets)
    by layer: M4 3, M5 7, M7 8; by region: inner end 3, channels 6, slice 2 1, PHY end 8

Three causes, each read from the gcells and nets:

- M7 in the PHY end (8 units): two clock nets of the PHY end's tree, which
  route on M6 and M7 only, run along the full-height M7 supply straps at x
  54.72 to 55.26 um (VDD) and 115.81 to 116.35 um (VSS), where M7 has no free
  track (capacity 0).
- M5 at the slices' edges (7 units): gcells on the slices' north and south
  edges (six in the channels, one at slice 2's north edge), where the top's
  bus wires (``rx_flit``, ``eg_flit``) end on the slices' M5 pins; capacity
  and usage add to 9 in each of the 27 gcells read along two of those rows
  (x 45.6 to 61.0 um, channels 0 and 5). The setup's note on
  top-12 reads the same cause: CUGR counts a pin's track as blocked and the
  wire that ends on it as using another.
- M4 in the inner end (3 units): logic of the mesh ingress at x 54.7 to
  58.7 um, y 8 to 15.4 um, where usage reaches 10 to 12 of 11 tracks over a
  run of gcells.

None was removed in this run. Each cause was then tried at global route
alone, after the run: a scratch script loaded top-15's ``4_cts.odb`` as the
route stage does (``load_stage_corners``, the same routing layers and
adjustments, ``pin_access``, ``global_route -use_cugr``), wrote nothing into
the build, and was read with ``make top-overflow``'s step. With the committed
settings it gave the flow's figures again (22, bottleneck M4 (96, 14)).

.. list-table:: Global route of top-15's tree-stage database (scratch, 4 threads)
   :header-rows: 1

   * - Settings
     - Total wire overflow
     - Bottleneck
   * - committed: clock nets on M6 and M7; adjustments M4 0.1, M5 0.25
     - 22
     - M4 (96, 14), inner end
   * - clock nets on M5 to M7
     - 13
     - M4 (99, 22), inner end
   * - adjustments M4 0, M5 0.15
     - 9
     - M7 (96, 1925), PHY end
   * - clock nets on M5 to M7; adjustments M4 0.05, M5 0.15
     - 1
     - M4 (95, 13), inner end

With both changes, the grid shows 3 layer gcells over by one track, all on
M4: two in the mesh ingress cone of the inner end and one in channel 5 among
repeater nets. The clock nets on M5 would change the tree's wire delays, which
the tree stage balances on M6 and M7 (``clock_wire_layers``), so the change
must be judged at the tree stage and in the clock groups after routing, not at
global route alone. Neither change was built.

Hand-off
--------

``make handoff`` wrote both levels' views, read back each SDC of both modes of
both levels without warnings, and timed the top's views against the port
budgets: mesh 470 ps, 524 pins, setup +129.7 ps and hold +127.5 ps (35 pins
without a timing arc); AHB 640 ps, 90 pins, +80.1 and +163.7 ps (1 without an
arc).

Sign-off
--------

Both runs read the lock of the specification's limits (lock: 2 of 2 items
passed). The slice, with ``--record``::

    SIGNOFF PASS comoe_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup slack +47.5 ps and hold +0.3 ps (at FF) over 42,012 timed endpoints
(slice-13: +50.9 and +1.2 ps), static IR 0.41% on VDD and 0.38% on VSS,
28.46 mW. The top, with ``--record``::

    PASS  lvs          7 of 7 items passed, 758 s
    PASS  mutants      2 of 2 items passed, 1674 s
    PASS  drc          3 of 3 items passed, 2181 s
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  goals        3 of 4 items passed, 0 s
            fail bench_tx_flits_per_cycle: 0.9905 (at least 1) [open: the sustained workload reads 0.9905 flit per cycle out against the goal of 1.0 (bench at seed 1); the receive side reaches 1.0000; see throughput]
    SIGNOFF OPEN comoe_d2d (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

Every other check passed (equiv, rtl, electrical, slack 39 of 39, gatesim,
ir, lvs, drc and the rest). Setup slack +19.4 ps and hold +10.2 ps (at FF)
over 46,762 timed endpoints (top-14: +5.1 and +19.1 ps), 343.1 mW, and
static IR::

    drop/VDD 1.0986 % (at most 2), 7.69 mV at clkbuf_leaf_14_clock_root_phy_end_net (13.986, 1108.62)
    drop/VSS 1.1136 % (at most 2), 7.79 mV at u_inner.igb_flit[6]$_DFF_P_ (141.183, 44.55)
    drop/VDDQ 0.387 % (at most 2), 2.71 mV at u_phy (74.12, 1160.32)

(top-14: 1.09, 1.28 and 0.39%). The lvs items give 0 shorts and 0 opens over
45,870 nets and all 637 ports labelled on their pins; they name no net. The
rtl comparison proves 7,584 of 7,616 registers' next states and leaves 32 of
31,743 compare points to 20,000 random cycles, as its note says, with no
difference in 64 runs. The sustained workload reads as before (0.9905 out and
1.0000 in at seed 1; start-up 0.975 and 0.9912; at L = 8 0.988 and 1.0), as
the RTL has not changed. ``runs/signoff.csv`` holds both runs' figures.

``signoff run --release`` on the same databases, each in an output folder of
its own (``build/signoff/comoe_slice_release``, ``.../comoe_d2d_release``),
the slice's beside the top's ``--record`` run and the top's beside the project
checks, on 4 jobs each::

    SIGNOFF PASS comoe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL comoe_d2d (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults

Under the release bars nothing may stay open, so the top's one open item, the
sustained workload, fails (``goals``); every other check passed, drc after
79 minutes on 4 jobs beside the project checks and CI.

Project checks
--------------

``make signoff`` ran ``make -k scan-sim xsim targets flat-timing`` after the
two sign-off runs:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make scan-sim``
     - SCAN PASS on both levels: slice 8 chains of 1,189 to 1,190 flops, top 8
       chains of 10,444 to 10,453 flops through all slices (the top's own 932
       or 933 after slice 7), 258 held bits low in all 10,518 cycles
   * - ``make xsim``
     - XPROP PASS, no control output unknown from cycle 3 to 88
   * - ``make targets``
     - 17 passed, 1 failed: the cell count, 359,570 (37,394 + 8 x 40,272),
       2.07 times the plan; utilization 52.0%, channels 5.94 um, aspect
       8.33:1, SLVT 2.6% (slice 2.7%, top 2.1%), clock balance of the slices
       and ends 28.5 ps at SS (753.5 to 782.0 ps) and 28.0 ps at FF (490.8 to
       518.8 ps), static IR VDD 1.51%, VSS 1.50%, VDDQ 0.39%
   * - ``make flat-timing``
     - MISSED: func SS setup +19.4 ps (+82.9 ps across the slices' edges) and
       hold +17.8 ps; func FF hold -2.3 ps, TNS -13.5 ps; shift SS hold
       +22.3 ps; shift FF hold +9.9 ps; no loaded driver without parasitics

The flat hold misses at FF, from ``build/flat/6_final/func_FF.rpt``::

    -2.3  u_phy_end.rxb_flit[253]  ->  u_slice7/rxb_out_flit[253]     (top flop into slice input register)
    -2.1  u_inner.igb_flit[44]     ->  u_slice0/igb_out_flit[44]      (same kind)
    -1.2  u_inner.igb_flit[75]     ->  u_slice0/igb_out_flit[75]      (same kind)
    -1.1 to -0.9  u_sliceN/u_hazard_queue.entry_wait[15][0]  ->  u_sliceN/u_hazard_queue.g_entry[29].vc_q, N = 0 to 7 (scan hop, QN to SI)

The first kind is new with this run. On the worst path the launch leaves the
PHY end's tree at 461.0 ps, and the capture clock runs through the slice's
tree and the RX stage's clock gate to 542.3 ps, less 27.6 ps of common-path
credit, which ends at the clock node above the two. The top's sign-off, which
sees the slice through its Liberty view, reads hold at +10.2 ps at worst, so
flat timing reads this path at least 12.5 ps lower. The top's tree stage
repaired hold at 15 ps of margin against that view; with 25 ps (top-14), flat
hold was met. The second kind lies inside every slice: a scan hop from a flop
on the register tree to one behind a hazard-queue entry's clock gate, where the
slice's own sign-off leaves +0.3 ps at FF and flat timing 1.2 to 1.4 ps less.
slice-13, built from the same inputs, left +1.2 ps of hold at FF at its
sign-off, and the flat hold at FF of release 1.0 and top-14 was +1.2 ps. The fix, not run: a larger margin at the slices' input pins in
the top's tree stage, and a hold target of some 5 ps in the slice's ECO,
as the sign-off command's guide (``signoff help closing``, asap7 at 20,000 cells
and more) advises for a block timed flat; both
need a rebuild of both levels. The miss is listed in ``signoff/pending``
(``flat-timing``).
