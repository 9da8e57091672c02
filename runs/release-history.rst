Release history
===============

Comoe-D2D is built and signed off at two levels, the ordering slice
(``comoe_slice``) and the top (``comoe_d2d``). This record keeps the state of
the last sign-off and of each release. The run records named here hold the
tool's lines and the figures before and after.

State at commit 1d2174b
-----------------------

The slice is signed off. The top is not, on one open goal of its sign-off (the
sustained workload). Flat timing across the levels is met.

Both levels were signed off from commit 1d2174b with ``--record`` (`slice-15,
slice-16 and top-16 <slice-15-top-16.rst>`_, section Completion). The slice
(slice-16) gives SIGNOFF PASS (28 passed). The top (top-16, on slice-16's
views) gives SIGNOFF OPEN (28 passed, open: goals), because the sustained
workload reaches 0.9905 flit per cycle out against the specification's 1.0,
which three changes of the design did not reach in simulation.

Flat timing across both levels, missed in release 1.1 by 2.3 ps of hold, is
met in both modes and corners (worst +1.4 ps of hold at FF, +7.6 ps of setup
at SS) after three fixes:

- the slice's Liberty views now take the top's clock transition and derated
  check margins (they had let the top read hold into the slices 16.8 ps better
  than flat timing),
- the flat check's port-budget reference is made again for each top,
- in mode ``shift`` the flat check lets every clock gate's clock pass (OpenSTA
  had left every gated register untimed there).

The project's target checks pass but the cell count (2.07 times the plan).
Both misses are in ``signoff/pending`` with their figures and causes.

Closed:

- the specification, the interface page, the review table and the integration
  notes, the Murphi models and the Python reference model with its tests,
- the whole RTL of both levels at full size, frozen at commit 6fc71df with five
  post-freeze changes (README, section RTL freeze), and the testbench with all
  twelve of its runs passing, with coverage and mutants passing on both levels
  (CI),
- the slice from RTL to GDS and views (slice-16), signed off with SIGNOFF PASS
  and ``--record`` on commit 1d2174b (slice-14 also with ``--release`` in
  release 1.1),
- the top at the strip's outline on the slice's final views (top-16), routed
  without a violation. Every check of its sign-off passes but goals: setup and
  hold in both modes and corners, slew, the register comparison with the RTL,
  equivalence, gate-level simulation, lvs and drc on the merged GDS, static IR,
  macros, grid and levels,
- flat timing across both levels in both modes at SS and FF (``make
  flat-timing`` on slice-16 and top-16),
- the scan-shift simulation through every chain of both routed levels, the
  four-state reset simulation, and the targets of ``make targets`` but the cell
  count (slice-16 and top-16),
- the hand-off views of both levels by ``make handoff``, with stand-alone SDC
  per mode, a manifest and a port-budget check (top-16),
- the top's hold cells, out of line in top-14 (7,894, on 5,122 of 6,008 scan
  hops within one leaf clock net). With the tree stage's hold margin at 15 ps,
  top-16 has 2,426, on 1 of 6,001 such hops.

Open, and listed in ``signoff/pending`` with figures and causes:

- the sustained workload (0.9905 out against 1.0). Three changes of the TX
  buffer were simulated and none reached 1.0, so the top is not signed off.
- the cell count (359,913 against about 174,000, 2.07 times). The function
  alone is 230,164 cells.

Open and not in the pending list, since sign-off does not judge them:

- The top's global route leaves 16 units of overflow in top-16 (limit 30,
  release 1.1: 22) for the detailed router, which ends clean. The router's
  bottleneck is M4 at gcell (92, 14) in the inner end's mesh ingress logic.
  In top-15, ``make top-overflow`` placed them: 8 on M7 in the PHY end, where
  two clock nets of the PHY end's tree run along the M7 supply straps, 7 on M5
  at the slices' pin rows in the channels, and 3 on M4 in the mesh ingress
  logic of the inner end (`release-1.1 <release-1.1.rst>`_). A global route of
  top-15's tree stage with the clock nets allowed on M5 and lower adjustments
  on M4 and M5 left 1 unit but drew the SS group means 34.0 ps apart, past the
  30 ps target (`slice-15, slice-16 and top-16 <slice-15-top-16.rst>`_). It
  was not built.
- Sign-off's lvs items name no net, so no line of its report shows VDDQ on its
  own. They give no short and no open over all 46,087 nets of the top, and the
  ir check judges VDDQ as a rail of its own (0.39%). Its IR map is one point,
  the PHY's one supply terminal in sign-off's voltage file.
