# Comoe-D2D

Comoe-D2D is the coherent die-to-die link layer of a server compute chiplet. It
joins the die's mesh stop to one neighbouring die over a 32-lane PHY at
6.8 GT/s, which carries one 256-bit flit per 850 MHz cycle in each direction.
Four message classes (request, snoop, response, data) travel on an adaptive and
an escape virtual channel each. Eight ordering slices, each with its receive
and transmit buffers, a scoreboard of outstanding local requests and a hazard
queue for far-die snoops, sit in a strip of ASAP7 between the mesh stop at the
inner end and the PHY at the die edge. Each compute die has four of them.

![The routed strip of run top-16 with the slices of run slice-16 merged in, inner end on the left](runs/pictures/comoe_d2d_strip.png)

The routed strip (run top-16 with slice-16 merged in, fill and the upper
layers hidden): the inner end on the left, the eight slices with their SRAMs,
the PHY end and the PHY on the right. The routed slice alone is in
`runs/pictures/comoe_slice_routed.png`.

**The slice is signed off; the top is not, on one open goal of its sign-off
(the sustained workload). Flat timing across the levels is met.** Both levels
were signed off from commit 1d2174b with `--record` (run record
`runs/slice-15-top-16.rst`, section Completion): the slice (slice-16) gives
SIGNOFF PASS (28 passed); the top (top-16, on slice-16's views) gives SIGNOFF
OPEN (28 passed; open: goals): the sustained workload reaches 0.9905 flit per
cycle out against the specification's 1.0, which three changes of the design
did not reach in simulation. Flat timing across both levels, missed in release
1.1 by 2.3 ps of hold, is met in both modes and corners (worst +1.4 ps of
hold at FF, +7.6 ps of setup at SS), after three fixes: the slice's Liberty
views now take the top's clock transition and derated check margins (they had
let the top read hold into the slices 16.8 ps better than flat timing), the
flat check's port-budget reference is made again for each top, and in mode
`shift` the flat check lets every clock gate's clock pass (OpenSTA had left
every gated register untimed there). The project's target checks pass but the
cell count (2.07 times the plan). Both misses are in `signoff/pending` with
their figures and causes.

The table gives the targets of the specification against what the runs
slice-16 and top-16 measured (builds and sign-off on commit 1d2174b; `make
targets`, `make flat-timing`, `make scan-sim` and `make xsim` on the same
databases with the flat-timing fixes of the commit after it), unless another
run is named. Figures that rest on the SRAMs' typical-only views are
estimates.

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Clock `clk`, slice | 850 MHz (1.176 ns) at SS, 5% OCV, 35 ps setup uncertainty | sign-off: met in both modes and corners (36 items), setup +46.2 ps; flow +46.2 ps at SS | slice-16 (1d2174b) |
| Clock `clk`, top with slices as abstracts | as above | sign-off: met in both modes and corners (39 items), setup +7.6 ps (`ahb_hready` into `u_inner.u_ahb_slave.pending`); flow +0.5 ps at SS, where the flow also times the reset bypass of mode shift at the functional period | top-16 (1d2174b) |
| Hold | 8 ps uncertainty, SS and FF | slice +4.1 ps, top +1.4 ps at sign-off (both at FF) | slice-16, top-16 |
| Port budgets | mesh 470 ps, AHB 640 ps | met: hand-off check on top-16's views, mesh +67.5 ps setup and +77.8 ps hold, AHB +58.2 and +108.1 ps | `make handoff`, top-16 (1d2174b) |
| Receive pins to mesh egress | at most 16 cycles uncontended | 13 cycles over every slice and channel | bench `latency` in the sign-off of both levels (1d2174b) |
| Grants | back-to-back | bursts leave on consecutive transmit cycles | bench `latency` in the sign-off of both levels (1d2174b) |
| Sustained workload | 1.0 flit per cycle each way | over the sustained window at PHY latency 4: 0.9905 out, 1.0000 in (seed 1); 0.9885 to 0.9920 out over seeds 1 to 4 (earlier runs of the same RTL); three changes of the TX buffer reached at most 0.9975 in simulation (open) | bench `workload` in the sign-off of both levels (1d2174b); seeds and trials: runs/throughput-write-deferral-trials.rst |
| Cells | about 174,000 placed over all levels | 359,913 (37,585 top + 8 x 40,291 slice), 2.07 times the plan (open) | `make targets`, slice-16 and top-16 |
| Utilization in partitions | 52% | 52.0% of the routed slice's core less its SRAMs (7,224 of 13,901 um2) | `make targets`, slice-16 |
| Channels | at most 10 um | 5.94 um | `make targets`, top-16 |
| Aspect ratio | about 8:1 | 8.33:1 (142.02 x 1,183.22 um) | `make targets`, top-16 |
| Clock balance along the strip | slices and ends within 30 ps | mean register arrivals of the slices and ends within 28.1 ps at SS and 29.0 ps at FF; the route stage's group report reads 26.8 and 25.5 ps | `make targets`, top-16 with slice-16 |
| SLVT share | at most 25% of cells | 2.6% over all levels (slice 2.7%, top 2.4%) | `make targets`, slice-16 and top-16 |
| Static IR | at most 3% per rail (1.0% slice, 2.0% top) | VDD 1.51% (0.41 slice + 1.11 top), VSS 1.59% (0.38 + 1.20), VDDQ 0.39% (top) | `make targets` on the sign-off of both levels (1d2174b) |
| SRAM power | 3.5 mW per 64x256, 1.5 mW per 256x64 | taken as given from the specification (typical-only views) | |
| Flat timing across levels | met | met: func SS setup +7.6 ps and hold +22.6 ps, func FF hold +1.4 ps (worst through a slice's pins +15.2 ps), shift SS hold +22.6 ps, shift FF hold +1.4 ps with every clock gate's clock passing; every loaded driver annotated (release 1.1: func FF hold -2.3 ps) | `make flat-timing`, top-16 with slice-16 |
| LVS with VDDQ separate | clean | slice passes; top passes on the merged GDS (7 of 7 items, no short and no open over 46,087 nets, VDDQ among them; the items name no net one by one) | sign-off of top-16 (1d2174b) |

Every figure of the table comes from slice-16 and top-16 (sign-off on
commit 1d2174b), unless the row names another run. The commit after it
changes the flat-timing check (its reference is made again for each top, and
mode shift lets clock gates pass), documents and records; no stage of the
flow.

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
- the slice from RTL to GDS and views (slice-16), signed off: SIGNOFF PASS
  with `--record` on commit 1d2174b (slice-14 also with `--release` in
  release 1.1),
- the top at the strip's outline on the slice's final views (top-16), routed
  without a violation; every check of its sign-off passes but goals: setup and
  hold in both modes and corners, slew, the register comparison with the RTL,
  equivalence, gate-level simulation, lvs and drc on the merged GDS, static IR,
  macros, grid and levels,
- flat timing across both levels in both modes at SS and FF (`make
  flat-timing` on slice-16 and top-16),
- the scan-shift simulation through every chain of both routed levels, the
  four-state reset simulation, and the targets of `make targets` but the cell
  count (slice-16 and top-16),
- the hand-off views of both levels by `make handoff`, with stand-alone SDC
  per mode, a manifest and a port-budget check (top-16),
- the top's hold cells, out of line in top-14 (7,894, on 5,122 of 6,008 scan
  hops within one leaf clock net): with the tree stage's hold margin at 15 ps,
  top-16 has 2,426, on 1 of 6,001 such hops.

