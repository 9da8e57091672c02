release-1.0: make signoff from a clean checkout
===============================================

``make signoff THREADS=10 RUN=release-1.0`` ran on a new checkout of commit
2b04ce0 with an empty build folder, building slice-13 and top-13 from their
RTL. It ran twice:

- The first run built both levels to GDS and their views, from 12:02 to 14:40
  (the slice to its views by 13:37, the top to its final database by 14:37), and stopped in
  the hand-off when the merge of the slice's GDS into the top's wrote an empty
  slice cell (``merge_gds: cell comoe_slice has no layout``). KLayout reads the
  top's empty slice cell as a normal cell, so the merge skipped the slice's
  layout.
- Commit 313f188 marks that cell as a ghost cell before the merge and removes
  the stale pending rows. The second run, from 15:13 to 16:24, found every
  stage's inputs unchanged, yet ran the top's finish stage, its GDS and views
  again, because make found the final database missing or older than its
  stamp after the first run's stop (not traced further). The finish gave the
  same figures (setup +18.1 ps at SS, hold +29.4 and +20.3 ps, 42,944 cells).
  It then ran the hand-off, both levels' sign-off and the project's checks.

Verdicts::

    SIGNOFF PASS comoe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL comoe_d2d (not signed off): 25 passed; failed: rtl, drc, lvs; open: electrical, goals; not applicable: frozen, antenna, rebuilt, faults

.. list-table:: Project checks of the release run
   :header-rows: 1

   * - Check
     - Result
   * - ``make handoff``
     - pass: SDC of both levels read back without warnings; port budgets met,
       mesh +127.4 ps setup and +130.6 ps hold, AHB +65.6 and +173.6 ps
   * - ``make scan-sim``
     - pass: slice 8 chains of 1,189 to 1,190 flops, top 8 chains of 10,444
       to 10,453 flops through all slices, 258 held bits low in every cycle
   * - ``make xsim``
     - pass: no control output unknown from cycle 3 to 88
   * - ``make flat-timing``
     - met: func SS setup +17.1 ps (+74.4 ps across the slices' edges), hold
       +17.9 ps; func FF hold +1.2 ps; shift SS hold +29.4 ps; shift FF hold
       +9.6 ps; no loaded driver without parasitics
   * - ``make targets``
     - 17 passed, 1 failed: the cell count, 365,128 against about 174,000;
       slice utilization 52.0%, channels 5.94 um, aspect 8.33:1, SLVT 2.5%,
       clock balance of the slices and ends 23.2 ps at SS and 24.3 ps at FF,
       static IR over both levels VDD 1.62%, VSS 1.99%, VDDQ 0.39%

The top's three failures:

- ``lvs`` and the cell item of ``drc``: ``comoe_slice is not drawn as in its
  library``. Sign-off holds the layout of each slice instance to the slice's
  own GDS, and the top's GDS (``6_final.gds``) keeps the slice as an empty
  cell. This is the cause of the same failure on top-09 and top-12 too, which
  had been put down to the slice's views. From commit aa61d46 the top's
  sign-off reads the GDS with the slice merged in (``6_final_merged.gds``), and
  a run of lvs alone on it passed 7 of 7 items.
- ``rtl``: the same 8 registers of the PHY end as on top-12, although synthesis
  now names ``walk_position[0]``'s flop after its register. The row
  ``comoe_d2d:rtl`` was written again with that finding.

Whole runs after the release run
--------------------------------

On the same databases, with the merged GDS and the new pending rows (commit
aa61d46 and the project rows after it), each level was signed off again with
``--record`` and with ``--release``, in output folders of their own:

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - slice, ``--record``
     - SIGNOFF PASS, 28 passed
   * - slice, ``--release``
     - SIGNOFF PASS, 29 passed
   * - top, ``--record``
     - SIGNOFF OPEN, 26 passed; open: rtl, electrical, goals; lvs 7 of 7 and drc 3 of 3 passed
   * - top, ``--release``
     - electrical and rtl failed under the release bars, which allow no open item, so the verdict is SIGNOFF FAIL; drc and goals had not ended when this record was written
