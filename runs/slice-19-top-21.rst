slice-19 and top-21: the VN arbiter compiles in Icarus again; a clock balance on the routed wires tried
=========================================================================================================

This build lays the top out anew on one RTL change and keeps the slice of
slice-19, whose RTL, flow and settings did not change. The VN arbiter's pause
logic read a bit of ``has_now`` by its loop index inside an ``always_comb``
loop, which Icarus 13 cannot elaborate, so ``make xsim`` failed at compile. It
now reads one data-ready flag a slice, assigned outside the loop. The routed
top came out with its slices and ends 38.4 ps apart at SS, against the plan's
30. A clock balance on the routed wires met the plan but cost flat timing 22
ps on a broadcast from the PHY end to slice 0, so it was taken out of the
build again and top-21 stands without it.

Changes
-------

- VN arbiter (commit bdf560b). ``has_data[s]`` is assigned in a generate loop
  as ``has_now[s][6] || has_now[s][7]``, and the pause logic reads it in
  place of the two bits. The logic is unchanged. On 2bdfa10 ``make xsim``
  stopped at compile ("A reference to a net or variable (`s') is not allowed
  in a constant expression"); on bdf560b it passes, with no control output
  unknown from cycle 3 to 88. A search of ``rtl/`` for continuously assigned
  arrays read by a loop index in a procedural loop found the same kind of read
  in ``comoe_egress_sched.sv`` and ``comoe_mesh_ingress.sv``. Icarus accepts
  those (one-dimensional, or both indices variable), and the whole RTL of both
  levels now compiles.
- Interface page (commit 13e4761). ``STATUS.FLUSHING`` rises three cycles
  after ``LINK_UP`` falls and stays high for 32 cycles (``FLUSH_CYCLES`` in
  ``comoe_phy_end.sv``). A link restart never leaves a data message without
  its tail at the mesh port, while a block reset can, and the mesh stop
  discards such a message when ``mesh_ready`` falls. The verification guide
  says that only ``restart_cut`` checks for an open data packet at
  ``mesh_out``.
- Clock balance (commit 9a0f207, out of the build again in 039e74a). The
  tree stage balances the ends to the slices on estimated wires, and top-21's
  tree stage had the group means within 17.9 ps at SS. The routed trunks, on
  the clock rule's double width, came out faster than estimated, and more so
  towards the PHY end: at SS the PHY end's registers moved from 813.4 to
  758.1 ps and slices 6 and 7 from 811.6 and 807.7 to 758.5 and 759.8 ps,
  while slices 0 and 1 moved by about 25 ps (reports
  ``4_cts.clock_groups.rpt`` and ``5_route.clock_groups.rpt``).
  ``flow/comoe_d2d/clock_balance.tcl`` moves the top's own tree buffers below
  the trunk (nodes, taps, entries, roots and delay buffers) between LVT, RVT
  and SLVT, one swap a round, taking the swap that most reduces how far the
  group means lie more than 20 ps ahead of the latest at SS and FF. A swap
  may lower a worst slack of the flow's timing only while it stays above
  5 ps. A flavour shares its cell's layout, so no wire changes. The step
  stops the flow if the means remain more than 30 ps apart.

Clock balance
-------------

At commit 9a0f207 the step ran at the end of the top's third ECO round. Three
swaps brought the group means from 42.2 to 20.0 ps apart at SS and from 33.9
to 24.3 ps at FF, and the flow's own timing, on the slice's views, improved::

    clock balance: before, cost 119.8 ps, group means within 42.2 and 33.9 ps at SS and FF
    clock balance: round 1, clock_node_north_north to R, cost 45.9 ps, group means within 27.9 and 27.5 ps
    clock balance: round 2, clock_node_south_south to SL, cost 5.3 ps, group means within 19.9 and 24.3 ps
    clock balance: round 3, clock_delay_u_phy_1 to R, cost 4.3 ps, group means within 20.0 and 24.3 ps
    5_4_eco_balance setup WNS 2.6 ps, TNS 0.0 ps at SS, hold WNS 31.9 ps TNS 0.0 ps at SS, hold WNS 7.4 ps TNS 0.0 ps at FF

``clock_node_north_north`` drives slices 6 and 7 and the PHY end, and
``clock_node_south_south`` drives slices 0 and 1 and the inner end. Flat
timing across both levels then missed (``make flat-timing`` on that
database)::

    flat func SS: setup WNS -7.6 ps TNS -17.3 ps, across slice edges -7.6 ps, hold WNS 24.5 ps TNS 0.0 ps, MISSED
    Startpoint: u_phy_end.link_active$_DFF_P_
    Endpoint: u_slice0/u_flush.drain_count[3]$_DFF_P_
                                  -7.6   slack (VIOLATED)

The PHY end's registers arrived 14.3 ps later and slice 0's 7.9 ps earlier,
so the broadcast of ``link_active`` across the strip into slice 0 lost the
22.2 ps of skew that had carried it (+14.6 ps before). The slice's views time
that input against the midpoint of the slice's own tree, so the flow did not
see the loss. The balance and this path pull against each other: at FF the
plan's 30 ps needs slice 0 and the PHY end brought at least 3.9 ps closer.
From the probe's steps (one of the PHY end's two BUFx12 to RVT: about
+12 ps at SS and +5 ps at FF; a slice's tap: +11.3 and +5.0), slowing only
``clock_entry_phy_end`` and the taps of slices 6 and 7 would meet 30 ps at
both corners and leave that path about +2.6 ps in flat timing. This estimate
was not run. The
top's sign-off on that database was stopped after slack, clocks and LVS had
passed. The step stays in the tree, run by hand, and the build goes back to
the third ECO round alone. An earlier version in a scratch session, which
could only slow the tap, entry, root and delay buffers, stopped at 30.4 ps at
SS after seven swaps, so the step's stop was seen to act. Each round times
every candidate at both corners, and the step took 22 minutes on 8 threads.

Data stream at L = 4
--------------------

The data stream was traced again on the RTL of 13e4761 (bench runs with
``+verilator+rand+reset+2 +verilator+seed+N``, N = 1 to 8, and bind-only
probes that change no figure). Only a strict rotation of the grants over the
four slices loses no word. Once the stream locks, each slice is granted every
12 cycles, in the cycle in which its third far-die credit arrives, and 95.7%
to 98.3% of the grants in the window have exactly one eligible data request.
Every lost word falls while the grant order is not yet a rotation: windows of
four consecutive grants that miss a slice number 22 to 44 in cycles 398 to
699, 0 to 10 in cycles 700 to 999 and none later. About half of the lost
words are slices with credits but no ready message, whose answers cannot
enter ingress while the eight shared entries hold flits for slices whose TX
partitions already hold two messages; the rest are data grants refused for
the TX-buffer writes of a second message that arrived close behind the first.
At seed 1, the only seed traced this far, the early answers come out of
rotation because the far die's first reads, sent while this die still hands
over its initial request credits, leave out of rotation. Why one start locks
into rotation sooner than another is not understood: handing the request
credits over first made the rate much lower (last row below).

Seven variants were built and measured in scratch copies, and none was kept:

.. list-table:: Data stream at L = 4, seeds 1 to 8, random start (RTL)
   :header-rows: 1

   * - Variant
     - Rates
     - Mean
   * - 13e4761
     - .9850 .9875 .9860 .9800 .9790 .9855 .9855 .9815
     - .9837
   * - ingress starts messages for slices with an empty TX partition first
     - .9850 .9875 .9860 .9765 .9790 .9855 .9855 .9735
     - .9823
   * - a data grant may leave both holding entries full
     - .9810 .9890 .9655 .9895 .9895 .9820 .9745 .9800
     - .9814
   * - a slice paused only while it also holds single-flit messages
     - .9725 .9875 .9775 .9860 .9735 .9655 .9805 .9810
     - .9780
   * - as above, but the arbiter still returns to the refused data request
     - the same as 13e4761 at every seed
     - .9837
   * - as above, and also returning to data messages that wait for far-die credits
     - .9760 .9835 .9560 .9850 .9545 .9835 .9815 .9800
     - .9750
   * - initial credits handed over channel by channel, request channels first
     - .9495 .9640 .9420 .9485 .9505 .9510 .9485 .9605
     - .9518

Deferring an ingress write into a slice during a data grant's reads was
judged from the traces and not built: a pick is written into its slice 6 to
13 cycles later, and ingress learns of a grant only 2 cycles after it, so
every write that meets a grant's reads is committed before the grant exists.
Committing grants 6 cycles earlier would make the credit loop that the
arbiter sees at least 30 cycles, which caps four slices at 0.8 flit per
cycle.

Runs
----

- Slice-19 stands: its RTL, flow and settings did not change, so every stamp
  of the slice matched and ``make top-gds`` rebuilt nothing of it but the GDS
  stream, whose rule follows file dates and which a new checkout redoes.
- Top-21 (commit bdf560b, ``make top-gds`` from 05:45 UTC) was synthesized
  anew (29,641 cells, top-20: 29,451), placed at -1.5 ps and built its tree
  at -7.0 ps. Global route left 16 units of overflow (top-20: 26, limit 30),
  detailed route ended without a violation after five iterations (the route
  stage took 46 minutes on 8 threads), and the extracted wires read -4.6 ps. The first ECO round
  moved 9 cells to SLVT (+1.7 ps); the second and third changed nothing.
- Its third round ran again with the clock balance (commit 9a0f207, from
  08:16 UTC), from the same second-round database, whose stamps matched, and
  once more without it (commit 039e74a, from 09:05 UTC). The routed top has
  38,894 cells.

.. list-table:: Top stages (ps; setup at SS, hold at FF)
   :header-rows: 1

   * - Stage
     - top-20
     - top-21
   * - place
     - +2.5
     - -1.5
   * - tree
     - -4.7; +15.0
     - -7.0; +15.0
   * - global route (overflow)
     - -16.7 (26)
     - -24.4 (16)
   * - route, extracted
     - -17.7; +11.0
     - -4.6; +7.4
   * - finish
     - +5.5; +11.0
     - +1.7; +7.4

Sign-off
--------

Sign-off of slice-19 on the RTL of 13e4761 (``signoff run
signoff/comoe_slice.toml -j 6 --record``) ends SIGNOFF OPEN with 24 checks
passed, open only on pending rows, with the same figures as on the RTL of
top-20 (``runs/signoff.csv`` did not change)::

    OPEN  bench      run/test=data_stream,phy_latency=4: 0.9850
    OPEN  gatesim    synth and final, test=data_stream,phy_latency=4, from seed 1,
                     seed 2, seed 3 and all ones
    OPEN  coverage, mutants   not judged while that run fails

Sign-off of top-21 (``signoff run signoff/comoe_d2d.toml -j 8 --record`` on
commit 039e74a) ends SIGNOFF OPEN with 23 checks passed, open only on pending
rows::

    OPEN  bench      run/test=data_stream,phy_latency=4: 0.9850
                     run/test=mixed_rate,phy_latency=4: 0.9980 out, 1.0000 in
    OPEN  gatesim    synth and final, the same two runs from every start
    OPEN  coverage, mutants   not judged while those runs fail
    OPEN  goals      bench_rx_flits_per_cycle 0.997 (at least 1)
    OPEN  levels     comoe_slice: no run of its own has judged this GDS

Slack passes at +12.1 ps setup at SS (``mesh_in_flit[251]`` into
``u_inner.u_mesh_ingress.shared_class[6][1]``; the ten worst setup paths are
all port paths) and +0.2 ps hold at FF (``mesh_out_crd_chan[1]`` into
``u_inner.fwd_crd_chan[1]``; top-20: +5.9 ps). Clocks (port skew 28.8 ps at
SS, clock slew 30.6 ps at TT), LVS, DRC (1,769 s), IR (VDD 1.24%), macros,
equivalence, rtl and the other goals pass. Sign-off's power figure for the
top reads 116.3 mW, 100.0 mW of it the slices' and the PHY's views.

Checks after sign-off
---------------------

``make -k scan-sim xsim flat-timing handoff RUN=top-21`` ran beside the top's
sign-off, and ``make targets`` after it.

- Flat timing: func SS setup +12.1 ps (+15.1 ps across slice edges) and hold
  +23.6 ps, func FF hold +0.2 ps, shift SS hold +23.6 ps and shift FF hold
  +0.2 ps, all four met with every loaded driver annotated.
- Hand-off: mesh budget +63.9 ps setup and +78.7 ps hold, AHB +65.0 and
  +100.4 ps; the four SDCs read back without warnings; 35 files.
- ``make scan-sim``: 8 chains of each level shifted and compared (1,253 to
  1,254 flops a chain in the slice, 10,993 to 11,002 over the strip), and all
  303 bits of the PHY inputs low in all 11,067 shift cycles of the top.
- ``make xsim`` passes: no control output unknown from cycle 3 to 88, 12
  ingress credits returned.
- Targets: 14 passed, 4 failed: cells 373,806 (2.15 times the plan), slice
  utilization 54.1% against 52%, and the clock balance, 38.4 ps at SS and
  33.8 ps at FF against 30 (top-20: 26.2 and 26.8 ps). Static IR VDD 1.66%,
  VSS 1.60%, VDDQ 0.39%. A first ``make targets`` that ran while the top's
  sign-off still wrote its report failed the IR row for the missing report,
  and passed it once the report was there.
- CI (``.ci/run`` in a fresh clone with an empty ``HOME``) passed on 4b489a1
  in 14 minutes 24 seconds.
- No release was cut.

What was not checked
--------------------

- The data stream's window opens at cycle 397 of the run, before this die
  has handed over its initial credits (cycle 474 at every seed, the bench's
  own ``initial_credits_done``), which the interface page's sustained window
  waits for. The test was not changed; 9 to 16 of the 25 to 42 lost words per
  seed have their grant before cycle 474.
- The reported-only second phase of the data stream, over slices 4 to 7,
  reads 0.9035 at seed 5 with the random start, a steady pattern over the
  whole window that the bench files under arbitration. It was not traced.
- The reference model and the transmit cycle model do not model the slice
  pause.
- Sign-off's power figure of the top was not traced to its cause between
  runs: 344.5 mW for top-20 and 116.3 mW for top-21, with the same slice
  views (116.9 mW for top-18 and 343.8 mW for top-19 in ``runs/signoff.csv``).
- The top's hold at FF is +0.2 ps at sign-off and in flat timing, on a
  mesh-port path. The flow's own timing reads +7.4 ps at worst there, and its
  ECO rounds, whose hold target is 9 ps, found one path below that target and
  swapped no cell for it.
