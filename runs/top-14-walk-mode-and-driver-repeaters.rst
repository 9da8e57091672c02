top-14: the TX assembly's walk mode and repeaters beside the slice outputs
========================================================================

The top was rebuilt from synthesis on the final views of slice-13, whose
stamps were unchanged, by ``make THREADS=10 top-gds`` at commit d58a08c. That
make stopped before the merged GDS, whose rule named the slice's build folder
by a variable that was not yet set when the rule was read; with the variable
set in ``flow/comoe_d2d.mk`` the merge then ran on the same databases. The run
takes two changes against top-13, each aimed at one of its listed misses.

- ``comoe_d2d:rtl``. Synthesis had merged the registers ``request_due`` and
  ``walk_mode[0]`` of the TX assembly, which hold the same value from reset in
  every cycle, into one flop named ``request_due``. Sign-off's comparison
  starts the RTL's two registers from independent states, so it found the
  walk's next positions (``walk_position`` bits 0, 4 and 6 to 9) and the two
  credit fields of the transmit register (``tx_register[242]`` and ``[247]``)
  different. A synthesis of the TX assembly alone showed the merge (14 flops,
  none for ``walk_mode[0]``). ``request_due`` is now ``walk_mode ==
  WALK_OTHERS``, and the same synthesis keeps all 14 registers under their
  RTL names. The top's bench, mutants and coverage passed on the change
  (``signoff run --only lock,design,bench,mutants,coverage``).
- ``comoe_d2d:electrical``. The channel repeaters skip the channel next to
  their driver, so a slice output on one edge whose loads lie past the slice's
  other edge drove a whole slice height of wire. A step of the top after
  global placement (``flow/comoe_d2d/global_place.tcl``) puts a
  ``BUFx8_ASAP7_75t_L`` just outside the slice's edge at every slice output
  whose nearest load lies more than 60 um away: 134 nets, whose nearest loads
  had lain 145.9 um away on average.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup WNS at SS (ps)
     - Hold WNS SS / FF (ps)
   * - 1_synth
     - 28,334
     -
     -
   * - 3_1_global
     - 30,299 (1,400 channel repeaters on 254 nets, then 134 beside slice outputs)
     -
     -
   * - 3_place
     - 33,229
     - +0.3
     - +8.9 (SS only)
   * - 4_cts, ends balanced and hold repaired
     - 43,098
     - +0.4
     - +30.3 / +25.0
   * - 5_route, global route
     -
     - -23.0
     - +26.9 / +19.1
   * - 5_route, extracted
     - 43,098
     - -65.9
     - +21.3 / +16.5
   * - 5_2_eco (36 cells to SLVT, 5 to RVT), 5_3_eco and 6_final
     - 43,098
     - +12.0
     - +21.3 / +16.5

The tree stage took 32.5 minutes and the route stage 27.9 minutes, on 10
threads. Global route left 26 units of overflow against the stage's limit of
30 (top-13: 17); CUGR writes no congestion markers, so where they lie was not
read, and detailed routing ended with no violation after five iterations. Both
ECO rounds found no pin over the flow's slew margin of 260 ps (top-13: one, at
326.8 ps).

Clock tree
----------

The route stage's report on the extracted wires::

    routed       clock groups at SS: registers from 746.3 to 787.6 ps, spread 41.3 ps, group means within 32.5 ps
    routed       clock groups at FF: registers from 486.5 to 511.3 ps, spread 24.8 ps, group means within 24.8 ps

This report takes each slice as its pin's arrival plus one fixed latency inside
the slice (275.9 ps at SS, 172.1 ps at FF); slices 4, 6 and 7 are the earliest
at SS (747.9 to 749.2 ps) and the inner end's gated registers the latest
(778.8 ps). ``make targets``, which averages the registers' own arrivals
through both levels, puts the slices and ends within 25.4 ps at SS (761.9 to
787.3 ps) and 25.7 ps at FF (498.1 to 523.8 ps), against the specification's
30 ps.

Project checks
--------------

On the final databases of top-14 and slice-13:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make scan-sim-top``
     - SCAN PASS, 8 chains of 10,444 to 10,453 flops, 258 held bits low
   * - ``make xsim``
     - XPROP PASS, no control output unknown from cycle 3 to 88
   * - ``make flat-timing``
     - met: func SS setup +13.1 ps and hold +17.9 ps, func FF hold +1.2 ps,
       shift SS hold +21.3 ps, shift FF hold +9.6 ps, no driver without
       parasitics
   * - ``make handoff``
     - SDC read-back of both modes of both levels without warnings; mesh budget
       setup +117.9 ps and hold +121.5 ps (524 pins, 35 without a timing arc),
       AHB +44.8 and +175.7 ps (90 pins, 1 without an arc)
   * - ``make targets``
     - 17 of 18 pass; the cell count fails at 365,282 (43,098 + 8 x 40,273),
       2.10 times the plan

Cells by class at the top (``scripts/cell_classes.py``): 7,461 flops, 20,847
logic, 1,875 clock tree, 7,894 hold cells, 4,442 repair buffers and repeaters,
579 ties; 5,122 of the 6,008 scan hops between flops on one leaf clock net
carry a hold cell (top-13: 5,132 of 6,012).

Sign-off
--------

A first whole run of the top (``--record``, at commit d58a08c with the
pending rows of top-13) found rtl and electrical passing but for those rows,
which then failed as stale, and failed ``levels``: the slice's last sign-off
report listed ``rtl/top/comoe_tx_assembly.sv`` among its inputs, which had
changed since. It was stopped, the two rows were removed (commit 0700db1),
and the slice was signed off again on its unchanged databases::

    SIGNOFF PASS comoe_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The whole run of the top with ``--record`` then gave::

    PASS  equiv        6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        39 of 39 items passed
    PASS  rtl          7 of 7 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           3 of 3 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    OPEN  goals        3 of 4 items passed
            fail bench_tx_flits_per_cycle: 0.9905 (at least 1)
    SIGNOFF OPEN comoe_d2d (not signed off): 28 passed; open: goals

The rtl comparison now pairs every register; 32 of 31,743 compare points rest
on 20,000 random cycles, as sign-off's note says. Setup slack was +5.1 ps and
hold +19.1 ps over 46,762 timed endpoints (top-13: +17.1 and +20.3 ps), the
power of the sustained workload 343.6 mW, and static IR::

    drop/VDD 1.093 % (at most 2), 7.65 mV at u_slice2 (71.01, 370.527)
    drop/VSS 1.2789 % (at most 2), 8.95 mV at hold5845 (141.723, 45.09)
    drop/VDDQ 0.387 % (at most 2), 2.71 mV at u_phy (74.12, 1160.32)

(top-13: 1.21, 1.60 and 0.39%). The IR maps in ``runs/pictures`` are drawn
from this run's voltage files by ``scripts/ir_map_png.py``. The lvs items give
0 shorts and 0 opens over 51,568 nets and every one of the 637 ports labelled
on its pin; they name no net one by one, so no line shows VDDQ alone, and the
ir and grid checks judge it as a rail of its own. ``make targets`` on these
reports gives the static IR of both levels as VDD 1.50% (0.41 slice + 1.09
top), VSS 1.66% (0.38 + 1.28) and VDDQ 0.39%.

The top is not signed off: the sustained workload's 0.9905 flit per cycle out
against 1.0 is the one open item (``comoe_d2d:goals`` and ``throughput`` in
``signoff/pending``). ``signoff run --release`` was not run on top-14, since
its bars allow no open item.
