Design review
=============

The plan was reviewed before any design work, by working concrete cases through
it and recomputing its budgets. The first review covered the whole plan against
the requirements. The second covered the plan after the first review's fixes,
by reading it only, so nothing was run for it. The third covered the plan for
the transmit path of release 1.2, which aims the sustained workload at one flit
per cycle out, against the requirements, the specification's Credit loops
section, the interface page's ordering rules and the throughput records. The
fourth covered the change of the transmit path that followed, two holding
registers per TX buffer and a hold-back of the first grant after link up,
with the transmit cycle model run on the recorded traces for the cases of its
rows. The fixes of rows 1 to 18 are part of the specification, those of rows
19 to 23 change the transmit-path plan, and those of rows 24 to 31 are still
to be made in the transmit-path change. Each row names the testbench run,
model or flow run that must show the case closed.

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
     - Credit loops section of the specification (corrected), and the transmit
       cycle model's TX-partition idle words (run record Throughput: transmit
       cycle model)
   * - 20
     - The plan counted the escape far-die credits as slack for adaptive
       traffic. An adaptive data flit sent on an escape credit stays in the far
       die's escape entries until it gets a mesh egress credit, and an escape
       message behind it then waits for an adaptive resource, which the
       escape-channel argument does not allow.
     - serious
     - Escape credits stay reserved for escape flits, as the VN arbiter keeps
       them now. Slack in the far-die loop can only come from a shorter loop.
     - Model case for escape progress with every adaptive credit held
       (tests/test_tx_cycle.py), and the ``escape_link`` bench phase in which
       the far die returns no adaptive credit and 20 escape messages must
       arrive within 600 cycles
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
     - Model cases for the ordering rules, escape progress and credit safety
       (tests/test_tx_cycle.py), and ``test_scoreboard``, in which a third
       request to one set waits while other slices' requests of its channel
       pass
   * - 22
     - The plan listed delaying each slice's notices by 7 - k cycles as
       untried. It was simulated on variants A and B of the write-deferral
       trials and gained nothing (0.9950 to 0.9970 at L = 4 on B), because
       the delays that depend on the class and on the interleaving at ingress
       still vary.
     - moderate
     - The plan cites that trial and asks for all three delays to be removed
       together, or for a backlog on the transmit side.
     - The candidates' figures per seed and cause in the run record Throughput:
       transmit cycle model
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
     - Bench workload at seeds 1 to 8 on the RTL of the change: 1.0000 at L = 4
       (run record Throughput: transmit cycle model, section Change as built).
       Open: sign-off of both levels on a layout of the change
   * - 24
     - The backlog that the hold-back builds is never renewed. It is spent
       in any lull of the offered traffic and only a reset or a link fall
       arms the hold-back again, so a stream that resumes without a link
       restart is back to the holding registers alone. In the transmit cycle
       model, offers stopped for 100 cycles at cycle 800 of the workload's
       window give 7 to 10 idle words in the first 50 cycles from the
       earliest grant after the lull, and 4 to 8 more in the about 1,120
       cycles after those (L = 4, seeds 1 to 8, and L = 8, seeds 1 to 4). A
       lull of 20 cycles already leaves 5 to 7 after the first 50 cycles
       (L = 4, seeds 1 to 3). The hold-back is also spent when the first
       message after link up is a request whose credits the far die still
       withholds (``far_clear``), because the 16 cycles can run out with
       nothing to grant. The window has no idle word only because the
       16 idle words of the hold-back fall into start-up, which the window
       rules count apart. One flit per cycle is therefore reached by the
       bench's traffic, which starts on a link at rest and never pauses,
       and not by the design.
     - serious
     - The plan must not claim one flit per cycle by design. It either
       states the goal for traffic that runs without a break from link up,
       with the loss after a lull, or re-arms the hold-back after each lull.
       In a model trial, a hold-back armed again after 16 cycles without a
       ready message, and ended early once ingress steering picks nothing
       for two cycles, left no idle word from 50 cycles after the lull on,
       but it costs 16 to 21 words and 16 cycles of latency at every restart
       of the traffic, and those words count unless the window rules change.
       The choice needs the model over every seed and lull length first.
     - The re-arm is built (VN arbiter) and modelled: a 100-cycle pause costs
       25 to 30 words in the restart's start-up and none after it, but 4 at L =
       4, seed 2. The ``workload`` bench phase with a 100-cycle lull prints its
       restart's idle words (0 at seeds 1 to 3 and 3 at seed 4 at L = 4). Open:
       the specification gives no mark for the restart, and a 20-cycle pause,
       too short to re-arm, loses 1 to 11 words after it in the model
   * - 25
     - The holding registers lengthen the TX-partition loop of data heads
       where it has the least room. A held tail delays its message's notice,
       so the grant, and with it the credit, comes back later. The data
       stream of the bench uses slices 1, 3, 4 and 6. Moved to slices 4 to 7
       in the model (1 to 4, 3 to 5, 4 to 6, 6 to 7, seeds 1 to 4 at
       L = 4), it gives 32 to 39 idle words (0.9805 to 0.9840) against 22 to
       31 as built, which are already below the bench's floor of 0.99, and
       the words of cause ``ingress`` rise from 0 to 2 to 5 to 17. The hold-back plays no part,
       since holding registers alone give the same counts. The plan's
       argument that a stream of data heads builds no backlog does not
       hold, because the loop grows with the hold as well as with W.
     - serious
     - Count the TX-partition loop of data heads at slices 4 to 7 with the
       hold delay and the wait as measured, and keep it within the 6 credits
       that data can use. One way is to send the notice when the last flit
       arrives and let the arbiter refuse a read of an entry that its count
       shows still held. In a model trial that brought slices 4 to 7 to 26
       and 25 idle words (seeds 1 and 3). Otherwise the data-stream bound
       in the specification names slices 4 to 7.
     - Open: the ``data_stream`` bench phase over slices 4 to 7 reads 0.9955 to
       1.0000 at seeds 1 to 4, while the model gives 17 to 43 idle words on
       slices 4 to 7 against 18 to 31 without holding entries
   * - 26
     - The only bench run of two holding entries (variant B of the
       write-deferral trials) put the data stream at L = 4, seed 1 at 0.9855
       with 29 idle words, below the floor of 0.99 that the design as built
       meets at that seed (0.9910). The model gives 18 for the same case and
       does not reproduce the repeating pattern of full ingress entries that
       the bench showed. The plan states 13 to 18 idle words for the data
       stream from the model alone.
     - moderate
     - Before the RTL is judged, run the model under the rules that the
       plan now states against a bench build of them, and explain the
       difference at seed 1. Until then the specification gives the data
       stream's figure as a model estimate.
     - Closed by the bench on the RTL of the change: the model equals the
       bench's idle words per seed, and the data stream reads 0.9900 to 0.9940
       at L = 4, seeds 1 to 8
   * - 27
     - A held flit waits for a cycle in which its slice is not read, and
       nothing limits how long that takes. Six snoops to slice 0 picked in
       cycles t to t + 5 are written in t + 5 to t + 10. The first snoop's
       grant in t + 9 reads in t + 10 and holds the sixth. Grants in t + 10
       to t + 13 read the others in t + 11 to t + 14, so the sixth is
       written in t + 15 and granted in t + 19. The burst leaves a gap of 5
       transmit words, where the design as built grants all six in t + 10
       to t + 15. Seven snoops to slice 1 leave a gap of 6. The model
       confirms both. In the workload (L = 4, seed 1) a flit for slice 2
       stays held 6 cycles while four grants read slice 2 for six cycles in
       a row. Holds of 6 or 7 cycles occur in every run checked (L = 4,
       seeds 1, 2, 4, 5 and 7, and L = 8, seeds 1 and 2), where the
       specification allows for 2. The latency test sends its burst to slice
       3, where no write meets a read, so it does not see this.
     - moderate
     - Bound the hold in the arbiter's rule, so that the Credit loops count
       is true, and state which bursts leave on consecutive transmit words.
       Both must be chosen with the model, because a limit of two cycles
       still leaves 2 empty words in the six-snoop burst, and the workload
       must stay without an idle word under the rule chosen.
     - Bursts of 6, 7 and 8 snoops to slices 0 and 1 leave without an empty
       grant cycle in the model once the hold-back ends without picks, and the
       ``latency`` bench phase prints their times (27, 29 and 31 cycles from
       the first offer to the last flit). Open: the longest hold of a flit is
       still 6 cycles, and no document bounds the burst time
   * - 28
     - The wait W in the backlog is given as a mean of 6 to 9 cycles, which
       is the backlog's mean size in messages. Measured per message in the
       model's windows, W has a mean of 6.9 to 11.3 cycles, a 99th
       percentile of 31 to 46 and a maximum of 49 to 61 (L = 4, seeds 1, 4
       and 7, and L = 8, seed 2). With a hold of 6 cycles and W of 11, single
       flits at slice 7 need (12 + 7 + 11 + 6)/4 = 9 credits of the 8, where
       the section claims 7.5.
     - minor
     - Give W and the hold as measured per message, and count the
       TX-partition row of the Credit loops table from them.
     - W measured per message in the run record (mean 14.2 to 17.3 cycles, 99th
       percentile 59 to 77) and the Credit loops section counted again with it
   * - 29
     - The routed slice already stands at 52.0% (7,224 of 13,901 um² of its
       core less the SRAMs, slice-16), the limit. Two holding registers of
       262 bits (a flit and a 6-bit address, not the 257 the plan gives)
       are 524 scan flops, which at 0.3645 um² each add 191 um² and bring
       the slice to 53.3% before the 256-bit write multiplexer and the
       buffers and hold cells of the route. Keeping 52% needs 359 um² more
       core, 2.5 um of slice height at 142.02 um and 20 um of strip, at the
       least. The plan names neither the area nor an outline change, and
       the block's cell count, already 2.07 times the plan, grows by about
       4,200 flops and their logic.
     - serious
     - State the holding registers' width and area in the specification,
       store only the bits that the SRAM word keeps (the read path writes the
       slice and the credit fields back), and derive the new slice height
       and strip length in the floorplan section before the rebuild.
     - Open: a global placement of the changed slice (``make ci-slice`` at
       commit 52e3087, a scratch build) reads 39.6% of logic utilization
       against 37.7% for the design before it, about 54.6% once routed by the
       ratio of slice-17 (52.0%). The die area is held at 17,800 um2 by the
       specification, so the cells must shrink elsewhere
   * - 30
     - The hold check is a new term in the arbiter's one-cycle grant loop,
       since the count at the next grant's read depends on the grant issued
       in the cycle before. The plan does not say where it is computed. The
       top closed its flow at +0.5 ps of setup at SS only after an ECO of 50
       cells to SLVT (top-16), and its sign-off at +7.6 ps, so the pick path
       has no room for a count and a compare.
     - moderate
     - Keep each slice's single and data block flags in registers whose next
       value the grant selects from levels worked out beforehand, as the
       far-die credit flags are, so that the pick only gains the AND that
       the write block has now.
     - Open: the top's synthesis passes (28,678 cells), and no timing of the
       change has been run
   * - 31
     - The interface page still promises one flit per cycle for any mix of
       messages at a PHY latency of at most 4, and the PHY pins section and
       the far-die table say the same, while the plan now gives 13 to 18 idle
       words for the data stream at L = 4. The interface page also does not
       say that no flit leaves for 16 cycles after the first message after
       reset or link up, which a testbench sees at the ports.
     - moderate
     - Give the data-stream bound, or the limit that removes it, in the
       interface page and the PHY pins section, and state the hold-back and
       its delay under Link restart and Block reset.
     - The interface page (Link restart, Throughput) and the PHY pins section
       now state the hold-back and the data-stream rate

