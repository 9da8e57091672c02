# Comoe-D2D

Comoe-D2D is the coherent die-to-die link layer of a server compute chiplet. It
joins the die's mesh stop to one neighbouring die over a 32-lane PHY at
6.8 GT/s, which carries one 256-bit flit per 850 MHz cycle in each direction.
Four message classes (request, snoop, response, data) travel on an adaptive and
an escape virtual channel each. Eight ordering slices, each with its receive
and transmit buffers, a scoreboard of outstanding local requests and a hazard
queue for far-die snoops, sit in a strip of ASAP7 between the mesh stop at the
inner end and the PHY at the die edge. Each compute die has four of them.

![The routed strip of run top-14 with the slices of run slice-13 merged in, inner end on the left](runs/pictures/comoe_d2d_strip.png)

The routed strip (run top-14 with slice-13 merged in, fill and the upper
layers hidden): the inner end on the left, the eight slices with their SRAMs,
the PHY end and the PHY on the right. The routed slice alone is in
`runs/pictures/comoe_slice_routed.png`.

**The slice is signed off; the top is not, on one open goal.** Release 1.0
(below) built both levels from a clean checkout, and the slice (slice-13) gives
SIGNOFF PASS there, with `--record` and `--release`, and again after the top's
last RTL change. The top was rebuilt after the release as top-14, which closes
two of top-13's misses: the register comparison with the RTL and the slew pin.
Its whole sign-off ends in SIGNOFF OPEN (28 passed; open: goals): the
sustained workload reaches 0.9905 flit per cycle out against the
specification's 1.0, which three changes of the design did not reach in
simulation. Flat timing across both levels is met, and the project's target
checks pass but the cell count (2.10 times the plan), which is listed too. Both
misses are in `signoff/pending` with their figures and causes. The table gives
the targets of the specification against what has been measured, the run that
gave each figure and the commit that the run built. Figures that rest on the
SRAMs' typical-only views are estimates.

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Clock `clk`, slice | 850 MHz (1.176 ns) at SS, 5% OCV, 35 ps setup uncertainty | sign-off: met in both modes and corners, setup +50.9 ps; flow +48.8 ps at SS | slice-13, release run (2b04ce0) |
| Clock `clk`, top with slices as abstracts | as above | sign-off: met in both modes and corners (39 items), setup +5.1 ps; flow +12.0 ps at SS | top-14 (d58a08c; sign-off at 0700db1) |
| Hold | 8 ps uncertainty, SS and FF | slice +1.2 ps (release run), top +19.1 ps (top-14) at sign-off | release run; top-14 |
| Port budgets | mesh 470 ps, AHB 640 ps | met: hand-off check on top-14's views, mesh +117.9 ps setup and +121.5 ps hold, AHB +44.8 and +175.7 ps | `make handoff`, top-14 |
| Receive pins to mesh egress | at most 16 cycles uncontended | 13 cycles over every slice and channel | bench `latency` |
| Grants | back-to-back | bursts leave on consecutive transmit cycles | bench `latency` |
| Sustained workload | 1.0 flit per cycle each way | over the sustained window at PHY latency 4: 0.9905 out, 1.0000 in (seed 1); 0.9885 to 0.9920 out over seeds 1 to 4; three changes of the TX buffer reached at most 0.9975 in simulation (open) | bench `workload` in the release run and in top-14's sign-off; runs/throughput-write-deferral-trials.rst |
| Cells | about 174,000 placed over all levels | 365,282 (43,098 top + 8 x 40,273 slice), 2.10 times the plan (open) | `make targets`, top-14 with slice-13 |
| Utilization in partitions | 52% | 52.0% of the routed slice's core less its SRAMs (7,223 of 13,901 um2) | `make targets`, release run |
| Channels | at most 10 um | 5.94 um | `make targets`, release run |
| Aspect ratio | about 8:1 | 8.33:1 (142.02 x 1,183.22 um) | `make targets`, release run |
| Clock balance along the strip | slices and ends within 30 ps | mean register arrivals of the slices and ends within 25.4 ps at SS and 25.7 ps at FF; the route stage's group report, which adds a fixed slice latency to each slice pin, reads 32.5 and 24.8 ps | `make targets`, top-14 with slice-13 |
| SLVT share | at most 25% of cells | 2.6% over all levels (slice 2.7%, top 2.2%) | `make targets`, top-14 with slice-13 |
| Static IR | at most 3% per rail (1.0% slice, 2.0% top) | VDD 1.50% (0.41 slice + 1.09 top), VSS 1.66% (0.38 + 1.28), VDDQ 0.39% (top) | `make targets` on the sign-off of slice-13 and top-14 |
| SRAM power | 3.5 mW per 64x256, 1.5 mW per 256x64 | taken as given from the specification (typical-only views) | |
| Flat timing across levels | met | met: func SS setup +13.1 ps and hold +17.9 ps, func FF hold +1.2 ps, shift SS hold +21.3 ps, shift FF hold +9.6 ps, every loaded driver annotated | `make flat-timing`, top-14 with slice-13 |
| LVS with VDDQ separate | clean | slice passes; top passes on the merged GDS (7 of 7 items, no short and no open over 51,568 nets, VDDQ among them; the items name no net one by one) | release run (slice); top-14 |

