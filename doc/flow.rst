Implementation flow
===================

The flow takes each level from its RTL to a database with plain Yosys and
OpenROAD commands. A small Tcl library in ``flow/lib`` holds the stage scripts,
and each block keeps its own settings, floorplan, clock and ECO files in
``flow/<block>``. The ASAP7 platform files are read at run time from
``$FLOW_HOME/platforms/asap7``, and nothing of the kit is copied into the
repository. This page covers the ordering slice ``comoe_slice``, which is
hardened once and placed eight times by the top.

Running the flow
----------------

Run every command from the repository root. ``make`` rebuilds every result from
the committed files, and each stage writes its database under
``build/<block>``.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make synth-comoe_slice``
     - synthesized netlist ``1_synth.v``, with its cell count printed
   * - ``make floorplan-comoe_slice``
     - ``2_floorplan.odb``
   * - ``make ci-slice``
     - ``3_1_global.odb`` and the floorplan check, as run in CI
   * - ``make slice``
     - ``3_place.odb``, the placed timing at the slow corner, and the floorplan
       check on the legal placement
   * - ``make slice-views``
     - the slice's LEF and one Liberty file per corner in ``build/comoe_slice/views``
   * - ``make slice-early-views``
     - the same views from the slice's tree stage, in ``build/comoe_slice/views_4_cts``,
       so that the top can start while the slice routes
       (``make top-gds SLICE_VIEWS=...``); the top's sign-off reads the final views
   * - ``make clean-slice``
     - removes the slice's databases, reports and logs

A stage is redone only when the content of one of its inputs changes. Before
each stage, ``scripts/stamp.py`` hashes the stage's scripts, settings, SDC and
the previous stage's result into a stamp file, and rewrites the stamp only when
the hash differs. Synthesis hashes only the groups of the settings file that it
reads, so a floorplan setting does not rerun it. Logs go to
``build/<block>/logs`` and reports to ``build/<block>/reports``.

Every stage runs on 8 threads. The Makefile pins ``THREADS`` with
``override``, so neither the command line nor the environment can change it,
because the placer and the router give other results at another thread count
(see Rebuilds below). Another level joins the flow through its own include
file, which sets these variables:

.. list-table::
   :header-rows: 1

   * - Variable
     - Meaning
   * - ``<block>_RTL``
     - the RTL files of the level, packages first
   * - ``<block>_BLACKBOX_LIBS``
     - Liberty files of hardened blocks, read as black boxes in synthesis
   * - ``<block>_DEPS``
     - further files that the floorplan depends on, such as a block's views
   * - ``SLICE_VIEW_SOURCE``
     - the slice database that the views are written from (``6_final`` by default)

The generic rules ``synth-<block>``, ``floorplan-<block>`` and ``place-<block>``
then build that level, with its settings in ``flow/<block>/setup.tcl``.

