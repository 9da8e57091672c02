slice-19 and top-19: clock slew and hold-cell slew in the slice ECO, the scan shift flag, the top on the final views
===================================================================================================================

This build mends what slice-18 and top-18 left: the slice's clock slew at TT
and one hold cell's output slew, both through the timing ECO on slice-18's
routed database, and the AHB slave's ERROR without its first cycle after a
scan shift, through a shift flag at each end of the top. The top is laid out
on the slice's final views. The data stream at PHY latency 4 was traced but not
mended.

Runs
----

- Slice-19 (commits 3765d0a and 3edcff3, in the main checkout's build folder):
  the slice's RTL, floorplan, placement, tree and route are slice-18's, whose
  stamps matched, so make began at the first ECO round. The ECO now takes
  clock nets whose sinks exceed 56 ps at SS on the extracted wires: the next
  tree buffer size where one exists, or else a twin of the buffer on its input
  net that drives the farther half of the sinks. A hold endpoint on an SRAM pin
  takes a ``BUFx2`` instead of a hold cell.
- A first attempt ended after two ECO rounds at -3.0 ps of hold at FF (finish
  report). The second round had twinned the root buffer of one hazard-queue
  entry's gated tree, because the first round's twins had lengthened its
  output net (73.1 ps), and the twin, placed at the centroid of its far sinks,
  delayed the clock of those sinks' flops, so a scan hop from
  ``entry_valid[3]`` into ``g_entry[3].vc_q`` missed hold. A third ECO round
  (``5_4_eco``, commit 3edcff3) repaired it with a delay cell and took one more
  twin and one upsize.
- A first top-19 (commit 3edcff3, in a build folder of its own) was started
  on the views of the first attempt's slice to save time, and stopped in its
  route stage once the third round's LEF was seen to differ from them in 1,515
  pin rectangles (the ECO's detailed route moves the wire stubs that the
  abstract keeps as pin shapes). Top-19 (commit c957793, whose top RTL and flow
  equal 3edcff3's) was then built on the final views in the main checkout with
  ``make top-gds``, from 20:56 UTC.

.. list-table:: The slice's ECO rounds (ps; hold at SS / FF)
   :header-rows: 1

   * - Round
     - before
     - changes
   * - first (``5_2_eco``)
     - +38.4; +17.3 / -9.2
     - 37 cells to RVT, 3 drivers upsized, 4 clock twins (sinks at 103.8,
       71.5, 65.5 and 58.8 ps), 7 delay cells
   * - second (``5_3_eco``)
     - +57.0; +18.1 / +3.1
     - 1 driver upsized, 2 clock twins (73.1 and 74.1 ps), 8 delay cells
   * - third (``5_4_eco``)
     - +46.3; +18.2 / -3.0
     - 1 clock buffer upsized (56.5 ps), 1 clock twin (56.4 ps), 2 delay cells
   * - finish
     - +49.4; +18.5 / +4.0
     - 41,864 cells (slice-18: 41,848)

After the third round the worst clock net inside the slice reads 59.6 ps at SS
on the finish stage's extraction (``clknet_eco_5_3_eco_1``), and sign-off's
worst clock pin reads 50.1 ps at TT.

Sign-off of slice-19 (``signoff run signoff/comoe_slice.toml -j 6 --record``
on commit c957793 with the two slice rows taken out of ``signoff/pending``,
since the first run, on the same database, had found nothing failing under
them) ends SIGNOFF OPEN with 27 checks passed and one open::

    OPEN  gatesim      synth and final, test=data_stream,phy_latency=4: fails from seed2, seed3:
                       data stream below one flit per cycle at PHY latency 4: 0.9860

.. list-table:: Sign-off of the slice
   :header-rows: 1

   * - Figure
     - slice-18
     - slice-19
   * - setup slack (ps)
     - +41.2
     - +49.4
   * - hold slack (ps, FF)
     - +5.5
     - +4.0
   * - clock slew at TT (ps, limit 60)
     - 66.21 (11 pins over)
     - 50.05
   * - worst data slew at SS (ns, limit 0.32)
     - 0.3653 (``eco_hold_112403``)
     - 0.2428
   * - cells
     - 41,848
     - 41,864
   * - static IR (%)
     - 0.42
     - 0.42
   * - coverage, lines and branches (%)
     - 99.64, 99.24
     - 99.64, 99.24
   * - mutants caught (%)
     - 96.7
     - 96.7

DRC, LVS, equivalence, crossings, bench (15 runs) and power passed.

Scan shift flag
---------------

A shift loads every scan flop with chain data, and since the block reset no
longer clears a started AHB transfer or PHY register access (commit 4aef48f),
top-18's gate-level ``ahb`` run gave an ERROR response without its first cycle
after a shift. Commit ee63309 adds ``comoe_shift_flag`` at each end: an
asynchronous-set flop that ``scan_en`` sets and the first edge after the shift
clears, off the chains. While it is set the AHB slave answers OKAY with no wait
state and takes only a new address phase, and the PHY interface drops its
register request and holds every PHY input low for two cycles after
``scan_en`` falls, while the window registers from the inner end load again.
The bench's ``ahb`` run now checks the PHY inputs in those two cycles, that the
read across the shift ends with an OKAY, and that its PHY request rose once.
On b22da3f these checks fail (``reg_req`` high in both cycles after the shift,
raised twice), and they pass now.

Data stream at PHY latency 4
----------------------------

The data stream reads 0.9760 to 0.9950 at seeds 1 to 8 with the simulator's
random start (seeds 2, 3, 5 and 7 below 0.99), in the RTL of this build as of
slice-18 and top-18. Built at each commit of the last round, the same runs
read 0.9900 to 0.9940 on 7fd54ab, 0.9850 to 0.9950 on 4aef48f (seed 6 below),
and on 3f70ba0 the figures of today. A monitor bound into a copy of the bench
at seed 3 showed the transmit word idle where the one slice with a data
message ready waits for its next message's TX-buffer write, and ingress idle
because the three other slices' flits hold the shared entries while their
TX partitions lack room for a data head. The order of the mesh stop's answers
over the four slices lost its rotation after 3f70ba0 (two picks for one slice
four messages apart in 342 of about 650 cases, against 638 of 663 on 4aef48f),
and with eight TX-partition and eight far-die credits per slice and channel a
slice holds only two data messages at a time. Four top-level changes were
tried: a crowded slice served first, owed grant returns counted as room,
slices with at least six announced flits first, and ingress preferring a slice
with five or more credits. None held 0.99 at every seed (the best reached it at
five of eight and fell to 0.931 at another), so none was kept. The miss stays
in ``signoff/pending``. Seed 9 stops at 2 ns, before the reset has acted, on
the slice scoreboard's assertion "allocation of a way that was not reserved",
since the random start leaves the scoreboard's registers unknown; it was not
changed.

Top-19
------

The top's RTL changed only by the shift flags, so it was synthesized again
(29,953 cells at synthesis). CUGR left 29 units of overflow (limit 30, top-18:
7), and the route stage ended at +11.2 ps of setup and +8.8 ps of hold at FF on
extracted wires (+16.1 ps at SS). None of the three ECO rounds changed a cell.
The routed top has 39,313 cells (top-18: 39,494).

Sign-off of top-19 (``signoff run signoff/comoe_d2d.toml -j 8 --record`` on
commit c957793 with the top's rows for the scan-shift ERROR and the LEF
comparison taken out of ``signoff/pending``) ends SIGNOFF OPEN with 24 checks
passed::

    OPEN  bench        run/test=mixed_rate,phy_latency=4 (pending: random-slice traffic)
    OPEN  coverage, mutants   not judged while that run fails (pending)
    OPEN  gatesim      synth and final, test=data_stream,phy_latency=4, seeds 2 and 3: 0.9860
                       synth and final, test=mixed_rate,phy_latency=4 (the listed miss)
    OPEN  levels       comoe_slice: build/signoff/comoe_slice/report.json says OPEN

The gate-level ``ahb`` run of the routed netlist, whose chains shift for two
cycles during a waiting PHY-window read, now passes, and so does the LEF
comparison. Slack (+9.5 ps setup, +2.4 ps hold at FF), clocks, electrical,
crossings, equivalence, LVS, DRC (2,078 s), IR (1.31%), macros and goals
(1.0 flit per cycle each way, 15 cycles) pass.

Checks after sign-off
---------------------

``make -k scan-sim xsim flat-timing handoff RUN=top-19`` ran beside the top's
sign-off, and ``make targets`` after it.

- Flat timing: func SS setup +9.5 ps (+24.3 ps across slice edges) and hold
  +16.1 ps, func FF hold +2.4 ps, shift SS hold +16.1 ps and shift FF hold
  +2.4 ps, all four met with every loaded driver annotated.
- Hand-off: mesh budget +70.0 ps setup and +85.7 ps hold, AHB +62.1 and
  +103.1 ps; the four SDCs read back without warnings; 35 files.
- ``make scan-sim``: 8 chains of each level shifted and compared (1,253 to
  1,254 flops a chain in the slice, 11,023 to 11,032 over the strip), and all
  303 bits of the PHY inputs low in all 11,097 shift cycles of the top.
- ``make xsim``: no control output unknown from cycle 3 to 88.
- Targets: 16 passed, 2 failed: cells 374,225 (2.15 times the plan) and
  slice utilization 54.1% (7,526 of 13,901 um2) against 52%. The clock
  balance along the strip, missed by top-18 at 32.6 ps, reads 26.1 ps at SS
  and 28.9 ps at FF. Static IR VDD 1.73%, VSS 1.60%, VDDQ 0.39%.
- No release was cut.