The slice's figures were measured on commit 2b04ce0, which the release run
built; the slice's inputs have not changed since (its stages' stamps are the
same). The top's figures come from top-14, built at commit d58a08c on the
slice's final views and signed off at commit 0700db1, whose changes after
d58a08c touch the pending list, documents and reporting scripts only.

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
| The TX assembly's next walk positions are named `walk_second` and `walk_third` | Bit 0 of both equals `walk_position[0]`, and Yosys keeps the alphabetically first of equal public names, so the flop of `walk_position[0]` was named `third_position[0]` and sign-off's comparison of the top with the RTL could not pair it (8 registers, rehearsal of top-12's flow). A synthesis of the top with the new names (scratch run on the final slice-12 views) names the flop `walk_position[0]`. The change renames wires only. The release run's comparison still finds the same 8 registers, so the name was not their cause. | dd18762 |
| The TX assembly's `request_due` is derived from the walk mode (`walk_mode == WALK_OTHERS`) in place of a register of its own | The register held the same value as `walk_mode[0]` from reset in every cycle, and synthesis merged the two into one flop named `request_due`. Sign-off's comparison starts the RTL's two registers from independent states, so the walk's next positions and the two credit fields that they fill differed: the 8 registers of top-13 (sign-off rtl). A synthesis of the TX assembly alone showed the merge (14 flops, none for `walk_mode[0]`); after the change it keeps all 14 registers under their RTL names, and the top's bench, mutants and coverage pass. Sign-off's rtl comparison of top-14 finds no register different. | d58a08c |

At 52% utilization of the partitions, the routed cell area of slice-11 (7,216
um2 less the SRAMs' 3,814 um2 of core) gives a slice of 142.02 x 125.28 um (462
rows of 0.27 um, core 17,690 um2), and a strip of 142.02 x 1,183.2 um (47.52 +
8 x 125.28 + 7 x 5.94 + 38.88 + 8 + 45 um), 8.33:1.

## What is closed and what is open

Closed:

- the specification, the interface page, the review table and the integration
  notes, the Murphi models and the Python reference model with its tests,
- the whole RTL of both levels at full size, frozen as above with five
  post-freeze changes, and the testbench with all twelve of its runs passing;
  coverage and mutants pass on both levels (CI),
- the slice from RTL to GDS and views (slice-13), signed off: SIGNOFF PASS in
  the release run, with `--record` and `--release`, and again after the top's
  last RTL change,
- the top at the strip's outline on the slice's final views (top-14), routed
  without a violation; every check of its sign-off passes but goals: setup and
  hold in both modes and corners, slew, the register comparison with the RTL,
  equivalence, gate-level simulation, lvs and drc on the merged GDS, static IR,
  macros, grid and levels,
- flat timing across both levels, the scan-shift simulation through every
  chain of both routed levels, the four-state reset simulation, and the
  targets of `make targets` but the cell count (top-14 with slice-13),
- the hand-off views of both levels by `make handoff`, with stand-alone SDC
  per mode, a manifest and a port-budget check (top-14 with slice-13).

Open, and listed in `signoff/pending` with figures and causes:

- the sustained workload (0.9905 out against 1.0); three changes of the TX
  buffer were simulated and none reached 1.0, so the top is not signed off,
- the cell count (365,282 against about 174,000), with hold cells at the top
  out of line: a trial of the top's tree stage with a hold margin of 10 ps in
  place of 25 left no hold cell on the 6,008 scan hops within one leaf clock
  net and 5,952 fewer cells (`runs/top-14-trial-hold-margin.rst`); it was not
  built through sign-off, and the count would still be 2.07 times the plan.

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

### After release 1.0

The top was rebuilt as top-14 (commit d58a08c, `runs/top-14-walk-mode-and-driver-repeaters.rst`)
on the release's slice views, with two changes. The TX assembly's `request_due`
is derived from the walk mode, since synthesis had merged it with
`walk_mode[0]`, and sign-off's comparison, which starts the RTL's registers
from independent states, found the 8 registers different; top-14's rtl check
pairs every register. A step after global placement puts a repeater beside
every slice output whose nearest load lies more than half a slice away, which
takes the slew pin (0.327 ns on top-13) under the limit. The slice was signed
off again (SIGNOFF PASS), since its sign-off lists the top's RTL among its
inputs, and the top's whole run gives SIGNOFF OPEN with goals alone open
(`runs/signoff.csv` holds both runs' figures). No new release was cut: top-14
was built by `make` on the release's build folder with the slice's stages
unchanged, not from a clean checkout. The misses that remain are the
sustained workload and the cell count, as in the table above (365,282 cells
on top-14).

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