Stages and databases
--------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Database
     - Steps
   * - synth
     - ``flow/synth/synth.tcl``
     - ``1_synth.v``
     - ``read_slang``, generic synthesis, DFFHQNx1 flops, ABC at the clock period
   * - floorplan
     - ``flow/lib/floorplan.tcl``
     - ``2_floorplan.odb``
     - die, rows, tracks, SRAMs, taps, power grid, pins
   * - global placement
     - ``flow/lib/global_place.tcl``, then ``flow/<level>/global_place.tcl``
       where the level has one (the top)
     - ``3_1_global.odb``
     - scan flop swap, tie cells, timing-driven global placement, chain
       stitching, channel repeaters; at the top, a repeater beside each slice
       output whose nearest load lies more than 60 um away
   * - place
     - ``flow/lib/place.tcl``
     - ``3_place.odb``
     - port buffers, ``repair_design``, detailed placement, ``repair_timing -setup``
       at SS, detailed placement, timing report
   * - views
     - ``flow/lib/views.tcl``
     - ``views/comoe_slice*``
     - ``write_abstract_lef`` and ``write_timing_model``, one corner a session

   * - clock tree
     - ``flow/lib/cts.tcl``, the block's ``clock.tcl``
     - ``4_cts.odb``
     - the block's tree, chains stitched again by leaf clock net, tree buffers
       upsized for the clock slew target, setup repair at SS, hold repair at SS
       and FF
   * - route
     - ``flow/lib/route.tcl``
     - ``5_route.odb``
     - global route (stopping on overflow over the block's limit), repair at
       global-route parasitics with a wire-length cap, up to three more setup
       repairs while setup misses, a stop below the block's setup floor,
       detailed route, extraction; for the top, ``make top-overflow``
       (``flow/comoe_d2d/gcell_overflow.tcl``, not a stage) lists afterwards
       the gcells over capacity that the global route left, from the routed
       database's gcell grid
   * - timing ECO
     - ``flow/lib/timing_eco.tcl``
     - ``5_2_eco.odb``
     - threshold-voltage swaps on the extracted routed design: setup paths
       below the block's target to SLVT, hold paths below its target to RVT
       where setup allows; then, where the block routes with the stock
       router, a placement ECO: a delay cell at each hold endpoint still
       below zero, and a stronger twin for each driver of a pin over 0.26 ns,
       with the other cells locked and the touched nets routed again
   * - second timing ECO
     - ``flow/lib/extract.tcl``, ``flow/lib/timing_eco.tcl``
     - ``5_3_eco.odb``
     - extraction of ``5_2_eco`` in a session of its own, then the same ECO
       again on those wires
   * - third timing ECO
     - ``flow/lib/extract.tcl``, ``flow/lib/timing_eco.tcl``
     - ``5_4_eco.odb``
     - the same again on the extracted wires of ``5_3_eco``; at the top,
       then the clock trim (``flow/comoe_d2d/clock_trim.tcl``)
   * - finish
     - ``flow/lib/finish.tcl``
     - ``6_final.odb``
     - fill, DEF, netlist, extraction and the report excerpts, then the GDS by
       ``scripts/stream_gds.py`` and a picture by ``scripts/layout_png.py``

The views for the top are written from ``6_final`` by default
(``SLICE_VIEW_SOURCE``). CI writes them from ``3_place``, since it does not
route the slice. The SRAMs have only a typical view, so any path through them is
an estimate.

Each corner's Liberty is written in an OpenROAD session of its own, with only
that corner loaded, because with several corners loaded the fast view takes the
slow clock-to-output and hides hold misses at the top. Both levels' SDC files
leave out ``set_driving_cell`` when ``::timing_view`` is set, since
``write_timing_model`` would otherwise add the port driver's delay to every arc.

Two more settings make the slice's views time the slice as the strip does
(``flow/comoe_slice/views_setup.tcl``, which only the views stage reads). The
clock pin takes the transition that the top's clock taps deliver there
(``view_clock_transition``: 81, 75 and 73 ps at SS, TT and FF, the largest over
the eight slices of top-15), because with an ideal edge the slice's first clock
buffer is faster than in the strip (8.9 ps at FF). And the setup and hold arcs
take the derated margins (``view_derated_checks``): ``write_timing_model`` sets
the SDC's derating factors aside while it makes the model, so its arcs hold
nominal delays, and the top derates the view's delay arcs but not its check
arcs. After the model is written, the views stage launches every data input at
the ideal clock edge with no output constrained and no clock uncertainty, reads
each input's worst hold and setup slack with the derates in place, and writes
minus the hold slack and the period less the setup slack into the Liberty file.
A setup margin that moves by more than a quarter period belongs to an input
under a timing exception (``slice_index``), whose capture edge this does not
know; it keeps the model's value, and the log lists it. On top-15 the old FF
view read +14.5 ps of hold at ``u_slice7/rxb_in_flit[253]`` where flat timing
read -2.3 ps; the new view reads -5.1 ps there
(run record slice-15 and top-16). The top's own views for the chip take the
derated checks too, with the ideal clock edge, since the chip's clock driver is
not known here.

The timing ECO first changes threshold voltage, because the three flavours of a
cell share one layout, so the routed wires stay valid; ``repair_timing
-sequence vt_swap`` stopped with a crash, so the swaps are scripted. What the
swaps leave is taken by the placement ECO (slice-10): it records every cell's
master and place, locks the placed cells, inserts the delay cells and upsizes
the drivers, legalizes, destroys the wires of every net on a new, resized or
moved cell, and routes again from an incremental global route; the detailed
router then takes about 15 minutes on the slice and must end without a
violation. ``repair_design`` is not used there, since on a routed database it
reads no extracted wires and falls back to wire-load models (EST-0027). The
threshold-voltage rounds run before the placement ECO, so they do not see what
the reroute costs (slice-10: one output from +34 to -24 ps), so a second round
(``5_3_eco``) works from the first round's extracted wires. Extraction runs in
a session that saves no database, because it drops the router's patches from
the database that it reads. A third round (``5_4_eco``) repairs what the
second round's own rerouting moves (slice-19: a clock twin placed there made a
scan hop miss hold at FF by 3.0 ps). Clock nets whose sinks see more than the
block's ``eco_clock_slew_limit`` at SS take the next tree buffer size, or a
twin buffer on the same input net for the farther half of the sinks, and a
hold endpoint on an SRAM pin takes a ``BUFx2`` rather than a hold cell, whose
weak output exceeds the slew limit on the SRAM's input. The top leaves the
placement ECO out, since CUGR's incremental mode has not been tried. The flow's figures differ
from sign-off's by a few picoseconds (slice-08: an output at +10.6 ps in the flow
and -4.1 ps in sign-off, a bus input's hold at +0.7 ps and -6.6 ps), so the
slice's ECO aims 20 ps above zero for setup and 12 ps for hold
(``eco_setup_target``, ``eco_hold_target``).

Both levels keep 2 ps of hold at FF at sign-off and in flat timing. The ECO
targets add to that margin what was seen to move between the flow's figure
and sign-off's, and between builds:

