slice-19 and top-22: a clock trim on the routed wires
=====================================================

Top-22 is top-21 with one more step at the end of its third ECO round. The
routed trunks of top-21 put the slices and ends 38.4 ps apart at SS and
33.8 ps at FF (``make targets``), against the plan's 30 ps. The new step
slows the tree buffers that feed the earliest groups alone and meets the plan
at both corners, with flat timing still met. The RTL and the slice are those
of top-21 and slice-19.

Cause and fix
-------------

The tree stage balances the strip on estimated wires, and top-21's tree stage
had the group means within 17.9 ps at SS. The trunks route on the clock
rule's double width and come out faster than estimated, more so towards the
PHY end: at SS the PHY end's registers moved from 813.4 to 758.1 ps and
slices 6 and 7 to 758.5 and 759.8 ps (run record slice-19 and top-21).

A search over the whole tree (``flow/comoe_d2d/clock_balance.tcl``, commit
9a0f207) had met the plan on top-21 by also speeding up the node above
slices 0 and 1 and the inner end, but flat timing then missed by 7.6 ps from
the PHY end's ``link_active`` into slice 0, a path that lives on the PHY end
arriving early. ``flow/comoe_d2d/clock_trim.tcl`` (commit 909793f) therefore
only slows: where every group below a slice's tap or an end's entry buffer
arrives more than 30 ps ahead of the latest group at SS, that buffer moves
from LVT to RVT. A flavour shares its cell's layout, so no wire changes.
The step stops the flow if the flow's own timing misses after it.

Before it went into the flow, the three swaps were tried on top-21's final
database, with make targets on a copy and flat timing on the netlist with
the three masters changed. They read 26.7 ps at SS and 29.0 ps at FF, and
flat func SS setup +2.7 ps, which the build then reproduced.

Run
---

``make top-gds`` on 909793f (from 10:29 UTC) redid only the top's third ECO
round and finish, since every earlier stamp matched. The round's timing ECO
changed nothing, as on top-21, and the trim read::

    clock trim: clock_entry_phy_end from BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_R, its groups 33.2 and 42.1 ps ahead of the latest at SS
    clock trim: clock_tap_u_slice6 from BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_R, its groups 41.8 ps ahead of the latest at SS
    clock trim: clock_tap_u_slice7 from BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_R, its groups 40.5 ps ahead of the latest at SS
    5_4_eco_trim setup WNS 1.7 ps, TNS 0.0 ps at SS, hold WNS 23.5 ps TNS 0.0 ps at SS, hold WNS 7.4 ps TNS 0.0 ps at FF

The step's own group means (the inner end split into its gated and ungated
registers, each slice at its view's mid insertion) went from 42.1 to 30.4 ps
apart at SS and from 33.8 to 28.9 ps at FF. The routed top keeps its 38,894
cells.

.. list-table:: Top-21 and top-22 (ps)
   :header-rows: 1

   * - Figure
     - top-21
     - top-22
   * - clock balance at SS, make targets
     - 38.4
     - 26.7 (769.4 to 796.1)
   * - clock balance at FF, make targets
     - 33.8
     - 29.0 (499.2 to 528.2)
   * - sign-off worst setup at SS
     - +12.1
     - +8.7 (output to ``scan_out[4]``)
   * - sign-off worst hold at FF
     - +0.2
     - +1.4
   * - flat func SS setup (across slice edges)
     - +12.1 (+15.1)
     - +2.7 (+2.7)
   * - flat func FF hold
     - +0.2
     - +1.4
   * - mesh budget setup, hold
     - +63.9, +78.7
     - +63.1, +79.5
   * - AHB budget setup, hold
     - +65.0, +100.4
     - +64.2, +101.2

Sign-off and checks
-------------------

