# Comoe-D2D

Comoe-D2D is the coherent die-to-die link layer of a server compute chiplet. It
joins the die's mesh stop to one neighbouring die over a 32-lane PHY at
6.8 GT/s, which carries one 256-bit flit per 850 MHz cycle in each direction.
Four message classes (request, snoop, response, data) travel on an adaptive and
an escape virtual channel each. Eight ordering slices, each with its receive
and transmit buffers, a scoreboard of outstanding local requests and a hazard
queue for far-die snoops, sit in a strip of ASAP7 between the mesh stop at the
inner end and the PHY at the die edge. Each compute die has four of them.

![The routed strip of run top-13 with the slices of run slice-13 merged in, inner end on the left](runs/pictures/comoe_d2d_strip.png)

The routed strip (run top-13 with slice-13 merged in, fill and the upper
layers hidden): the inner end on the left, the eight slices with their SRAMs,
the PHY end and the PHY on the right. The routed slice alone is in
`runs/pictures/comoe_slice_routed.png`.

**The slice is signed off; the top is not.** Release 1.0 (below) built both
levels from a clean checkout. The slice (slice-13) gives SIGNOFF PASS, in the
release run and again with `--record` and `--release`. The top (top-13) is
not signed off. Its whole run after the release run ends in SIGNOFF OPEN
(26 passed; open: rtl, electrical, goals), with three misses listed in
`signoff/pending`: one slew pin, 8 registers of the PHY end whose next states
sign-off finds different from the RTL, and the sustained workload at 0.9905
flit per cycle out against 1.0. Flat timing across both levels is met, and the
project's target checks pass but the cell count, which is listed too. The table gives the targets of the specification against what has been
measured, the run that gave each figure and the commit that the run built.
Figures that rest on the SRAMs' typical-only views are estimates.

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Clock `clk`, slice | 850 MHz (1.176 ns) at SS, 5% OCV, 35 ps setup uncertainty | sign-off: met in both modes and corners, setup +50.9 ps; flow +48.8 ps at SS | slice-13, release run (2b04ce0) |
| Clock `clk`, top with slices as abstracts | as above | sign-off: met in both modes and corners (39 items), setup +17.1 ps; flow +18.1 ps at SS | top-13, release run (2b04ce0) |
| Hold | 8 ps uncertainty, SS and FF | slice +1.2 ps, top +20.3 ps at sign-off | release run |
| Port budgets | mesh 470 ps, AHB 640 ps | met: hand-off check on top-13's views, mesh +127.4 ps setup and +130.6 ps hold, AHB +65.6 and +173.6 ps | release run |
| Receive pins to mesh egress | at most 16 cycles uncontended | 13 cycles over every slice and channel | bench `latency` |
| Grants | back-to-back | bursts leave on consecutive transmit cycles | bench `latency` |
| Sustained workload | 1.0 flit per cycle each way | over the sustained window at PHY latency 4: 0.9905 out, 1.0000 in (seed 1); 0.9885 to 0.9920 out over seeds 1 to 4; three changes of the TX buffer reached at most 0.9975 in simulation (open) | bench `workload` in the release run; runs/throughput-write-deferral-trials.rst |
| Cells | about 174,000 placed over all levels | 365,128 (42,944 top + 8 x 40,273 slice), 2.10 times the plan (open) | `make targets`, release run |
| Utilization in partitions | 52% | 52.0% of the routed slice's core less its SRAMs (7,223 of 13,901 um2) | `make targets`, release run |
| Channels | at most 10 um | 5.94 um | `make targets`, release run |
| Aspect ratio | about 8:1 | 8.33:1 (142.02 x 1,183.22 um) | `make targets`, release run |
| Clock balance along the strip | slices and ends within 30 ps | mean register arrivals of the slices and ends within 23.2 ps at SS and 24.3 ps at FF; the route stage's group report, which adds a fixed slice latency to each slice pin, reads 30.9 and 11.5 ps | `make targets`, release run; top-13 |
| SLVT share | at most 25% of cells | 2.5% over all levels (slice 2.7%, top 1.5%) | `make targets`, release run |
| Static IR | at most 3% per rail (1.0% slice, 2.0% top) | VDD 1.62% (0.41 slice + 1.21 top), VSS 1.99% (0.38 + 1.60), VDDQ 0.39% (top) | `make targets` and sign-off, release run |
| SRAM power | 3.5 mW per 64x256, 1.5 mW per 256x64 | taken as given from the specification (typical-only views) | |
| Flat timing across levels | met | met: func SS setup +17.1 ps and hold +17.9 ps, func FF hold +1.2 ps, shift SS hold +29.4 ps, shift FF hold +9.6 ps, every loaded driver annotated | `make flat-timing`, release run |
| LVS with VDDQ separate | clean | slice passes; top passes on the merged GDS (7 of 7 items, no short over 51,398 nets, VDDQ among them) | release run (slice); top-13 whole run after it (aa61d46) |