Rows 1 to 12 come from the first review, rows 13 to 18 from the second, rows
19 to 23 from the third, and rows 24 to 31 from the review of the transmit-path
change (holding registers and hold-back).

Coverage
--------

The testbench runs below were made on the RTL of this revision, and the model
runs by ``make model``. Rows 1 to 4 and 10 to 17 are covered: their runs pass,
and the pipeline model shows rows 1, 10, 13 and 14 failing before their fixes
and passing after. Row 12 is covered by the message model.

These rows are still open:

- rows 5 and 18: on the design as built (before commit 8c74707) the runs pass
  against the bench's floor of 0.98, but the workload misses the
  specification's one flit per cycle by a small margin.
  The arbiter bids on a credit return from the PHY receive register, so the
  loop is 23 cycles at L = 4. Over the sustained window the workload at
  L = 4 reaches 0.9905 flit per cycle out and 1.0000 in at seed 1, and 0.9885
  to 0.9920 out over seeds 1 to 4. Of the 163 idle transmit words of those
  windows, 146 are grants that the VN arbiter holds back for a TX-buffer write
  in the same slice, because the SRAM is single-port. A scratch build without
  that hold reached 0.9960 to 0.9970. The change of rows 24 to 31 (holding
  registers and a hold-back) reaches 1.0000 at L = 4, seeds 1 to 8, in the
  bench, and needs a slice and a top rebuild. The data stream at L = 4
  reaches 0.9900 to 0.9940.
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
- rows 19 to 31: the transmit cycle model, the RTL of the change and the bench
  phases named in the table have run (commits 8c74707 to ef4c067). The change
  has not been synthesized into a layout or signed off, so rows 23, 29 and 30
  stay open until a build of both levels, and rows 24, 25 and 27 stay open
  with the figures given.

The SRAM wrappers' single-access assertions are checked by the assertion runs
of the bench (``make sim-assert``), in which none fired.

Row 18 also changes a limit on the PHY team's design. The PHY's latency has not
been stated by the PHY team, so the limit stays an open requirement on the PHY
until they confirm it.