.. list-table:: Hold targets of the timing ECO at FF
   :header-rows: 1

   * - Level
     - Setting
     - Target
     - Made of
   * - slice
     - ``eco_hold_cell_target`` (delay cells)
     - 6 ps
     - 2 ps margin, 1.4 ps lost in the strip (release 1.1, flat timing against
       the slice alone), 1.0 ps taken by the ECO's own rerouting (slice-16:
       +5.1 ps after the ECO, +4.1 ps at sign-off), 1 ps spread between builds
   * - top
     - ``eco_hold_target`` (threshold-voltage swaps)
     - 9 ps
     - 2 ps margin, 5.5 ps between the flow's and sign-off's reference register
       for the ports' mean clock arrival (top-16: ``hold_flit[179]`` at
       473.9 ps against ``entry_flit[607]`` at 468.4 ps, so
       ``mesh_in_valid`` read +6.9 ps in the flow and +1.4 ps at sign-off),
       1 ps spread between builds

The spread between builds is the largest change of final hold at FF seen
between builds of the same inputs (slice-13 and slice-14: +1.2 and +0.3 ps,
see Rebuilds). The top's ECO places no cell, so its target acts through
swaps to RVT only, where the path's setup slack allows. On top-17 the gap between the flow's and sign-off's
reading of the worst port path was 9.4 ps, not 5.5, so the top's target left
+9.6 ps in the flow and +0.2 ps at sign-off: the reference register moves
between builds by more than this target allows, and the top's margin is not
yet held (run record slice-17 and top-17).

Global routing and its repair differ by level. The slice uses the stock router
and repairs at global-route parasitics, with repair aiming 80 ps above zero
(extraction took 40 to 90 ps off the repaired slack) and wires over 50 um
buffered (a 117 um wire that repair passed ended at 0.484 ns of slew); the
flow's SDC repairs the slice to 0.26 ns of slew against the specification's
0.32 ns. Legalizing the repairs and routing their nets again undoes part of
them, so the stage repairs setup again while it misses, for up to three more
rounds. On slice-12 the four rounds gave -154.8, -97.1, -91.3 and -30.5 ps, and
another run of the same stage ended at -26.9 ps. The threshold-voltage ECO
after routing gains more than such a miss (slice-11: -21.1 to +42.3 ps), so the
slice starts detailed routing from -35 ps at global route
(``route_setup_floor``). Below the floor the stage saves ``5_route.global.odb``
and stops.

The slice's global route keeps 40% of M2, 20% of M3 and 25% of M4 to M6 in
reserve (``layer_adjustments``). With 50%, 30% and 30% on M2 to M4, the slice
of slice-18, whose transmit-path holding registers add about 5% of cell area,
needed 22 of the router's 50 extra iterations, and its incremental route after
repair had not ended after 100 minutes. With the present reserve the first
route needed 10 and the detailed router ended without a violation after its
sixth iteration.

The top uses CUGR, since the stock router left M7 over the slices unused.
Repair at global-route parasitics reroutes each changed net with the stock
router, which stops on congestion over the slices (GRT-0232), so the top
repairs after its tree with 60 ps of setup margin and goes from global to
detailed routing without repair (``global_route_repair 0``). CUGR returns
normally on overflow, so the route stage reads its ``Total wire overflow`` line
and stops above the block's limit. CUGR leaves a small residual that moves to
another gcell with every change (2 or 3 units in five trials, 3 on the slice's
tree-stage views and 10 on the final views, in one gcell at the PHY end, and 15
with the flow's fanout limit of 24 in top-08), so the top allows 20 units. A
detailed route from the residual of 3 ended without a violation after four
iterations, and the detailed router must always end without one. Without repair
at global route, the top's worst setup path there is the strip-long
``link_active`` net, which CUGR moves by up to 30 ps between runs of one
database, so detailed routing starts from 5% of the period
(``route_setup_floor``).

The slice's tree stage upsizes each tree buffer and clock gate whose sinks
exceed 30 ps of slew on the placement estimate (``clock_slew_target``). Sign-off
holds clock pins to 60 ps at TT; on slice-08 it read 65.2 ps on a pin where the
flow's estimate was 37.2 ps, and slice-09, which upsized buffers only, still
had 8 pins over behind clock gates. Sizing the gates too passed on slice-10.

The top's tree stage builds a tree of equal branches (see the specification,
section Clock tree). Every slice and both ends see the same nine buffers and
the same wire from the clock pin, so the slices are balanced by the layout
until the wires are routed. At the tree stage only the ends move: ``BUFx4_ASAP7_75t_L`` delay buffers ahead
of each end's own roots bring its mean register arrival, averaged over SS and
FF, to the slices' mean. The stage balances the ends again after timing repair
and stops when the group means are more than 30 ps apart at SS or at FF
(``clock_group_limit``). In the top-10 trial the tree stage left the group
means 16.3 ps apart at SS and 16.8 ps at FF, and the trial's last tree held
19 delay buffers, against the 111 of the delay chains of top-09.

The tree's nets carry the non-default rule ``clock_trunk`` (0.032 um wide and
0.096 um apart on M6 and M7), and the stage estimates them on M6 across the
strip and on M7 along it. The route stage keeps them on those layers
(``clock_routing_layers M6-M7``), while the nets to the sinks use the signal
layers. Left to the signal layers in the top-10 trial, global route put the
cross branches of the even slices on M4 and M2, and the group means drew from
16.3 to 55.6 ps apart at SS. On M6 and M7, a global route on top-09's
floorplan kept them within 20.6 ps at SS and 15.6 ps at FF. The new tree has
not yet been routed in detail or extracted. It replaces a trunk that climbed
the strip stage by stage, with delay chains ahead of the taps, so that every
group saw a different length of routed trunk. On the extracted wires of top-09
those group means were 162.2 ps apart at SS, and a balance by threshold voltage
after routing (stage ``5_1_clock``, since removed) brought them only to
98.6 ps at SS and 87.0 ps at FF.