- The flow's own setup figure at the top's route stage includes the reset
  bypass of mode shift timed at the functional period (-145.3 ps before the
  ECO on top-16), which sign-off times in mode shift at the tester's period.
  The first ECO round took it with the other endpoints to +0.5 ps by 50 swaps
  to SLVT.

Release 1.1
-----------

Release 1.1 is commit 6b77a61, built by ``make signoff THREADS=10
RUN=release-1.1 SIGNOFF_ARGS=--record`` from a clean checkout on an empty build
folder, on a new machine, in 4 hours 18 minutes (01:53 to 06:11 UTC,
`release-1.1 <release-1.1.rst>`_). It differs from the builds before it in one
setting, the top's tree-stage hold margin (15 ps in place of 25). Verdicts::

    SIGNOFF PASS comoe_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN comoe_d2d (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

``signoff run --release``, in output folders of their own on the same
databases::

    SIGNOFF PASS comoe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL comoe_d2d (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults

Under the release bars nothing may stay open, so the top's open goal fails
there. Every other check of the top passed. The slice is signed off at release
1.1. The top is not, and these are the listed misses, each in
``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - Miss
     - Figure
     - Cause
   * - Sustained workload
     - 0.9905 flit per cycle out against 1.0
     - grants held back by TX-buffer writes, the path from ingress pick to
       grant, and data flits interleaved at ingress
   * - Cell count
     - 359,570 against about 174,000
     - the function alone is 230,164 cells, and the other classes were not
       traced to a cause of their own
   * - Flat timing, hold at FF
     - -2.3 ps on 11 endpoints across both levels
     - the top's hold margin of 15 ps at the slices' input pins against the
       slice's Liberty view, and the slice's +0.3 ps of own hold margin, each
       below what flat timing needs

Flat timing was met after the release, on the builds of commit 1d2174b with
the flat check of the commit after it (above).

Release 1.0
-----------

Release 1.0 is kept as it was written. Release 1.1 supersedes its figures.

Release 1.0 is commit 2b04ce0, built by ``make signoff THREADS=10
RUN=release-1.0`` from a clean checkout on an empty build folder (`release-1.0
<release-1.0.rst>`_). The slice is signed off at it. The top is not. Its
sign-off in the release run failed on lvs and drc, since sign-off then read the
top's GDS without the slice's layout, and on rtl. From commit aa61d46 sign-off
reads the merged GDS, and the whole run of the top on the release run's
databases ends in SIGNOFF OPEN, with lvs and drc passing. ``signoff run
--release`` gave SIGNOFF PASS on the slice. On the top, electrical and rtl
failed under the release bars, which allow no open item, so its verdict is
SIGNOFF FAIL. Its drc and goals had not ended when this note was written. The
listed misses, each in ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - Miss
     - Figure
     - Cause
   * - Top rtl comparison
     - 8 of 7,616 registers of the PHY end
     - not found, and not the flop names
   * - Top slew
     - 0.327 ns against 0.32 at ``repeater_554/A``
     - a slice output's wire runs 135 um to its repeater, which the top's ECO
       does not move
   * - Sustained workload
     - 0.9905 flit per cycle out against 1.0
     - grants held back by TX-buffer writes, the path from ingress pick to
       grant, and data flits interleaved at ingress
   * - Cell count
     - 365,128 against about 174,000
     - the function alone is 230,158 cells, and hold cells at the top are out
       of line

After release 1.0
~~~~~~~~~~~~~~~~~

The top was rebuilt as top-14 (commit d58a08c, `top-14
<top-14-walk-mode-and-driver-repeaters.rst>`_) on the release's slice views,
with two changes. The TX assembly's ``request_due`` is derived from the walk
mode, since synthesis had merged it with ``walk_mode[0]``, and sign-off's
comparison, which starts the RTL's registers from independent states, found the
8 registers different. Top-14's rtl check pairs every register. A step after
global placement puts a repeater beside every slice output whose nearest load
lies more than half a slice away, which takes the slew pin (0.327 ns on top-13)
under the limit. The slice was signed off again (SIGNOFF PASS), since its
sign-off lists the top's RTL among its inputs, and the top's whole run gives
SIGNOFF OPEN with goals alone open (``runs/signoff.csv`` holds both runs'
figures). No new release was cut, because top-14 was built by ``make`` on the
release's build folder with the slice's stages unchanged, not from a clean
checkout. The misses that remained were the sustained workload and the cell
count (365,282 cells on top-14). Release 1.1 then rebuilt both levels from a
clean checkout.
