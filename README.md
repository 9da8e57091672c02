# Comoe-D2D

Comoe-D2D is the coherent die-to-die link layer of a server compute chiplet. It
joins the die's mesh stop to one neighbouring die over a 32-lane PHY at
6.8 GT/s, which carries one 256-bit flit per 850 MHz cycle in each direction.
Four message classes (request, snoop, response, data) travel on an adaptive and
an escape virtual channel each. Eight ordering slices, each with its receive
and transmit buffers, a scoreboard of outstanding local requests and a hazard
queue for far-die snoops, sit in a strip of ASAP7 between the mesh stop at the
inner end and the PHY at the die edge. Each compute die has four of them.

![The routed strip of run top-12 with the slices of run slice-12 merged in, inner end on the left](runs/pictures/comoe_d2d_strip.png)

The routed strip (run top-12 with slice-12 merged in, fill and the upper grid
hidden): the inner end on the left, the eight slices with their SRAMs (white),
the PHY end and the PHY on the right. The routed slice alone is in
`runs/pictures/comoe_slice_routed.png`.

**Neither level is signed off in its latest build.** The slice at its new
outline (slice-12) passes every sign-off check but static IR: its run slice_13
ends in SIGNOFF FAIL on VDD, 1.96% against the slice's 1.0%, in one row by the
TX SRAM. The slice of slice-11 (121.77 um tall) was signed off in run slice_12.
The top (top-12) was routed on the slice's views from before its last ECO, so
sign-off finds the slice "not drawn as in its library" and LVS is not traced.
Its run top_12 ends in SIGNOFF FAIL with 21 checks passing, equivalence, setup
and hold in both modes and corners, and static IR at 2% on every rail among
them. Every miss stands in `signoff/pending` with
its figure and cause. The table gives the targets of the specification against
what has been measured, the run that gave each figure and the commit that the
run built. Figures that rest on the SRAMs' typical-only views are estimates.

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Clock `clk`, slice | 850 MHz (1.176 ns) at SS, 5% OCV, 35 ps setup uncertainty | sign-off on the routed slice: met at every corner and mode; flow +48.0 ps at SS | slice-12, sign-off slice_13 (d6f7c1d) |
| Clock `clk`, top with slices as abstracts | as above | sign-off slack check passes in both modes and corners (39 items); flow +6.7 ps at SS | top-12, sign-off top_12 (see runs/signoff.csv) |
| Hold | 8 ps uncertainty, SS and FF | slice: met (flow +3.8 ps at FF); top: met in sign-off (flow +8.6 ps at FF) | slice_13, top_12 |
| Port budgets | mesh 470 ps, AHB 640 ps | met; the hand-off check on top-09's views gave +119.3 ps (mesh) and +47.5 ps (AHB) | top_12, hand-off test on top-09 |
| Receive pins to mesh egress | at most 16 cycles uncontended | 13 cycles over every slice and channel | bench `latency` |
| Grants | back-to-back | bursts leave on consecutive transmit cycles | bench `latency` |
| Sustained workload | 1.0 flit per cycle each way | over the sustained window at PHY latency 4: 0.9905 out, 1.0000 in (seed 1); 0.9885 to 0.9920 out over seeds 1 to 4, 146 of 163 idle words held back by TX-buffer writes (open) | bench `workload` (6534e62) |
| Cells | about 174,000 placed over all levels | 365,532 (42,620 top + 8 x 40,364 slice), 2.10 times the plan | slice-12, top-12 (open) |
| Utilization in partitions | 52% | 51.8% of the routed slice's core less its SRAMs (7,198 of 13,901 um2, `make targets`) | slice-12 |
| Channels | at most 10 um | 5.94 um | top-12 |
| Aspect ratio | about 8:1 | 8.33:1 (142.02 x 1,183.22 um) | top-12 |
| Clock balance along the strip | slices and ends within 30 ps | routed: group means 58.4 ps apart at SS and 36.3 ps at FF (route stage); slices and ends 50.3 and 41.6 ps (`make targets`); tree stage 27.0 and 12.8 ps | top-12 (open) |
| SLVT share | at most 25% of cells | 2.3% over all levels (slice 2.4%, top 1.6%) | slice-12, top-12 |
| Static IR | at most 3% per rail (1.0% slice, 2.0% top) | top: VDD 1.26%, VSS 1.31%, VDDQ 0.39%, each within its 2.0%; slice: VDD 1.96% against 1.0% in one row by the TX SRAM (open); sums VDD 3.22%, VSS 1.70%, VDDQ 0.39% | top_12, slice_13 (open) |
| SRAM power | 3.5 mW per 64x256, 1.5 mW per 256x64 | taken as given from the specification (typical-only views) | |
| Flat timing across levels | met | not run on top-12; on top-09 with slice-11 the disagreement with sign-off was traced to the reference register of the port delays (runs/flat-timing-hold-disagreement.rst) | (open) |
| LVS with VDDQ separate | clean | slice passes; top not traced (see above) | slice_13, top_12 (open) |