The routed trunks carry the rule's double width and come out faster than
estimated, more so towards the PHY end. On top-21 the tree stage left the
group means 17.9 ps apart at SS, and the routed wires 42.1 ps (the PHY end
from 813.4 to 758.1 ps, slices 6 and 7 from about 810 to 759 ps, slices 0 and
1 about 25 ps earlier). The top's third ECO round therefore ends with a clock
trim: where every group below a slice's tap or an end's entry buffer arrives
more than 30 ps ahead of the latest group at SS, that buffer moves from LVT to
RVT. The trim only slows. The PHY end's ``link_active`` reaches slice 0 on the
skew that the early PHY end gives it, and a search that also sped up the
slices of the inner end (``flow/comoe_d2d/clock_balance.tcl``, run at commit
9a0f207 and now outside the build) met 20.0 ps at SS but cost that path 22 ps
in flat timing, down to -7.6 ps. A flavour shares its layout, so no wire
changes. The trim stops the flow when the flow's own timing misses after it.

After balancing, the stage repairs hold once more and puts a delay cell at any
load that repair leaves under its margin (top-05 left mesh inputs at -61.6 ps).
In mode shift, ``rst_n`` passes the synchronizer's bypass to ``u_inner.rst``,
``u_phy_end.rst`` and every slice's ``rst_n``. The func SDC takes the hold
check off ``rst_n``, so the flow repaired none of these paths, and sign-off
found -9.1 ps of hold at SS into ``u_inner.rst`` (top_09). The flow's SDC
therefore gives ``rst_n`` the shift mode's input delay from the mean clock
arrival and its hold check back, and sets the release bound of 588 ps to the
synchronizer again from that arrival (``constraints/comoe_d2d.flow.sdc``,
"reset in shift"). Repair now sees both checks, and the two delay cells that
the tree stage used to put in front of the synchronizer's reset pins (for
top-06's removal miss of 60.9 ps at SS) are gone. The change has not yet been
through a routed build and sign-off.

The top's flow SDC aims slew at 240 ps and fanout at 24, because repair on the
placement estimate left scan-enable nets of up to 118 loads, which reached
518 ps on the routed wires (top-06: 1,120 pins over 320 ps).
Clock nets are named apart from their buffers, because SPEF reads a net's
internal nodes ``net:index`` as the pins of a cell of the same name.

The slice's abstract shows the top its own routed shapes within 0.8 um of its
north and south edges, taken unbloated from a shape-level abstract. Each pin's
own wire stub in that band is added to the pin's port: the shapes that touch
the pin, directly or through one another, and the shapes of its net on its own
track, which the shape-level abstract cuts back a spacing short of the pin.
The other shapes stay obstructions. Kept as obstructions, the stubs put the
top's wire ends at the pins into their end-of-line keep-out (top-07: 458
Lef58EolKeepOut violations at the pins' inner ends, which no iteration
removed). Left out of both, they are metal that the LEF does not cover, and
the top's LVS found the slice cell unlike its LEF (top_09). The LEF is written
in the SS session before the extracted wires are read, because an abstract
written after extraction misses the routed wires' patch rectangles. No top
has yet been built on an abstract of this kind.

Every stage stops with an error when one of its checks fails:

- the floorplan when an SRAM is misplaced, a supply pin is unconnected, the grid
  fails ``check_power_grid``, a signal pin lies off the allowed edges, or the
  SDC names an object that does not exist,
- global placement when ``check_setup`` finds an unconstrained endpoint or an
  unclocked register, or a supply pin is unconnected,
- placement when ``check_placement`` or the grid check fails, or when SLVT
  cells exceed 25% after timing repair.

``scripts/check_floorplan.py`` then reads the placed database and the settings,
and holds them to the floorplan and scan targets (see `Floorplan check`_).

Rebuilds
--------

A rebuild of the same commit repeats every stage byte for byte up to the
clock tree, and differs a little from detailed routing on. On slice-17 (the
clean build of commit 3076015) every stamp up to ``5_route`` equalled
slice-14's, ``1_synth.v`` and the databases ``2_floorplan`` to ``4_cts`` had
the same checksums, and the route stage's global route, its two repair rounds
(+71.3 ps of setup at SS, -2.0 and -6.1 ps of hold at SS and FF), pin access
(11,522 access points), the 558,192 route guides and track assignment were the
same. The first iteration of the detailed router then diverged at 30% of its
work (4,387 violations against 4,384) and ended at 19,402 against 19,414. The
input was the same, so the difference arises inside the router's
multi-threaded search, whose result its input and thread count do not fix.
It was not traced further. Routing on one thread would take about eight times
as long, so the flow keeps 8 threads and accepts the spread.

