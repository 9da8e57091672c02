slice-13: the slice with its SRAMs clear of the row rails
=========================================================

The slice was built from an empty build folder by ``make signoff THREADS=10
RUN=release-1.0`` on commit 2b04ce0 (release run, see release-1.0). Against
slice-12 it moves the TX SRAM to y 39.12 um and the scoreboard SRAM to
y 4.512 um, so that each halo edge lies at least 80 nm from a row rail, and
sizes the output port buffers for a load of 45 fF. The RTL is that of
slice-12.

On slice-12 the TX SRAM's halo ended 4 nm below the VDD rail at y 88.02 um,
pdngen left that rail without strap vias along the SRAM, and the rail was fed
from one end over 38.9 um. The floorplan check's rail-feed test on the routed
slice-13 gives::

    ok: 459 rail segments, each within 3.86 um of a strap via

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup WNS at SS (ps)
     - Hold WNS SS / FF (ps)
   * - 1_synth
     - 25,554
     -
     -
   * - 3_place
     - 32,055
     - +0.9
     - +26.0 (SS only)
   * - 4_cts
     - 37,319
     - +0.2
     - +9.2 / +8.4
   * - 5_route, global route, then two repair rounds
     -
     - -47.9, -57.4, +71.3
     - -2.0 / -6.1
   * - 5_route, extracted
     - 40,269
     - +51.4
     - +3.1 / -2.8
   * - 5_2_eco (108 cells to RVT and 3 delay cells for hold, 19 drivers upsized), extracted
     - 40,272
     - +51.1
     - -2.4 / -0.2
   * - 5_3_eco (18 cells to RVT, 1 net split for slew) and 6_final, extracted
     - 40,273
     - +48.8
     - +5.6 / +1.2

Detailed routing ended with no violation after 12 minutes on 10 threads; the
route stage took 51.6 minutes and each ECO round about 16. The second repair
round at global route lifted setup above the floor of -35 ps, so the stage did
not stop. The views hold 2,148 band shapes of the pins' own wires in their
ports and 1,722 M3 and 264 M5 shapes of other nets as obstructions, each
corner written in a session of its own.

Sign-off
--------

A whole run of the routed slice (``signoff run signoff/comoe_slice.toml -j 4``
with its own output folder, before the release run's own) passed 28 checks.
Static IR dropped 0.41% on VDD and 0.38% on VSS against the slice's 1.0%
(slice-12: 1.96% on VDD), and the ir check failed only on the pending row
``comoe_slice:ir``, under which nothing failed any more. The row was then
removed::

    PASS  drc          3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    FAIL  ir           2 of 3 items passed
            fail pending/*: nothing fails under the pending row comoe_slice:ir: remove the row
    SIGNOFF FAIL comoe_slice (not signed off): 28 passed; failed: ir

Setup slack at sign-off was +50.9 ps and hold +1.2 ps, over 42,012 timed
endpoints, and the power of the sustained workload 28.5 mW.