Sign-off of top-22 (``signoff run signoff/comoe_d2d.toml -j 8 --record`` on
909793f) ends SIGNOFF OPEN with 23 checks passed, open only on the pending
rows of top-21: the data stream at L = 4 (0.9850) and ``mixed_rate`` (0.9980
out, 1.0000 in) on RTL and netlists, coverage and mutants not judged while
they fail, the receive goal at seed 1 (0.997) and the slice level. Slack,
clocks (port skew 24.4 ps at SS, clock slew 30.6 ps at TT), LVS, DRC, IR
(VDD 1.23%, VSS 1.24%, VDDQ 0.39%), power (116.3 mW) and the rest pass. The
worst setup is now the output path from the PHY end's
``u_vn_arbiter.far_credit[230]`` to ``scan_out[4]`` in mode func, +8.7 ps,
which the later PHY end clock shortens.

``make -k scan-sim xsim flat-timing handoff RUN=top-22`` ran beside sign-off,
and ``make targets`` after it.

- Flat timing met in all four sessions: func SS setup +2.7 ps and hold
  +23.5 ps, func FF hold +1.4 ps, shift SS hold +23.5 ps, shift FF hold
  +1.4 ps. The worst setup is the path from ``u_phy_end.link_active`` into
  slice 0's ``u_flush``.
- Hand-off: mesh budget +63.1 ps setup and +79.5 ps hold, AHB +64.2 and
  +101.2 ps; the four SDCs read back without warnings.
- ``make scan-sim`` and ``make xsim`` pass, as on top-21.
- Targets: 16 passed, 2 failed (cells 373,806, 2.15 times the plan; slice
  utilization 54.1% against 52%). Static IR VDD 1.66%, VSS 1.60%, VDDQ
  0.39%.
- CI (``.ci/run`` in a fresh clone with an empty ``HOME``) passed on 5ef4bfd
  in 17 minutes 17 seconds.

Coverage and mutants without the failing runs
---------------------------------------------

Sign-off judges neither coverage nor mutants while a bench run fails. To see
what they would give, ``signoff run --only lock,design,bench,mutants,coverage``
ran on a scratch clone of 5ef4bfd whose design files left out the data stream
at L = 4 and, at the top, ``mixed_rate`` (not a sign-off of record; its only
failures were the pending rows with nothing under them)::

    comoe_slice mutants all      96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
    comoe_slice mutants control  95 % (at least 70), 19 of 20 caught
    comoe_d2d   mutants all      93.333 % (at least 85), 28 of 30 caught (1 set aside)
    comoe_d2d   mutants control  100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

Coverage passed with 99.6% of lines and 99.2% of branches at the slice and
99.8% and 99.3% at the top. The slice's survivors 19 (a tail on vc 0 never
clears ``data_open[0]`` in ``comoe_lookup``) and 101 (entry 2 of the
scoreboard's pending allocations keeps a shifted word) were both reachable by
legal inputs, and two new phases of the ``scoreboard`` test catch them (see
the verification guide, section Mutants). Each failed on a copy of the RTL
with the mutant applied by hand and passes on the unchanged RTL, and the
same scratch check on the new bench caught 30 of 30 and 20 of 20 at the
slice. The top's survivors 0 and 26 are the verification guide's top 0 and
top 25, and the same check at the top on the new bench gave the same two.

On commit 7852546, with the new phases, ``signoff run --only bench,gatesim``
of both levels failed only on the pending rows: at the top the data stream
at L = 4 and ``mixed_rate`` on RTL and on both netlists from every start (13
of 15 and 20 of 24 items passed), at the slice the data stream at L = 4 (14
of 15 and 22 of 24). CI passed on 7852546 in 19 minutes 20 seconds.

What was not checked
--------------------

- The slice was not signed off again: its database, views and RTL are those
  of its sign-off on the RTL of top-21 (SIGNOFF OPEN, 24 passed).
- Flat setup at SS is down to +2.7 ps. The step's rule keeps the PHY end
  later than before, so a future top whose routed PHY end arrives still
  earlier relative to slice 0 must be checked in flat timing before the trim
  is trusted; the flow's own timing does not see this path, because the
  slice's views time it against the slice's mid insertion.
- No release was cut.