.. list-table:: The slice's route stage from the same inputs, 8 threads
   :header-rows: 1

   * - Build
     - Setup at SS
     - Hold at SS
     - Hold at FF
   * - slice-14 (release 1.1)
     - +52.1 ps
     - +2.5 ps
     - -2.7 ps
   * - clean build of commit 38b1d0b (stopped at the top's global route)
     - +51.8 ps
     - +3.4 ps
     - -2.7 ps
   * - slice-17 (clean build of commit 3076015)
     - +52.1 ps
     - +3.1 ps
     - -3.1 ps

Setup repeats within 0.3 ps and hold within 0.9 ps at the route stage. The
timing ECO then works from different wires, so the final figures spread by
about as much (slice-13 and slice-14, final figures: +51.4 and +52.1 ps of
setup, +1.2 and +0.3 ps of hold at FF). The ECOs' hold targets allow 1 ps for
it (the table of hold targets above). The placer and the router also give
other results at another thread count (the top of the clean build of 38b1d0b at 10 threads
read -104.3 ps at global route where top-16 at 8 read -16.0 ps, with other
constraints on ``rst_n`` as well), which is why the Makefile pins
``THREADS``.

Settings by stage
-----------------

``flow/comoe_slice/setup.tcl`` holds every setting of the slice, grouped by
stage.

.. list-table::
   :header-rows: 1

   * - Stage
     - Settings
   * - synthesis
     - clock period 1,176 ps, LVT RVT SLVT libraries at SS, SLVT at most 25% of
       cells, don't-use list with ``DFFHQx4``, the other flop families, SDF, ICG
       and the kit's ``xp`` cells
   * - floorplan
     - die 142.02 x 125.28 um, core inset 0.27 um at the north and south
       edges, SRAM masters and instance patterns, halo 2 um, edge strips 4 um,
       tap cell ``TAPCELL_ASAP7_75t_R`` every 25 um
   * - pins
     - layers M5 and M3, edges by port pattern, bus halves, control band 8 um
   * - power grid
     - M1 and M2 rails, M5 and M6 straps at 5.4 um, supply pins on M6
   * - routing
     - signals on M2 to M6
   * - placement
     - global placement density 0.60, timing and repair at the SS corner
   * - scan
     - 8 chains, DFFHQNx1 to x3 mapped to SDFHx1 to x3 in the same threshold voltage

Synthesis maps the logic to LVT cells, because ABC keeps one cell of each
function and area, and ASAP7's threshold voltages share their areas. The RVT and
SLVT libraries stay loaded, so that timing repair can swap to them. The
floorplan and placement stages report the SLVT share and stop above 25%.

Slice size
----------

The slice is 142.02 um wide (2,630 placement sites) and 125.28 um high (462
rows). The strip's least width is the PHY's 90 um plus its 8 um keep-out on
both sides. The width is chosen so that the routed slice comes near 52%
utilization and the strip near 8:1 at the height that the first placement gave.
The table derives the first outline, 121.77 um high.

.. list-table:: Slice outline at ``HQ_DEPTH`` 32, 121.77 um high
   :header-rows: 1

   * - Quantity
     - Value
   * - core, 142.02 x (121.77 - 2 x 0.27)
     - 17,217 um2
   * - SRAMs
     - 3,814 um2
   * - core less the SRAMs
     - 13,403 um2
   * - cells after placement (slice-07)
     - 5,940 um2, 44.3%
   * - cells after the tree and hold repair (slice-07)
     - 6,713 um2, 50.1%
   * - cells of the routed slice, without taps (slice-07, ``make targets``)
     - 6,706 um2, 50.0%
   * - strip, 47.52 + 8 x 121.77 + 7 x 5.94 + 38.88 + 8 + 45
     - 1,155.14 um, 8.13 times the width

The routed slice of slice-11 took 7,216 um2, 53.8% of that core less the
SRAMs. At 52% this area and the SRAMs' 3,814 um2 need a core of 17,691 um2,
and a height of 125.28 um gives 142.02 x (125.28 - 2 x 0.27) = 17,716 um2. The
strip is then 47.52 + 8 x 125.28 + 7 x 5.94 + 38.88 + 8 + 45 = 1,183.2 um
long, 8.33 times the width. Slice-12 is the first build at this outline, and
its record ends at the extracted route.

At a width of 119.988 um the same slice placed at 58.7% of its rows and routed
no further, because the tree and 7,548 hold buffers took it to 68% (slice-04).
``scripts/check_floorplan.py`` projects an earlier stage's utilization to the
route by the growth measured in slice-06, 1.27 from global placement and 1.135
from placement.

Floorplan
---------

The SRAMs are placed by master and instance name, so the script finds them in any
netlist:

.. list-table::
   :header-rows: 1

   * - SRAM
     - Master
     - Orientation
     - Place
   * - RX buffer
     - ``fakeram7_64x256``
     - MY
     - flush with the west edge, 4 um below the north rows
   * - scoreboard
     - ``fakeram_256x64``
     - MY
     - flush with the west edge, 4 um above the south rows
   * - TX buffer
     - ``fakeram7_64x256``
     - R0
     - flush with the east edge, centred

The SRAMs' pins are on their west edge in the LEF, so mirroring the two west
SRAMs turns every SRAM's pins towards the logic corridor in the middle. The
strips of rows between the west SRAMs and the north and south edges hold the port
buffers and bus registers of the pins above them. Rows are cut 2 um around every
SRAM, and a placement blockage over the same halo keeps global placement out of
it. Taps are placed every 25 um, with an end cap at both ends of every row
segment, so the short rows beside the SRAMs keep a tap within the 30 um of the
kit's rule.

The power grid has rails on M1 and M2, vertical M5 straps and horizontal M6
straps, both 5.4 um apart. The M5 straps cross the SRAMs and drop onto their M4
supply pins. The M6 straps are the block's supply pins, and the top joins them
with its vertical M7 straps. pdngen also makes pins where the rails end at the
west and east edges, and the floorplan removes those boxes.

Pin plan
--------

Every signal pin is on the north or south edge, on M5 or M3, which both run
north to south in ASAP7. The long west and east sides have no signal pin.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Place
   * - ``rxb_in_*``, ``egb_in_*``
     - north
     - west half
   * - ``rxb_out_*``, ``egb_out_*``
     - south
     - west half, each bit at its input's x
   * - ``igb_in_*``, ``txb_in_*``
     - south
     - east half
   * - ``igb_out_*``, ``txb_out_*``
     - north
     - east half, each bit at its input's x
   * - ``gnt_*``, ``link_active``, ``ntc_*``
     - north
     - middle band
   * - ``clk``, ``rst_n``, ``slice_index``, ``scan_en``, ``test_mode``,
       ``txc_ret_*``, ``err_*``
     - south
     - middle band, ``clk`` on M5 nearest the middle
   * - ``scan_in[i]``, ``scan_out[i]``
     - south, north
     - middle band, at one x

A bus bit leaves a slice at the same x as it enters the slice below, so the top
joins neighbours with straight wires across the channel. Within each half the
flit bits of the two buses are interleaved (``rxb`` bit ``i`` beside ``egb`` bit
``i``), because a bypassing flit goes from the RX bus to the egress bus bit by bit.
The narrow fields of each bus sit next to the middle band. Each edge takes about
1,080 pins. Pins stand on every second M5 track and every third M3 track, except
on M5 tracks under a supply strap and, for M3, above an SRAM that comes within
10 um of the edge, where an M3 pin could not reach the logic. The pins of each
half are spread evenly over its slots.

Each pin runs 0.6 um into the slice on its own track, and the floorplan has no
rows within 0.8 um of the north and south edges. The slice's abstract shows the
top its real M3 and M5 shapes within 0.8 um of those edges, in place of one
obstruction over the layer, and gives the shapes that touch a pin, which are
the pin's own net, to the pin's port. With one obstruction the top's global
router found no room at the slices' edge pins (2,115 overflows in top-04).
Route obstructions that kept only the pin tracks open in the slice overflowed
the slice's own edge gcells instead (669, slice-08), so the long pins keep the
band clear.

Port budgets
------------

Every budget counts from the mean clock arrival at the slice's registers
(``at_mean_arrival clk``). Each port is driven by ``BUFx4_ASAP7_75t_R`` and
loaded with 3 fF. The period is 1,176 ps, and 35 ps of setup uncertainty is
taken at each end.

A bus hop runs from a bus register in one slice, through its insertion
multiplexer, across a 6 um channel to the input register of the next slice. The
receiving end needs only its input register and at most 60 um of wire from the
edge, so it gets 400 ps. The channel gets 10 ps. The sending end may read an
SRAM (218 ps, and 10% more with its derate), rename a request and insert the
flit, so it gets the rest, 1,176 - 35 - 400 - 10 = 731 ps.

A cross-strip control net runs from a register at one end of the strip to a
register in a slice, up to about 930 um over the slices on repeated M7. The
slice's end gets 400 ps, as for a bus. The top takes the rest, 741 ps, for its
register and the repeated run.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay, max and min (ps)
     - Output delay, max and min (ps)
   * - buses and scan chain
     - 741, 20
     - 410, -20
   * - control nets
     - 741, 20
     - 741, -20

The minimum delays say that a neighbour's output changes no earlier than 20 ps
after the clock, which a flop's clock-to-output always meets. In mode ``shift``
the same delays apply, and the 10 ns period only adds slack.

``slice_index`` is tied at the top and never changes, so it has no budget. Its
paths are bound to two cycles (``set_max_delay 2352`` from an input delay of 0)
and have no hold check. A plain false path would leave unconstrained the flit
bits that take the slice's number (the slice field of TX and egress flits).
The exception rests on ``scripts/check_slice_index.py`` (``make slice-index``,
part of ``make targets``), which follows every bit of ``slice_index`` on each
slice instance of the top's database to a tie cell of the value that the
slice's number gives, and then rewires one bit in memory to show that it fails
on such a netlist. The slice's sign-off lists the input as a static crossing.

Scan
----

After the floorplan, every DFFHQN flop is replaced in place by the SDFH flop of
the same drive and threshold voltage, with SE on ``scan_en``. After global
placement the flops are cut by x into 8 stripes of equal count, and each chain
runs from ``scan_in[i]`` up its stripe row by row, alternating direction, to
``scan_out[i]``. SDFH has only QN, so the chains invert at every flop. Once
the tree is built, each chain keeps its flops and terminals but is stitched
again with the flops of one leaf clock net next to each other, the groups in
bands of 5 um from south to north. Neighbours on different gated branches can be
clocked tens of picoseconds apart, and in slice-06 this cut the hops between
clock nets from 8,218 to 2,197 and the hold buffers of the tree stage from 7,548
to 2,714. When a
chain's end moves to the last flop, only the part of the exit path whose nets
carry the chain alone moves with it. Placement repair can buffer a last flop's
output for its own loads and the chain together, and moving that buffer took
the functional loads to another flop (top-06: ``rxb_flit[19]`` read
``rx_flit[91]``, 71 registers differing in equivalence). The net that it leaves is removed together
with the buffers and ties that drove only it, or renamed when it still connects
other pins. A net that kept the port's name would otherwise be written by
``write_verilog`` as the port itself, with two drivers.

At the top, each chain enters ``u_slice0`` straight from ``scan_in[i]``, runs
through the eight slices, and only then through the top's own flops of both
ends to ``scan_out[i]`` (``scan_segments {{* u_slice7/scan_out scan_out}}``).
Every slice's scan pins thus keep the nets of the RTL, and equivalence needs
no exception for them. A chain then crosses the strip three times. The
restitch by clock net leaves the hop from the inner end to the PHY end bare,
and the tree stage's setup repair buffers it (9 or 10 buffers a chain in the
channels on top-09's floorplan).

Floorplan check
---------------

``scripts/check_floorplan.py`` runs under OpenROAD's Python on a placed database
and the block's settings:

.. code-block:: sh

   openroad -exit -python scripts/check_floorplan.py build/comoe_slice/3_1_global.odb flow/comoe_slice/setup.tcl

It checks that the settings put pins only on the north and south edges and on
vertical layers, that the routing layers match the specification's limit, that
every signal pin lies on an allowed edge and layer with each bus input at its
output's x, that the SRAMs have their orientation and edge, that no cell lies in
an SRAM's keep-out once the cells are legal, that the logic utilization (standard
cells without taps and end caps, over the core less the SRAMs), projected to the
route, is within 5 points of 52%, and
that every flop is a scan flop with SE on ``scan_en`` and
on exactly one whole chain. It exits with 1 and lists each fault otherwise.

