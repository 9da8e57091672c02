# Comoe-D2D

Comoe-D2D is the coherent die-to-die link layer of a server compute chiplet. It
joins the die's mesh stop to one neighbouring die over a 32-lane PHY at
6.8 GT/s, which carries one 256-bit flit per 850 MHz cycle in each direction.
Four message classes (request, snoop, response, data) travel on an adaptive and
an escape virtual channel each. Eight ordering slices, each with its receive
and transmit buffers, a scoreboard of outstanding local requests and a hazard
queue for far-die snoops, sit in a strip of ASAP7 between the mesh stop at the
inner end and the PHY at the die edge. Each compute die has four of them.

![Floorplan of the routed top of run top-22 with the slices of slice-19](runs/pictures/comoe_d2d_floorplan.png)

The routed top of run top-22 with the slices of run slice-19 (commits 909793f and 3edcff3),
drawn by `scripts/floorplan_png.py` from both levels' final databases. The
strip is split into two rows with north to the right: the inner end, the eight
slices with their RX, TX and scoreboard SRAMs, the PHY end and the PHY. The
top's own placed cells are drawn to scale, so their shade shows the placement
density.

## Status

Neither level is signed off. The design on main carries the transmit-path
change, the mends of the reset, credit, AHB, PHY and receive-path defects, the
scan shift flags, and the later changes of the RTL freeze table: a PHY-window
access only for a transfer that asks for it, also after power-up; a paused
slice for a data request refused for its TX-buffer writes; far-die credits on
`tx_data` 3 cycles after their flit, with the receive path one register
shorter; and pause logic that Icarus compiles. Its layout is slice-19, whose
RTL and flow did not change, and top-22, which is top-21 with a clock trim at
the end of its third ECO round (run records `runs/slice-19-top-21.rst` and
`runs/slice-19-top-22.rst`). Both sign-offs end SIGNOFF OPEN, on misses that
stand in `signoff/pending` with their causes: the data stream at PHY latency 4
reads 0.9850 at seed 1 against 0.99 (0.9790 to 0.9875 at seeds 1 to 8 with a
random start), so neither level's coverage and mutants are judged; the top's
random-slice traffic (`mixed_rate`) stays a listed miss; and the workload
reads 0.9970 in at seed 1 against the goal of 1.0. Slack, clocks, LVS, DRC,
IR, macros and the other goals pass on both levels. Of the targets that
sign-off does not measure, the cell count and the slice's utilization are
missed. The last signed-off slice is
slice-17 (commit 3076015), before the transmit-path change.

