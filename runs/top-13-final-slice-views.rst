top-13: the strip on the final views of slice-13
================================================

The top was built from an empty build folder by the release run (``make
signoff THREADS=10 RUN=release-1.0``, commit 2b04ce0), on the final views of
slice-13. Against top-12 it routes against the slice's LEF as the slice was
finished, copies pdngen's fill patches onto the short M5 stubs at the ends'
edges so that no M6 shape bends, names the TX assembly's walk positions so that
synthesis keeps ``walk_position[0]``'s name, and runs the bench's mesh stop
without judging the port while ``scan_en`` is high and two edges after.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup WNS at SS (ps)
     - Hold WNS SS / FF (ps)
   * - 1_synth
     - 28,328
     -
     -
   * - 3_place
     - 33,113
     - +4.0
     - +9.0 (SS only)
   * - 4_cts, ends balanced and hold repaired
     -
     - +1.4
     - +35.5 / +25.0
   * - 5_route, global route
     -
     - -3.0
     - +33.9 / +19.3
   * - 5_route, extracted
     - 42,944
     - -166.0
     - +29.4 / +20.7
   * - 5_2_eco (28 cells to SLVT), 5_3_eco and 6_final
     - 42,944
     - +18.1
     - +29.4 / +20.3

Global route left 17 units of overflow against the stage's limit of 30, and
detailed routing ended with no violation; the route stage took 27.9 minutes
on 10 threads. Where the residual overflow lies was not read. As on top-12,
setup falls by some 160 ps from global route to the extracted wires.

Both ECO rounds found one pin over the flow's slew margin of 260 ps, and the
top's ECO leaves out the placement part that would move or add a repeater.
Timed on the final database at SS::

    repeater_554/A                        260.00  326.79  -66.79 (VIOLATED)

The net is ``ntc_tx[39]`` from ``u_slice4/ntc_tx[7]``: 39 fF of wire over
135 um to a repeater placed by the PHY end. It is over sign-off's limit of
0.32 ns, so the row ``comoe_d2d:electrical`` stays.

Clock tree
----------

The route stage's report, extracted wires, midway between early and late
arrivals (``u_phy`` is the PHY macro's own pin)::

    tree stage   clock groups at SS: registers from 780.2 to 818.0 ps, spread 37.9 ps, group means within 18.7 ps
    tree stage   clock groups at FF: registers from 502.2 to 530.9 ps, spread 28.6 ps, group means within 14.5 ps
    routed       clock groups at SS: registers from 736.4 to 781.6 ps, spread 45.2 ps, group means within 35.8 ps
    routed       clock groups at FF: registers from 478.1 to 504.3 ps, spread 26.2 ps, group means within 24.8 ps

.. list-table:: Routed group means (ps)
   :header-rows: 1

   * - Group
     - SS
     - FF
   * - inner end
     - 756.6
     - 491.6
   * - inner end, behind clock gates
     - 772.2
     - 498.0
   * - PHY end
     - 754.2
     - 491.4
   * - slices 0 to 7 (slice pin plus 275.9 or 172.1 ps inside)
     - 741.3 to 753.5
     - 492.3 to 502.9
   * - PHY pin
     - 736.4
     - 478.1

Over the slices and both ends these means lie 30.9 ps apart at SS and 11.5 ps
at FF (top-12: 58.4 and 36.3 ps over all groups). This report takes each slice
as its pin's arrival plus one fixed latency inside the slice. ``make
targets``, which averages the arrivals of the registers themselves through
both levels on the final databases, puts the slices and ends within 23.2 ps at
SS (753.7 to 776.9 ps) and 24.3 ps at FF (491.1 to 515.3 ps), and passes the
specification's 30 ps. The inner end's gated
registers are the latest group at SS, 15.6 ps behind its free ones, and slices
4, 6 and 7 the earliest. The routed branch wires were not compared with their
estimates.

Sign-off
--------

The release run's sign-off of the top read the top's own GDS, whose slice
cell is empty, and failed lvs and drc on ``comoe_slice is not drawn as in its
library``, and rtl on the 8 registers of the PHY end (see release-1.0). On the
same databases with the merged GDS (commit aa61d46), the whole run with
``--record`` gave::

    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    OPEN  electrical   11 of 13 items passed
    OPEN  rtl          5 of 6 items passed
    OPEN  goals        3 of 4 items passed
    SIGNOFF OPEN comoe_d2d (not signed off): 26 passed; open: rtl, electrical, goals

Setup slack was +17.1 ps and hold +20.3 ps over 46,762 timed endpoints,
static IR VDD 1.21%, VSS 1.60% and VDDQ 0.39%, and the power of the sustained
workload 343.5 mW with the slices and the PHY in it. The lvs items name no net
one by one: they give 0 shorts and 0 opens over 51,398 nets, of which VDDQ is
one with its own port.