Targets and flat timing
-----------------------

The sign-off command judges each level on its own. Two make targets cover
what it leaves out: the specification's targets that none of its checks
measures, and the timing of the whole strip with the slice's own netlist in
every slice instance. Run both from the repository root once both levels are
finished and each has had its own sign-off run:

.. code-block:: sh

   make targets
   make -j2 flat-timing

``make targets`` runs ``scripts/targets.py``. It opens the final databases of
both levels (``build/comoe_slice/6_final.odb`` and
``build/comoe_d2d/6_final.odb``) in OpenROAD, one session for each level and
corner, through ``scripts/targets_level.py``. It reads the static drop of each
rail from the ``ir`` check in each level's ``build/signoff/<level>/report.json``.
Every figure is printed on its own line with its limit and its verdict, and the
script exits with 1 when a figure misses its limit or cannot be measured. A
missing database, report or figure counts as a miss. Note that the sign-off
command finds the drop at the power of the workload run, and gives no drop
while that run fails on the final netlist, so the IR figure stays missing until
the workload passes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured as
     - Limit
   * - placed cells
     - standard cells of the top plus eight times those of the slice, without
       taps, fill, decap and end caps
     - about 174,000, passed within 10%
   * - utilization
     - the slice's standard-cell area, counted as above, over its core area
       less the SRAMs
     - at most 52%
   * - channels
     - the gap between neighbouring slice instances in the top
     - at most 10 um
   * - aspect ratio
     - the top's die height over its width
     - about 8:1, passed within 10%
   * - SLVT share
     - SLVT cells among the cells counted above, in the slice, in the top and
       over all levels
     - at most 25%
   * - clock skew
     - the spread of clock arrival over the registers of the slice, of the top,
       and of all levels together, at SS and at FF
     - at most 30 ps
   * - static IR drop
     - the slice's drop plus the top's, for each rail (VDDQ is the top's alone)
     - at most 3% per rail

The clock figures need a built tree. Each level is timed alone with its clock
propagated, on the level's own SPEF next to the database where there is one,
and on parasitics estimated from placement otherwise. OCV is left out, so that
every arrival is the nominal one. A register of slice ``k`` is taken to arrive
at the top's arrival at ``u_slice<k>/clk`` plus its own arrival inside the
slice, and the slice is timed with the slew that the top gives that pin. Only
flops count as registers. The SRAMs' clock pins are left out, because their
paths stay inside the slice and are timed at its own sign-off. The insertion
delays are printed too, without a limit.

To check an earlier stage, point the script at it, for example
``make targets SLICE_TARGET_DB=build/comoe_slice/4_cts.odb
TOP_TARGET_DB=build/comoe_d2d/4_cts.odb``. A placed database has no tree, so
its clock figures fail.

``make flat-timing`` runs ``flow/lib/flat_timing.tcl`` in OpenSTA, in four
sessions: modes ``func`` and ``shift``, each at SS and at FF. A session reads
only its own corner's Liberty, links ``build/comoe_d2d/6_final.v`` with
``build/comoe_slice/6_final.v``, reads the top's SPEF and then the slice's once
for each instance with ``read_spef -path``, and reads the mode's SDC of the
top. It writes the constraints as read next to its report
(``<mode>_<corner>.sdc``) and names the register that the port budgets count
from, with its late and early arrival, at the top of the report. The top's SDC
has no SRAM, so the script gives the SRAMs the slice's 10% derate. Setup is
reported at SS and hold at both corners, with the worst 20 paths of each group
and the worst 10 paths through a slice's pins, into
``build/flat/6_final/<mode>_<corner>.rpt``. A summary line for each session
goes to ``build/flat/6_final/<mode>_<corner>.summary``, and the target fails
when a slack is negative or when a driver has no extracted parasitics.

The top's SDC counts the port budgets from the register at the mean clock
arrival among the registers that the session sees (``at_mean_arrival``).
The top's sign-off sees only the top's own registers, but a flat session sees
mostly the slices', and their mean falls on a slice register that the clock
reaches earlier. On top-09 with slice-11 the launch moved 19.4 ps earlier at
SS in mode ``func``, which turned sign-off's +5.7 ps of hold into -13.7 ps.
On routed levels the target therefore first resolves the top's ``func`` SDC
on the top's own routed database at each corner (``flow/lib/handoff_sdc.tcl``,
into ``build/flat/6_final/reference_func_<corner>.sdc``), and each session
counts every port delay of either mode from the register named there, as
sign-off does. With that reference, ``func`` at SS gave +9.3 ps of setup and
+5.7 ps of hold, the same as sign-off (record "Flat timing against the top's
sign-off on hold at SS" in the runs table). A run on estimated parasitics
keeps its own mean.

Before the levels are routed you can run ``make -j2 flat-timing
FLAT_SOURCE=3_place``. ``flow/lib/flat_estimate.tcl`` then writes each level's
netlist and parasitics estimated from placement into ``build/flat/3_place``,
and the clocks stay ideal. The reports go to the same folder, every summary
line of such a run says that it is an estimate, and drivers without parasitics
(the ideal clock nets among them) are counted but do not fail it. Each session
takes about two and a half minutes.

In mode ``shift`` the standalone ``sta`` (OpenSTA 3.1.0) turns the clock off
through every clock gate (``ICGx*``) whose SE pin ``test_mode`` holds at 1: it
disables the gate's ``CLK`` to ``GCLK`` arc (``report_disabled_edges``: ``CLK
GCLK constant SE=1``), whereas the timer inside OpenROAD that sign-off runs
keeps it. Every register behind a clock gate was then unclocked in the flat
``shift`` sessions and its paths untimed, and where the top's reference
register sits behind a gate, as ``u_inner.u_mesh_ingress.entry_flit[2506]``
of top-16 does, the session stopped with an error, since none of its port
paths would be timed. In mode ``shift`` the script therefore holds the SE pin
of every clock gate of both levels at 0 (2,492 gates: 12 at the top and 310 in
each slice), so that each gate's clock passes as in mode ``func``. A gate with
SE at 1 passes every edge in the chip; the only difference is a clock-gating
check on the gate's enable, which the chip's shift mode does not need, on the
safe side. OpenSTA notes that the pins' 0 differs from the 1 that
``test_mode`` propagates (STA-1521, one line a pin), so the script suppresses
that message and prints the count instead. Without the change both ``shift``
sessions of top-16 with slice-16 stopped, since the references at SS and FF
(``entry_flit[2506]`` and ``entry_flit[607]``) sit behind gates; with it,
hold in mode ``shift`` reads +1.4 ps at FF, where release 1.1, whose reference
happened to be ungated, read +9.9 ps with every gated register untimed.