The table gives the targets against slice-19 and top-22 unless a row names
another run. Figures that rest on the SRAMs' typical-only views are estimates.

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Clock `clk`, slice | 850 MHz (1.176 ns) at SS, 5% OCV, 35 ps setup uncertainty | sign-off: met in both modes and corners, setup +49.4 ps | slice-19 (3edcff3) |
| Clock `clk`, top with slices as abstracts | as above | sign-off: met in both modes and corners, setup +8.7 ps (from the PHY end's `far_credit[230]` to `scan_out[4]`; +11.1 ps from `mesh_in_flit[251]`), on the slice's final views | top-22 (909793f) |
| Hold | 8 ps uncertainty, SS and FF | slice +4.0 ps, top +1.4 ps at sign-off (both at FF) | slice-19, top-22 |
| Port budgets | mesh 470 ps, AHB 640 ps | met: hand-off check on top-22's views, mesh +63.1 ps setup and +79.5 ps hold, AHB +64.2 and +101.2 ps | `make handoff`, top-22 |
| Receive pins to mesh egress | at most 16 cycles uncontended | 14 cycles over every slice and channel | bench `latency` in the sign-off of top-22 |
| Far-die credit return | loop of 15 + 2L between two dies of this design | every flit's credit on `tx_data` 3 cycles after it was on `rx_data` | bench `credit_return` in the sign-off of top-22 |
| Grants | back-to-back | bursts leave on consecutive transmit cycles | bench `latency` in the sign-off of top-22 |
| Sustained workload | 1.0 flit per cycle each way | 1.0000 out and 0.9970 in at PHY latency 4, seed 1 (goal missed in; 1.0000 both ways at seeds 2 to 8); random-slice traffic below it (bench `mixed_rate`, open); data stream at L = 4 0.9790 to 0.9875 at seeds 1 to 8 with a random start (open) | sign-off of top-22, RTL bench runs |
| Cells | about 174,000 placed over all levels | 373,806 (38,894 top + 8 x 41,864 slice), 2.15 times the plan (open) | `make targets`, slice-19 and top-22 |
| Utilization in partitions | 52% | 54.1% of the routed slice's core less its SRAMs (7,526 of 13,901 um2), within the specification's locked die area (open) | `make targets`, slice-19 |
| Channels | at most 10 um | 5.94 um | `make targets`, top-22 |
| Aspect ratio | about 8:1 | 8.33:1 (142.02 x 1,183.22 um) | `make targets`, top-22 |
| Clock balance along the strip | slices and ends within 30 ps | 26.7 ps at SS, 29.0 ps at FF | `make targets`, top-22 with slice-19 |
| SLVT share | at most 25% of cells | 2.5% over all levels (slice 2.5%, top 2.3%) | `make targets`, slice-19 and top-22 |
| Static IR | at most 3% per rail (1.0% slice, 2.0% top) | VDD 1.66% (0.43 slice + 1.23 top), VSS 1.60% (0.36 + 1.24), VDDQ 0.39% (top) | `make targets` on the sign-off of both levels |
| SRAM power | 3.5 mW per 64x256, 1.5 mW per 256x64 | taken as given from the specification (typical-only views) | none, the specification's figure |
| Flat timing across levels | met | func SS setup +2.7 ps (also across slice edges) and hold +23.5 ps, func FF hold +1.4 ps, shift SS hold +23.5 ps, shift FF hold +1.4 ps, all met | `make flat-timing`, top-22 with slice-19 |
| LVS with VDDQ separate | clean | slice and top pass (the top on the merged GDS) | sign-off of slice-19 and top-22 |
| X-propagation after reset | no control output unknown | none unknown from cycle 3 to 88 | `make xsim`, top-22's RTL |

## Open

- The data stream at PHY latency 4 reads 0.9790 to 0.9875 at seeds 1 to 8
  with a random start, against 0.99. Every lost word falls while the mesh
  stop's answers still reach ingress out of slice rotation, before they settle
  into it; each slice and channel holds two data messages, with one cycle of
  slack in its loop. While this run fails, sign-off judges neither level's
  coverage and mutants. A scratch run of those checks without the failing
  runs passed both on both levels (run record `runs/slice-19-top-22.rst`).
- Traffic whose slices are drawn at random runs below one flit per cycle out
  (bench `mixed_rate` at PHY latency 4: 0.9980 with half of all answers data,
  0.7310 for data messages alone), bounded by the eight far-die credits per
  slice and channel that the requirements fix.
- The workload at PHY latency 4 reads 0.9970 in at seed 1 (1.0000 at seeds 2
  to 8): a far snoop held by a same-set, same-partial-tag request, which the
  interface page allows, loses its egress slot while the far die sends in every
  word, and the backlog costs five more.
- The cell count is 2.15 times the plan's 174,000, and the slice's utilization
  is above the plan's 52% within the locked die area.

Each stands in `signoff/pending`. The longer status, what is closed, and
releases 1.0 and 1.1 are in `runs/release-history.rst`.

## Building and testing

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

`flow/comoe_d2d/clock_balance.tcl` is not part of the build. It balanced the
top's clock by a search over its whole tree after the third ECO round, as the
flow ran it at commit 9a0f207, and it cost flat timing 22 ps on the PHY end's
`link_active` into slice 0. The clock trim in its place only slows buffers.

## Tools

You need the tools that this machine provides:

- the `signoff` command, the project's sign-off, which judges what the flow
  builds and is never edited or wrapped here,
- OpenROAD and OpenSTA,
- Yosys with its built-in `read_slang`,
- Verilator and Icarus Verilog,
- KLayout,
- Python 3 with pytest,
- Debian's `rumur` package, for `make model` only.

The flow reads the asap7 platform of OpenROAD-flow-scripts from `$FLOW_HOME`
at run time, and no kit file is copied here.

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
| The TX buffer has two holding entries: a flit that meets a grant's read waits there and is written in a later cycle without a read, and its message's notice follows the SRAM write. The VN arbiter counts the flits that each slice will hold at its grants' read cycles, in place of refusing every grant that meets an announced write, and holds back its grants for 24 cycles after the first ready message after reset, link up or 16 cycles without a ready message, ending the hold-back once ingress has picked nothing for two cycles. The walk's `write_first` bypass, dead once the walk follows the SRAM writes, is removed (`tests/formal/tx_buffer_equiv.py` proves the walk set equal wherever it is read) | Most idle transmit words of the sustained workload were grants refused for a TX-buffer write, and the rest came from pick-to-grant delays that differ by slice, class and interleave, which no backlog covered (0.9885 to 0.9920 out at PHY latency 4, seeds 1 to 4, run record Throughput trials: write deferral in the TX buffer). The transmit cycle model found the two holding entries and a backlog at the start of traffic to remove them (run record Throughput: transmit cycle model). With the change the bench's workload window reads 1.0000 out at L = 4, seeds 1 to 8, and at L = 8 1.0000 at seeds 1, 2 and 4 and 0.9975 at seed 3; the data stream reads 0.9900 to 0.9940 (bench `+verilator+seed+N`, section Change as built of that record). A data grant whose reads leave two flits held is refused, because the write after its last read is announced too late for the arbiter to see; with the looser rule the data stream fell below its floor at seeds 1, 7 and 8. First laid out in slice-18, where the slice reaches 54.1% utilization against the plan's 52% within the locked die area | 8c74707, b5137ea |
| The mesh ingress returns a pick's credit in the pick's own cycle, choosing from the owed counts with that cycle's pick added | The specification's Credit loops section puts a credit on `mesh_in_crd_*` in cycle 2 for a flit offered in cycle 0; the block gave cycle 3, and a mesh stop that spends credits 6 cycles after their pulse ran at 0.889 flit per cycle (bench `ingress_credit`, which fails on the earlier RTL) | 4aef48f |
| `mesh_ready`, the ingress credit register and the egress output registers clear from the synchronizer at the first edge after `rst_n` falls | The ingress cleared its entries one cycle before `mesh_ready` fell, so a flit offered then was lost without a count (bench `reset_entry`) | 4aef48f |
| The AHB slave ends a started ERROR response in its second cycle and gives IDLE and BUSY transfers a zero-wait OKAY in reset, holding `ahb_hreadyout` low only for a pending transfer | AMBA 3 AHB-Lite's two-cycle ERROR response and zero-wait OKAY to IDLE; a reset split the ERROR response and stalled an idle bus (bench `ahb_reset`) | 4aef48f |
| The PHY register request and its answer are kept across a block reset, and `reg_write`, `reg_addr` and `reg_wdata` are held low in shift | The specification's PHY pins hold an access until `reg_ack`, also in reset, and the requirements hold every PHY input in shift; a reset dropped the access and raised it again (bench `phy_reset`), and three inputs followed scan flops in shift | 4aef48f |
| RX steering looks two words ahead: a data head bypasses only when its body and tail follow in the next two cycles, other data packets are read from the RX buffer once their tail is written, and a restart drops a packet whose tail never came | A link restart that cut a far-die data message left it open at the mesh egress, and an answer cut so was answered twice (bench `restart_cut`). Every flit now takes 15 cycles from the receive pins (13 before), and the far-die loop between two dies of this design is 17 + 2L | 3f70ba0 |
| A shift flag at each end, set asynchronously by `scan_en` and cleared by the first edge after the shift: meanwhile the AHB slave answers OKAY with no wait state and drops its transfer registers, and the PHY interface drops its register request and holds every PHY input low for two cycles after `scan_en` falls | With the reset keeping a started transfer, chain data in the AHB slave's registers survived the reset after a shift, and top-18's gate-level `ahb` run gave an ERROR response without its first cycle; the PHY request was exposed the same way (bench `ahb` now checks the PHY inputs after the shift, the OKAY and a single PHY request, which fail on b22da3f) | ee63309 |
| The AHB slave holds `win_start` while a PHY-window transfer waits for its answer and clears its state in reset unless the bus waits on the transfer; the PHY interface makes one request per rise, drops a request without `win_start`, gates `reg_req` with it and starts no access for 16 cycles after a reset or a shift | After power-up the request register, kept through a block reset, could hold an access of unknown content that the PHY took, and its answer ended a later window write, which never reached the PHY (bench `phy_powerup`, which fails on d42004e) | 009be98 |
| The VN arbiter pauses a slice whose data request the round robin passes while its TX-buffer writes would leave a third flit held: the slice's single-flit requests wait and ingress steering starts no new message for it until that data request's grant | A stream of single-flit writes into one slice kept its data messages, escape data too, refused for as long as it lasted (bench `escape_data`: 339 and 739 cycles beyond the message's time alone on d42004e, 11 and 6 after) | 009be98 |
| RX steering looks one register ahead, with the data tail's header bits taken from the PHY's `rx_data` pins, and the far-die credit of a bypassing or read flit goes into the TX word of its steering cycle | The look-ahead of 3f70ba0 returned every credit 5 cycles after the flit, so the far-die loop was 17 + 2L; now 3 cycles and 15 + 2L (bench `credit_return`: 96 of 96 flits at 3, 5 on d42004e), and a flit takes 14 cycles from the receive pins to the mesh egress | bfbe4f5 |
| The VN arbiter's pause logic reads one data-ready flag a slice, assigned outside its loop, in place of two bits of `has_now` read by the loop index | Icarus 13 could not elaborate that read, so the four-state reset simulation failed at compile (`make xsim` on 2bdfa10); the logic is unchanged | bdf560b |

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