Every figure above was measured on the RTL of the commit that its run names or
earlier, as each run record says.

## RTL freeze

The RTL is frozen at commit 6fc71df, the last that changed `rtl/` before the
closure work. Coverage joined CI at freeze (99.6% of lines and 98.7% of branches
on the slice, 99.9% and 99.7% on the top). From there on an RTL change needs a
reason from a report, a review or a failing test. These went in after freeze,
each with its reason:

| Change | Reason | Commit |
|---|---|---|
| The slices' assertions wait for a flag set by the first reset | In the top's gate-level run, which simulates the slices as RTL, the assertions sampled each slice's reset register at the first clock edge from its random start (sign-off gatesim, run top_09). Synthesis removes the assertions and with them the flag: the elaborated slice before and after the change was proven equivalent with Yosys (39,662 cells each, every one of 14,153 `$equiv` cells proven). The mapped netlists differ in a few gates only because ABC maps a differently numbered design (25,651 and 25,645 cells, the same 9,519 registers by name). | 0045d3d, e287c1c |
| The hazard queue reads its release order by a compare per entry | The read pointer of the adaptive order is 5 bits wide for 28 entries, so an indexed read past the last entry was undriven: synthesis reported 24 undriven bits (`check`), an unknown in simulation. Synthesis now stops on any undriven net (`check -assert`), which fails on the old RTL and passes on the new. | 0045d3d |
| Synthesis without FSM recoding on both levels (`synth -nofsm`) | Synthesis recoded the egress scheduler's slice pointer to one-hot, so sign-off's comparison of the top's registers with the RTL found 707 without a partner (sign-off rtl, run top_09). | 0045d3d |
| The TX assembly's next walk positions are named `walk_second` and `walk_third` | Bit 0 of both equals `walk_position[0]`, and Yosys keeps the alphabetically first of equal public names, so the flop of `walk_position[0]` was named `third_position[0]` and sign-off's comparison of the top with the RTL could not pair it (8 registers, rehearsal of top-12's flow). A synthesis of the top with the new names (scratch run on the final slice-12 views) names the flop `walk_position[0]`. The change renames wires only. | dd18762 |

At 52% utilization of the partitions, the routed cell area of slice-11 (7,216
um2 less the SRAMs' 3,814 um2 of core) gives a slice of 142.02 x 125.28 um (462
rows of 0.27 um, core 17,690 um2), and a strip of 142.02 x 1,183.2 um (47.52 +
8 x 125.28 + 7 x 5.94 + 38.88 + 8 + 45 um), 8.33:1.

## What is closed and what is open

Closed:

- the specification, the interface page, the review table and the integration
  notes, the Murphi models and the Python reference model with its tests,
- the whole RTL of both levels at full size, frozen as above with three
  post-freeze changes, and the testbench with all twelve of its runs passing,
  its throughput now measured over a sustained window with idle cycles counted
  by cause; coverage and mutants pass on both levels (CI),
- the slice at its outline from RTL to GDS and views (slice-12), with every
  sign-off check but static IR passing (slice_13), its utilization at 51.8%,
- the top at the strip's outline, routed without a violation with the tree of
  equal branches, the new grid and the chains that enter the top's flops after
  slice 7 (top-12); in its sign-off, equivalence, setup and hold in both modes
  and corners, structure, crossings, grid and placement pass,
- the hand-off views of both levels by `make handoff`, with stand-alone SDC
  per mode, a manifest and a port-budget check (tested on top-09 and
  slice-11).

Open, and listed in `signoff/pending` with figures and causes:

- static IR of the new slice (1.96% on VDD by the TX SRAM),
- the top's LVS and cell check, since it was routed on the slice's views from
  before the ECO, one slew pin, and what else run top_12 reports,
- the top's rtl comparison (8 registers named after an alias net) and one
  gate-level run (test=ahb on the final netlist, not diagnosed),
- the clock balance on routed wires (58.4 and 36.3 ps against 30),
- the sustained workload (0.9905 out against 1.0, grants held back by
  TX-buffer writes), flat timing on the new build, and the cell count.

Not done: the release run of `make signoff` from a clean checkout, and
`signoff run --release`.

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