The reference SDCs are made again whenever the top's routed database or its
SPEF changes. Until this was in the Makefile, the release-1.1 reference (a
register of top-15, ``entry_first[8]``) stayed in place when top-16 was timed,
and ``func`` at SS read -14.1 ps of setup at ``ahb_hready`` where sign-off
reads +7.6 ps on the same paths; with the reference made again from top-16
both read +7.6 ps.

The slice's SDC
is not read, so its two-cycle bound on ``slice_index`` does not apply. Those
inputs are tied at the top and carry no path.

Hand-off
--------

``make handoff RUN=<run>`` collects the hand-off views of both levels from
their routed databases into ``build/handoff``: the GDS (the top with the
slice's layout merged into every slice instance), LEF, Liberty and SPEF per
corner, netlist, and a resolved SDC per mode. It reads each SDC back in a fresh
OpenSTA session, times the top's mesh and AHB pins against the
specification's budgets on the views alone, and lists every file with its
SHA-256 in ``MANIFEST.txt``. It stops when a check fails. The integration
notes describe the folder and its checks (section Hand-off views).

The top's sign-off reads the same merge (``build/comoe_d2d/6_final_merged.gds``,
made by ``make top-gds``), because it holds each slice instance's layout to
the slice's own GDS. With the top's own GDS, whose slice cell is empty, lvs and
drc fail on ``comoe_slice is not drawn as in its library`` (release run).
