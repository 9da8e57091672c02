Design review
=============

The plan was reviewed before any design work, by working concrete cases through
it and recomputing its budgets. The first review covered the whole plan against
the requirements. The second covered the plan after the first review's fixes,
by reading it only, so nothing was run for it. The third covered the plan for
the transmit path of release 1.2, which aims the sustained workload at one flit
per cycle out, against the requirements, the specification's Credit loops
section, the interface page's ordering rules and the throughput records. The
fixes of rows 1 to 18 are part of the specification, and those of rows 19 to 23
change the transmit-path plan. Each row names the testbench run, model or flow
run that must show the case closed.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Steering returned the far-die credit of a bypassing snoop at once, but
       the slice learned that its hazard queue was full only 8 to 10 cycles
       later. With 43 of the 44 adaptive entries in use, eight back-to-back
       hazard snoops to slice 0 left seven without an entry. They were written
       into the RX buffer without a credit and outside the PHY end's schedule,
       so the channel overflowed and the SRAM could see two accesses in a cycle.
     - serious
     - The PHY end keeps hazard-queue reservations per slice (adaptive pool
       ``HQ_DEPTH`` - 4, escape pool 4). A snoop bypasses only with a
       reservation. A snoop without one is written into its RX channel by
       steering and keeps its far-die credit.
     - hazard (queue filled to ``HQ_DEPTH`` - 5, then eight hazard snoops,
       adaptive and escape), pipeline model
   * - 2
     - Allocating at TX-buffer entry wrote the scoreboard SRAM in cycles set by
       the ingress bus while lookups read it in cycles set by steering, so a
       request and an answer reaching one slice on the same edge collided. A
       third request to a set had no way, and holding it blocked the escape
       channel behind the adaptive one.
     - serious
     - Allocate when the grant reads the request out of the TX buffer. A
       request whose set is full sends no notice and waits at the head of its
       channel. Allocation words go through the pending-allocation buffer, and
       lookups compare against it.
     - scoreboard (three requests to one set, escape behind two adaptive), SRAM
       wrapper assertions in every run
   * - 3
     - Flits that skipped the lookup took 11 cycles and heads took 13, so a
       data body left before its head. Per-flit grants let data packets of two
       slices interleave on one channel, and a body flit carried no slice.
     - serious
     - Every RX flit passes the two-cycle lookup (13 cycles for all). No other
       flit of a channel comes between a head and its tail, a data grant holds
       its (slice, class, vc) for three cycles, and the header carries the
       target slice.
     - data_packets (data from two slices on one channel), latency (13 cycles
       per flit)
   * - 4
     - After a reset of one die in mid-traffic the credit counters no longer
       matched the far buffers, and a renamed id reused after the reset matched
       a stale answer, which delivered another line's data.
     - serious
     - Senders start every credit loop at zero and receivers return their free
       entries. ``mesh_ready`` tells the mesh stop, the block's reset holds the
       PHY in reset, a link fall flushes and answers outstanding requests with
       an error, and the epoch bit in the id drops stale answers.
     - reset_near, reset_far, each with an access in the first cycle after
       reset
   * - 5
     - The far-die credit loop is 17 + 2L cycles, not 15 + 2L, so at a PHY
       latency of 8 it takes 33 cycles, longer than the 32 that eight credits
       cover at a quarter of the link. With one
       credit-return field per flit, a backlog of returns never caught up
       while the link was full.
     - serious
     - PHY latency limit, and two credit-return fields in the 24-bit link
       header. The RTL returns a far-die credit in the next flit and lets
       its channel bid straight from the receive register, so its loop is
       15 + 2L and single-flit traffic keeps one flit per cycle up to L = 8.
     - workload at L = 4 (1.0 flit per cycle) and at L = 8
   * - 6
     - The slices' supply pins are horizontal M6 and the top's M8 is horizontal
       too, so only via arrays along every overlap could join them, which
       blocks M7 across the slices. The channels had no supply path.
     - serious
     - Vertical M7 strap pairs about every 10 um join the slices' M6 pins to
       M8, and M5 straps run between the bus crossings in the channels and end
       regions.
     - top floorplan and grid (grid check on VDD and VSS, global route without
       overflow on M3, M5 and M7)
   * - 7
     - VDD and VSS alternating on one 50 um bump grid halved each rail's bump
       density (about 2.4% of drop against the top's 2.0%). Only VDDQ bumps sat
       over the PHY, so its 71 mA VSS return had no short path.
     - serious
     - Each rail has its own 50 um grid, VDD and VSS offset by 25 um. VDDQ and
       VSS bumps alternate over the PHY, and VSS straps join the PHY's VSS pins
       to the core VSS.
     - sign-off IR (VDD, VSS and VDDQ, VSS map at the PHY end)
   * - 8
     - The 174,000 cells are placed cells, but hold buffers on the SRAM inputs
       and scan paths add about a quarter after synthesis, so ``HQ_DEPTH`` set
       from synthesis alone would put the slices well above 52%.
     - serious
     - ``HQ_DEPTH`` is set from the synthesized count plus the growth seen at
       placement and checked on the first routed slice. The outline is fixed
       from routed cell area.
     - slice placement (cell count and utilization in the runs table)
   * - 9
     - A plain clock spine put the PHY end about 350 ps after slice 0, leaving
       about 60 ps for a grant into slice 0. The ingress write announcement,
       one cycle ahead, also reached the arbiter a cycle late and could not
       cover a data packet.
     - serious
     - The top's tree is balanced to within 30 ps over every slice and both
       ends. Ingress steering announces each TX-buffer write four cycles ahead.
     - top clock tree (arrival spread, slack on the cross-strip nets),
       workload (SRAM wrapper assertions)
   * - 10
     - An answer that retired way e two cycles after a same-line snoop began
       its lookup left the snoop waiting for e after e had gone, so the snoop
       never left the queue.
     - serious
     - A retire is compared against snoops in the lookup stage and being
       written into the hazard queue. A snoop with nothing left to wait for is
       ready at once.
     - hazard (answer then same-line snoop at offsets 0 to 4, slices 0 and
       7), pipeline model
   * - 11
     - A slot reserved for a snoop that the slice diverts into the hazard queue
       went out empty with its mesh credit spent.
     - minor
     - The slice marks the slot empty and the scheduler refunds its mesh
       credit.
     - hazard (mesh egress credits conserved at the end)
   * - 12
     - With allocation at TX-buffer entry, a snoop waited behind a request that
       the far home had not seen yet.
     - minor
     - Closed by row 2, because only granted requests are outstanding.
     - message model
   * - 13
     - Two requests, on the adaptive and escape request channels, both saw the
       last free way of a set, because a way was taken only at the grant.
     - serious
     - The slice reserves the way during its notice walk, before the request
       is offered to the arbiter.
     - scoreboard (adaptive and escape requests to a set with one free way)
   * - 14
     - Answers looking up the scoreboard in every cycle left no cycle to write
       the pending-allocation buffer, so three request grants overflowed its
       two entries.
     - serious
     - The pending-allocation buffer has four entries, and the arbiter holds
       four pending credits per slice for request grants, refunded when an
       entry is written (``ntc_pend_refund``). Two would hold a request stream
       below one flit per cycle.
     - scoreboard (answers to the slice in every cycle while its requests are
       granted)
   * - 15
     - The epoch bit did not reject an old answer after one die was reset
       alone, because its epoch flop returned to its reset value, and two
       restarts also bring it back.
     - serious
     - Each die counts the far-die requests that it delivered less the answers
       taken from its mesh. After a restart it discards that many late answers
       and withholds its request credits until none is left (``far_clear``).
     - reset_far (late answers discarded, request credits withheld), escape_link (restarts through ``CTRL.LINK_EN``)
   * - 16
     - A link restart cleared the mesh credits without telling the mesh stop.
     - serious
     - The mesh credit loops keep running across a link restart, and every
       discarded ingress flit returns its credit. The loops are cleared only
       while ``mesh_ready`` is low.
     - reset_far, escape_link (mesh credits conserved across the restart)
   * - 17
     - AHB transfers completed with OKAY while the block was in reset.
     - serious
     - ``ahb_hreadyout`` is low during reset, and a transfer taken then is
       answered once reset ends.
     - ahb, reset_near (access in the first cycle after reset)
   * - 18
     - Data-only traffic over four slices reached only 0.77 flit per cycle at a
       PHY latency of 7. A three-flit message needs three credits at once, and
       the 31-cycle loop covers only two messages per slice.
     - serious
     - The PHY latency limit is 4 cycles for any mix of messages (loop of
       15 + 2L at most 24), and 8 cycles only for single-flit traffic.
     - data_stream at L = 4 (1.0 flit per cycle) and at L = 7 (loss reported)
   * - 19
     - The specification's Credit loops text counted the TX-partition credit
       back three cycles after the slice reads the entry, which made the loop
       of a data head at slice 7 30 cycles long and asked for 7.5 credits of
       the 6 that data can use. The transmit-path plan read that as a
       shortfall and proposed an earlier return. The RTL returns the credit
       from the grant nets, as the section's table and the ingress path say.
       Counted cycle by cycle, a data head's credit at slice 7 is back in the
       inner end's count 20 cycles after its pick and can be spent one cycle
       later, which needs about 5 of the 6 credits. The data stream shows no
       idle word of cause ``ingress``.
     - serious
     - The plan no longer calls this loop short and proposes no earlier
       return. The Credit loops text now counts the loop as the RTL does.
     - Credit loops section of the specification (corrected). Open: the
       TX-partition idle words of the transmit-path cycle model, which has no
       recorded run yet
   * - 20
     - The plan counted the escape far-die credits as slack for adaptive
       traffic. An adaptive data flit sent on an escape credit stays in the far
       die's escape entries until it gets a mesh egress credit, and an escape
       message behind it then waits for an adaptive resource, which the
       escape-channel argument does not allow.
     - serious
     - Escape credits stay reserved for escape flits, as the VN arbiter keeps
       them now. Slack in the far-die loop can only come from a shorter loop.
     - Open: a case of the transmit-path cycle model with every adaptive
       far-die credit held and escape traffic still moving
   * - 21
     - The plan proposed issuing grants in the order of the ingress picks. An
       escape response picked after an adaptive request without a far-die
       credit then waits behind it. A third request to one set holds up the
       requests of other slices on its channel. A data head granted at its
       pick can read a tail entry that is not yet written, because the
       channel round robin puts other channels' flits between a message's
       flits.
     - serious
     - Pick-order grants are dropped. The plan asks instead for a delay from
       pick to grant that is the same for every slice, class and message, with
       a data message's flits kept together at ingress. Every candidate must
       keep the ordering rules, escape progress and credit safety.
     - Open: a cycle-model case for each of these rules, then the testbench
       and a review row for the change that is chosen
   * - 22
     - The plan listed delaying each slice's notices by 7 - k cycles as
       untried. It was simulated on variants A and B of the write-deferral
       trials and gained nothing (0.9950 to 0.9970 at L = 4 on B), because
       the delays that depend on the class and on the interleaving at ingress
       still vary.
     - moderate
     - The plan cites that trial and asks for all three delays to be removed
       together, or for a backlog on the transmit side.
     - Open: the cycle model's figures for each candidate and seed
   * - 23
     - Under the rules of the sustained window a lost transmit word is never
       made up, so one flit per cycle means no idle word in the window, which
       the plan's bar did not say. Its exit asked for SIGNOFF PASS and still
       allowed the goal to stay missed.
     - serious
     - The bar is no idle transmit word at L = 4 for seeds 1 to 8 and in the
       data stream, with the window rules unchanged. The work ends in one of
       two ways: SIGNOFF PASS on both levels, or the goal alone open with the
       bound that the cycle model gives.
     - Open: workload and data_stream at seeds 1 to 8, and sign-off of both
       levels

Rows 1 to 12 come from the first review, rows 13 to 18 from the second and
rows 19 to 23 from the third.

Coverage
--------

The testbench runs below were made on the RTL of this revision, and the model
runs by ``make model``. Rows 1 to 4 and 10 to 17 are covered: their runs pass,
and the pipeline model shows rows 1, 10, 13 and 14 failing before their fixes
and passing after. Row 12 is covered by the message model.

These rows are still open:

- rows 5 and 18: the runs pass against the bench's floor of 0.98, but the
  workload misses the specification's one flit per cycle by a small margin.
  The arbiter bids on a credit return from the PHY receive register, so the
  loop is 23 cycles at L = 4. Over the sustained window the workload at
  L = 4 reaches 0.9905 flit per cycle out and 1.0000 in at seed 1, and 0.9885
  to 0.9920 out over seeds 1 to 4. Of the 163 idle transmit words of those
  windows, 146 are grants that the VN arbiter holds back for a TX-buffer write
  in the same slice, because the SRAM is single-port. A scratch build without
  that hold reached 0.9960 to 0.9970. The fix, a write buffer in
  ``comoe_tx_buffer`` with the arbiter blocking only when it would overflow,
  needs a slice and a top rebuild and is not made. The data stream at L = 4
  reaches 0.9900 to 0.9915.
- row 6: the top's first grid passes its connection check and was routed
  without a violation (top-09). The grid of top-11 was built by the floorplan
  stage with no via left out, and a global route of top-09's tree database on
  it left 15 units of overflow against the flow's limit of 20. It has not been
  routed in detail.
- row 7: static IR was run. The whole sign-off run top_09 on the first grid
  gave 2.35% on VDD, 4.20% on VSS and 14.4% on VDDQ against the top's 2%. With
  the grid and bumps of top-11 in top-09's routed database, the ir check gave
  1.32%, 1.02% and 0.24% (run so_3). The slice's own run slice_12 gave 0.39%.
  The new grid has not yet been through a full build and a whole sign-off run.
- row 8: the counts after synthesis, placement and routing are in the runs
  table. Over all levels the flow reports give 365,592 cells (42,792 in the
  routed top of top-09 and 8 x 40,350 in the routed slice of slice-11), 2.1
  times the 174,000 of the plan, with the hazard queue at its smallest allowed
  depth.
- row 9: on top-09, whose trunk climbed the strip with delay chains ahead of
  the taps, the routed group means were 162.2 ps apart at SS, and 98.6 ps at
  SS and 87.0 ps at FF after a balance by threshold voltage. The tree of equal
  branches that replaced it puts them within 16.3 ps at SS and 16.8 ps at FF
  on the tree stage's estimate (top-10), and within 55.6 ps and 46.9 ps at
  global route, where its branches took the signal layers. The route stage now
  keeps them on M6 and M7, and the tree has not been routed in detail or
  extracted. No run aims a grant and an ingress write at one slice in the same
  cycle on purpose.
- rows 19 to 23: nothing has been run for them yet. The transmit-path cycle
  model is still being written, and the workload and data stream have not been
  run at seeds 1 to 8 against the new bar. Row 19's count is corrected in the specification, and rows 20 to 23 wait
  for the cycle model's cases and figures and then for the bench and sign-off.

The SRAM wrappers' single-access assertions are checked by the assertion runs
of the bench (``make sim-assert``), in which none fired.

Row 18 also changes a limit on the PHY team's design. The PHY's latency has not
been stated by the PHY team, so the limit stays an open requirement on the PHY
until they confirm it.