Open, and listed in `signoff/pending` with figures and causes:

- the sustained workload (0.9905 out against 1.0); three changes of the TX
  buffer were simulated and none reached 1.0, so the top is not signed off,
- the cell count (359,913 against about 174,000, 2.07 times); the function
  alone is 230,164 cells.

Open and not in the pending list, since sign-off does not judge them:

- the top's global route leaves 16 units of overflow in top-16 (limit 30;
  release 1.1: 22) for the detailed router, which ends clean; the router's
  bottleneck is M4 at gcell (92, 14) in the inner end's mesh ingress logic.
  In top-15, `make top-overflow` placed them: 8 on M7 in the PHY end, where
  two clock nets of the PHY end's tree run along the M7 supply straps; 7 on
  M5 at the slices' pin rows in the channels; 3 on M4 in the mesh ingress
  logic of the inner end (`runs/release-1.1.rst`). A global route of top-15's
  tree stage with the clock nets allowed on M5 and lower adjustments on M4 and
  M5 left 1 unit but drew the SS group means 34.0 ps apart, past the 30 ps
  target (`runs/slice-15-top-16.rst`); it was not built.
- sign-off's lvs items name no net, so no line shows VDDQ on its own; they
  give no short and no open over all 46,087 nets of the top, and the ir check
  judges VDDQ as a rail of its own (0.39%). Its IR map is one point, the PHY's
  one supply terminal in sign-off's voltage file.
- the flow's own setup figure at the top's route stage includes the reset
  bypass of mode shift timed at the functional period (-145.3 ps before the
  ECO on top-16), which sign-off times in mode shift at the tester's period;
  the first ECO round took it with the other endpoints to +0.5 ps by 50 swaps
  to SLVT.

## Release 1.1

Release 1.1 is commit 6b77a61, built by `make signoff THREADS=10
RUN=release-1.1 SIGNOFF_ARGS=--record` from a clean checkout on an empty build
folder, on a new machine, in 4 hours 18 minutes (01:53 to 06:11 UTC;
`runs/release-1.1.rst`). It differs from the builds before it in one setting,
the top's tree-stage hold margin (15 ps in place of 25). Verdicts:

    SIGNOFF PASS comoe_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN comoe_d2d (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

`signoff run --release`, in output folders of their own on the same
databases:

    SIGNOFF PASS comoe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL comoe_d2d (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults

Under the release bars nothing may stay open, so the top's open goal fails
there; every other check of the top passed. The slice is signed off at release
1.1. The top is not, and these are the listed misses, each in
`signoff/pending`:

| Miss | Figure | Cause |
|---|---|---|
| Sustained workload | 0.9905 flit per cycle out against 1.0 | grants held back by TX-buffer writes, the path from ingress pick to grant, and data flits interleaved at ingress |
| Cell count | 359,570 against about 174,000 | the function alone is 230,164 cells; the other classes were not traced to a cause of their own |
| Flat timing, hold at FF | -2.3 ps on 11 endpoints across both levels | the top's hold margin of 15 ps at the slices' input pins against the slice's Liberty view, and the slice's +0.3 ps of own hold margin, each below what flat timing needs |

## Release 1.0

Release 1.0 is kept below as it was written; release 1.1 supersedes its figures.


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
sustained workload and the cell count (365,282 cells on top-14). Release 1.1,
above, then rebuilt both levels from a clean checkout.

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
| `make top-overflow` | where the top's global route overflowed: layer, gcell, region and nets, from the routed database |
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