Every figure above was measured on commit 2b04ce0's RTL and flow, which the
release run built; the sign-off runs after it judged the same databases.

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
| The TX assembly's next walk positions are named `walk_second` and `walk_third` | Bit 0 of both equals `walk_position[0]`, and Yosys keeps the alphabetically first of equal public names, so the flop of `walk_position[0]` was named `third_position[0]` and sign-off's comparison of the top with the RTL could not pair it (8 registers, rehearsal of top-12's flow). A synthesis of the top with the new names (scratch run on the final slice-12 views) names the flop `walk_position[0]`. The change renames wires only. The release run's comparison still finds the same 8 registers, so the name was not their cause (`comoe_d2d:rtl`). | dd18762 |

At 52% utilization of the partitions, the routed cell area of slice-11 (7,216
um2 less the SRAMs' 3,814 um2 of core) gives a slice of 142.02 x 125.28 um (462
rows of 0.27 um, core 17,690 um2), and a strip of 142.02 x 1,183.2 um (47.52 +
8 x 125.28 + 7 x 5.94 + 38.88 + 8 + 45 um), 8.33:1.

## What is closed and what is open

Closed:

- the specification, the interface page, the review table and the integration
  notes, the Murphi models and the Python reference model with its tests,
- the whole RTL of both levels at full size, frozen as above with four
  post-freeze changes, and the testbench with all twelve of its runs passing;
  coverage and mutants pass on both levels (CI),
- the slice from RTL to GDS and views (slice-13), signed off: SIGNOFF PASS in
  the release run and with `--record` and `--release`,
- the top at the strip's outline on the slice's final views (top-13), routed
  without a violation; setup and hold in both modes and corners, equivalence,
  gate-level simulation, static IR, macros and grid pass in sign-off,
- flat timing across both levels, the scan-shift simulation through every
  chain of both routed levels, the four-state reset simulation, and the
  targets of `make targets` but the cell count (release run),
- the hand-off views of both levels by `make handoff`, with stand-alone SDC
  per mode, a manifest and a port-budget check (release run).

Open, and listed in `signoff/pending` with figures and causes:

- the top's rtl comparison: 8 registers of the PHY end, cause not found,
- one slew pin at the top (0.327 ns against 0.32), a slice output whose wire
  runs 135 um to its repeater,
- the sustained workload (0.9905 out against 1.0); three changes of the TX
  buffer were simulated and none reached 1.0,
- the cell count (365,128 against about 174,000), with hold cells at the top
  out of line.

## Release 1.0

Release 1.0 is commit 2b04ce0, built by `make signoff THREADS=10
RUN=release-1.0` from a clean checkout on an empty build folder
(`runs/release-1.0.rst`). The slice is signed off at it. The top is not: its
sign-off in the release run failed on lvs and drc, since sign-off then read
the top's GDS without the slice's layout, and on rtl. From commit aa61d46
sign-off reads the merged GDS, and the whole run of the top on the release
run's databases ends in SIGNOFF OPEN, with lvs and drc passing. `signoff run --release` gave SIGNOFF
PASS on the slice. On the top, electrical and rtl failed under the release bars, which allow no open item, so its verdict is SIGNOFF FAIL; its drc and goals had not ended when this note was written. The listed misses, each
in `signoff/pending`:

| Miss | Figure | Cause |
|---|---|---|
| Top rtl comparison | 8 of 7,616 registers of the PHY end | not found; not the flop names |
| Top slew | 0.327 ns against 0.32 at `repeater_554/A` | a slice output's wire runs 135 um to its repeater, which the top's ECO does not move |
| Sustained workload | 0.9905 flit per cycle out against 1.0 | grants held back by TX-buffer writes, the path from ingress pick to grant, and data flits interleaved at ingress |
| Cell count | 365,128 against about 174,000 | the function alone is 230,158 cells; hold cells at the top are out of line |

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
