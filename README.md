# Comoe-D2D

Comoe-D2D is the coherent die-to-die link layer of a server compute chiplet. It
joins the die's mesh stop to one neighbouring die over a 32-lane PHY at
6.8 GT/s, which carries one 256-bit flit per 850 MHz cycle in each direction.
Four message classes (request, snoop, response, data) travel on an adaptive and
an escape virtual channel each. Eight ordering slices, each with its receive
and transmit buffers, a scoreboard of outstanding local requests and a hazard
queue for far-die snoops, sit in a strip of ASAP7 between the mesh stop at the
inner end and the PHY at the die edge. Each compute die has four of them.

![Routed ordering slice, 142.02 x 121.77 um](runs/pictures/comoe_slice_routed.png)

The routed ordering slice (run slice-10): the RX SRAM and the scoreboard SRAM on
the west edge, the TX SRAM on the east edge, the logic between them, and the bus
pins on the north and south edges. The routed strip of run top-06, with the PHY at the north
end and the eight slices as black boxes, is in `runs/pictures/comoe_d2d_routed.png`.

The design is **not signed off**. The table gives the targets of the
specification against what has been measured, the run that gave each figure
and the commit of the flow and RTL that the run built. Figures that rest on the
SRAMs' typical-only views are estimates.

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Clock `clk`, slice | 850 MHz (1.176 ns) at SS, 5% OCV, 35 ps setup uncertainty | sign-off on the routed slice: -26.7 ps on one output at SS (rxb_out_flit[213]), met at TT and FF; +36.7 ps before the placement ECO | slice-10, sign-off slice_11 (cbb8a8e) |
| Clock `clk`, top with slices as abstracts | as above | sign-off on the routed top: -111.7 ps at SS on `link_active` across the strip (15 endpoints), met at TT and FF | top-06 on the slice's tree-stage views, sign-off top_06 (ca23eb6) |
| Hold | 8 ps uncertainty, SS and FF | slice: met at every corner (+2.7 ps at FF); top: met in mode func (+15.1 ps at FF), removal -60.9 ps at SS in mode shift on the reset synchronizer | slice-10, top-06 |
| Port budgets | mesh 470 ps, AHB 640 ps | in the func SDC; port skew 96.7 ps at SS against 58.8 ps on the PHY end's receive registers | top-06 |
| Receive pins to mesh egress | at most 16 cycles uncontended | 13 cycles over every slice and channel | bench `latency` (b3987e3) |
| Grants | back-to-back | bursts leave on consecutive transmit cycles | bench `latency` (b3987e3) |
| Sustained workload | 1.0 flit per cycle each way | 0.9985 out, 0.992 in at PHY latency 4 (seed 1), at least 0.9915 each way over seeds 1 to 4; data stream at 4: 0.991 (seed 1), 0.990 to 0.9915 over seeds 1 to 4 | bench `workload`, `data_stream` (85c7cd8; both pass against the bench's 0.99) |
| Cells | about 174,000 placed over all levels | 363,983 (41,239 top + 8 x 40,343 slice), 2.09 times the plan | slice-10, top-06 (open) |
| Utilization in partitions | 52% | 53.8% of the routed slice's core less its SRAMs (`make targets`); 64.3% with them by sign-off's count | slice-10 (open) |
| Channels | at most 10 um | 5.94 um | top-06 |
| Aspect ratio | about 8:1 | 8.13:1 (142.02 x 1,155.14 um) | top-06 |
| Clock balance along the strip | slices and ends within 30 ps | on the tree stage's wire estimate: 21.5 ps at SS and 23.2 ps at FF (top-07); on extracted wires of the routed top: 143.8 ps at SS and 175.3 ps at FF, built before the two-corner balance (top-06) | top-06, top-07 (open) |
| SLVT share | at most 25% of cells | 1.9% over all levels (1.9% slice, 1.7% top) | slice-10, top-06 |
| Static IR | at most 3% per rail (1.0% slice, 2.0% top) | slice 0.39% at 28.6 mW with ideal supplies at its pins; top not measured, since its power check needs the workload on its final netlist, which fails | slice-10, top-06 (open) |
| SRAM power | 3.5 mW per 64x256, 1.5 mW per 256x64 | taken as given from the specification (typical-only views) | |
| Flat timing across levels, LVS with VDDQ separate | met, clean | flat timing on the routed levels: setup -143.9 ps at SS, hold -25.8 ps at FF, with 6,957 drivers lacking parasitics, so incomplete; LVS of the top not traced, since the top was built on the slice's tree-stage abstract | top-06 (open) |

Every figure above was measured on the RTL of the commit that its run names or
earlier, as each run record says.

## What is closed and what is open

Closed so far:

- the specification, the interface page, the review table and the integration
  notes, with the link's budgets derived and the PHY latency limit set at 4
  cycles for any mix of messages and 8 for single-flit traffic,
- the Murphi models of the protocol and of the slice pipeline (18 runs, each
  giving its expected outcome), and the Python reference model with its tests,
- the whole RTL of both levels at full size, with the hazard-queue depth set to
  32 from the measured cell counts,
- the testbench, with all twelve of its runs passing on the RTL at seeds 1 to 4,
  the sustained workload and the data stream at a PHY latency of 4 among them,
  and its coverage (99.6% of lines, 98.7% of branches) and mutant checks
  passing on both levels,
- the slice routed without a violation, repaired by a scripted ECO (threshold
  voltage, delay cells for hold, stronger drivers for slew, with an
  incremental reroute) and finished with fill, GDS and views; its whole
  `signoff run` (slice_11 of slice-10) passes 25 checks, among them rtl,
  equivalence, bench, coverage, mutants, gate-level simulation, clocks,
  crossings, routing, DRC, LVS, power and IR,
- the top routed without a violation on the slice's tree-stage abstract
  (top-06), with GDS, and its first whole `signoff run` (top_06), which
  passes 14 checks and lists every miss,
- the top's clock tree balanced within 30 ps at SS and FF on its own wire
  estimate (top-07),
- the scan-shift simulation of both routed levels (`make scan-sim`: 8 chains
  through the top and every slice) and the four-state reset simulation of the
  top (`make xsim`).

Open, and listed in `signoff/pending` with figures and causes:

- the slice: one output path at -26.7 ps at SS, and 24 pins over the slew
  limit at SS on the scan and hold nets of its south-edge output registers,
- the top on the slice's final abstract (top-07): detailed routing stops at
  458 end-of-line keep-out violations between the top's wires and the routed
  slice's shapes near its north-edge pins; the fix lies in the slice's edge
  band and needs a new slice route,
- the top's sign-off (top_06): setup -111.7 ps on `link_active` across the
  strip, the clock balance on routed wires (143.8 ps at SS), port skew,
  removal in mode shift, 1,120 slew pins on scan enables, the grid's via
  spacing at the PHY end, unlisted constant and unread ports and the reset
  crossing, and gate-level simulation of the top netlist, which fails from
  random starts in an assertion of the slices' RTL and so leaves power and IR
  unmeasured; rtl and equivalence of the egress scheduler's registers,
- flat timing across the routed levels, which misses and lacks parasitics
  on 6,957 drivers,
- the cell count, about twice the plan's 174,000.

The RTL is not frozen: the top's gate-level simulation and its rtl check are
not understood yet, the flush unit's link assertion in the slice fires before
reset from random starts, and the hazard queue's release read can index past
its 28 entries in the RTL, which gives an unknown there.

## Using the repository

You need the tools that this machine provides: the `signoff` command (the
project's sign-off, which judges what the flow builds and is never edited or
wrapped here), OpenROAD and OpenSTA, Yosys with its built-in `read_slang`,
Verilator, Icarus Verilog, KLayout, and Python 3 with pytest. `make model` also
needs Debian's `rumur` package. The flow reads the asap7 platform of
OpenROAD-flow-scripts from `$FLOW_HOME` at run time; no kit file is copied here.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the reference model's tests, the testbench and its mutants on both
levels with `signoff run --only lock,design,bench,mutants,coverage`, the slice's flow through global
placement with its floorplan and scan check, and `signoff run --early` on both
levels.

| Command | What it does |
|---|---|
| `make ci` | the checks of every landing, as above |
| `make model` | the Murphi models of the protocol and of the slice pipeline (about 13 minutes, outside CI) |
| `make slice` | the slice from RTL to a placed database in `build/comoe_slice/` |
| `make slice-views` | the slice's LEF and Liberty for the top, from its final database |
| `make slice-early-views` | the same views from the slice's tree stage, for a top started early with `SLICE_VIEWS` |
| `make top` | the top from RTL to a placed database in `build/comoe_d2d/` |
| `make slice-gds` | the slice through clock tree, routing, the timing ECO and finish, to its GDS |
| `make top-route` | the top through its clock tree and routing |
| `make scan-sim`, `make xsim` | the scan-shift simulation of both levels and the four-state reset simulation of the top |
| `make targets`, `make flat-timing` | the specification's targets that sign-off does not measure, and timing across both levels |
| `make handoff` | the hand-off views of both levels (GDS, LEF, Liberty, netlist, SPEF, SDC) |
| `make signoff` | every level to GDS, then `signoff run` on each and the project's own checks |
| `make phy-views` | the PHY's LEF and Liberty from their generator |

A stage is redone when the content of its inputs changes. `build/` is not kept
in the repository, and `make` rebuilds every result from committed files.

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | the specification: units, buses, timing of the paths, link protocol, sizes and budgets, clocks and resets |
| `doc/interface.rst` | ports, flit format, registers, ordering, errors, resets, and the outcome where requests meet |
| `doc/models.rst` | the Murphi models, what they hold and leave out, and what they found |
| `doc/verification.rst` | the testbench, its runs and the reference model |
| `doc/design_review.rst` | the review findings, their fixes and the runs that cover them |
| `doc/flow.rst`, `doc/floorplan.rst` | the flow, the slice and strip floorplans, the grid and the pin plan |
| `doc/integration.rst` | notes for chip integration |
| `runs/` | the table of runs and a record of each run that decided something |
