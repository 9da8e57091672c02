Protocol models
===============

The ordering rules of Comoe-D2D are checked with two Murphi models before the
ordering RTL is written. The message model follows one line between a local
requester, one slice of the link and the far die's home. The pipeline model
follows one slice cycle by cycle, with every table that the lookup stage reads
and writes. Both are in ``model/murphi`` and are checked with Rumur.

You run both with ``make model``. It is not part of CI. Each run writes the
model with its constants set, generates the verifier, compiles it with
``gcc -O2 -mcx16`` and runs it with four threads. A run passes when it gives
the outcome listed for it below. A run that finds no error where an error is
expected fails, and so does a run that takes longer than 300 s. The logs are in
``build/model``, one per run, with the full counterexample trace.

Message model
-------------

``comoe_message.m`` has one line, one local requester behind the mesh stop, the
slice that owns the line, and the far die with its home and one far requester.
The protocol above the link is the smallest one in which requests collide.

.. list-table:: Messages
   :header-rows: 1

   * - Message
     - Class and direction
     - Meaning
   * - ``GETM``
     - request, to the far home
     - the requester asks for the line with write permission
   * - ``PUTM``
     - request, to the far home
     - the requester gives the line back, with its data
   * - ``DATA``
     - data, answer to ``GETM``
     - the line and write permission
   * - ``PUT_ACK``
     - response, answer to ``PUTM``
     - the write-back is done or was stale
   * - ``RETRY``
     - response, answer to ``GETM``
     - the home is busy with its own snoop, so the requester must ask again
   * - ``SNOOP``
     - snoop, to this die
     - the far requester wants the line
   * - ``SNOOP_DATA``, ``SNOOP_EMPTY``
     - data or response with opcode bit 3, to the far home
     - the snoop answer with or without the line

The slice contains the TX buffer of the request channel, a scoreboard set of two
ways, and a one-entry hazard queue. A request is allocated a way when it is
granted, and the grant waits while the set is full. Each link channel is an
in-order queue, and the order between channels is free, so a snoop can overtake
a ``DATA`` on the link. The lookup puts a snoop into the hazard queue when a way
is valid, and an answer retires its way. Everything that leaves the slice goes
into one mesh egress queue, which the requester reads in order.

The model checks the following:

- single writer: the local and the far requester never both hold write
  permission,
- data: every copy that is handed out, and every copy that is written, holds the
  latest value,
- order: a snoop that reaches its lookup while a request is outstanding reaches
  the requester after that request's answer,
- every message is expected by the state that takes it, otherwise the run stops
  with an error,
- deadlock: Rumur's deadlock check, and the liveness property that the link can
  always drain to an idle state.

Cover points show that the run reaches the cases of interest: a snoop meets a
request still in the TX buffer, a snoop enters the hazard queue, a snoop takes
the data of an unanswered ``PUTM``, the home retries a ``GETM`` and takes a
``PUTM`` during its own snoop, and a request is held by a full set. Rumur fails
the run when a cover point is never reached.

Three constants select the variants. ``WAYS`` is 2, or 1 to exercise the
full-set rule. ``BLOCKING_HOME`` gives a far home that holds this die's
requests while its own snoop to this die is unanswered. ``HAZARD_QUEUE`` false
lets every snoop pass its lookup, which shows that the order check can fail.

Pipeline model
--------------

``comoe_pipeline.m`` follows one slice and its part of the PHY end, one rule
firing per clock cycle. The timing is that of slice 7. A word that steering
issues in cycle t is at the slice's input register in cycle t + 1, in L1 in
cycle t + 2 and in L2 in cycle t + 3. At the input register the RX-buffer SRAM
is written or read, and a release grant takes its entry out of the hazard
queue. The released snoop then passes L1 and L2 with its word and leaves in
that word's egress slot. The notice nets take one cycle to the PHY end, and
the PHY end uses a notice from the cycle after that.

.. list-table:: What the pipeline model contains
   :header-rows: 1

   * - Unit
     - Size in the model
     - Behaviour
   * - Scoreboard
     - one set, two ways
     - valid and reserved bits in flops, SRAM read by every answer in L1
   * - Pending-allocation buffer
     - 4 entries
     - filled when a grant reads a request, written to the SRAM in a cycle with
       no lookup, refunded over ``ntc_pend_refund``
   * - Hazard queue
     - 3 entries
     - entered in L2 on a valid way or behind an earlier snoop of the line and
       vc, a link to that snoop, ready notices (one per vc and cycle), a ready
       FIFO per vc, release grants
   * - Reservation pools
     - 2 adaptive, 1 escape
     - taken at bypass or RX-buffer read, refunded after a lookup without
       hazard or at a release grant
   * - RX buffer
     - 1 entry per snoop channel
     - written and read at the input register, far-die credits per channel
   * - TX buffer
     - 1 request per request channel
     - the walk reserves a way and sends ``ntc_tx``
   * - VN arbiter
     - 4 pending-allocation credits
     - one request grant per cycle, read by the slice in the next cycle

In each cycle the far die may send a snoop on either vc, an answer to any
unanswered request, or an answer for another set of the slice. The last stands
for the other 127 sets and only occupies the scoreboard SRAM, so it is sent
only while an allocation is pending or granted, when it can delay a write. The
egress scheduler may give a free slot to an RX-buffer read or a hazard-queue
release, the arbiter may grant either request channel, and the mesh may write a
request into an empty channel.

Every snoop in the model is for the one line, so the same-line compare in L1
looks for the last queued snoop of the snoop's own vc. When it finds one, the
snoop is linked to it and enters the queue in L2 even with no way to wait for.
An entry is ready when it waits for no way and its link is clear. The link is
cleared when the entry it names leaves the queue. An entry leaves the queue two
cycles before its snoop reaches its egress slot, so the snoop in L1 in that
cycle is one word ahead of it. That snoop's compare still matches the leaving
entry, and the snoop enters the queue with its link cleared, to wait for a
release grant of its own.

The model checks the following:

- neither the RX-buffer SRAM nor the scoreboard SRAM sees two accesses in one
  cycle,
- the RX-buffer channels, the pending-allocation buffer and the hazard queue
  never overflow, and a grant always finds its request and its way,
- a hazard-queue entry waits only for ways that are valid, and is linked only
  to an older entry,
- no escape entry is linked to an adaptive entry, because only an adaptive mesh
  egress credit can release an adaptive entry,
- order: a snoop leaves L2 after the answer of every request that was
  outstanding at its lookup, and snoops of one line and vc leave in the order
  of their lookups,
- drain: from every state the hazard queue can empty. With ``ADAPTIVE_STALL``
  the adaptive snoop channel can lose its mesh egress credits for good at any
  moment, and from then on every escape entry must still be able to leave.

Each fix that the design review asked for is behind a constant, so you can see
the fault that it closes. ``RESERVED_ADMISSION`` gives the reservation pools,
``WAY_AT_WALK`` reserves the way at the walk instead of at the grant,
``PENDING_CREDITS`` gives the arbiter its pending-allocation credits, and
``RETIRE_COMPARE`` compares a retire against the snoop in L1. Five more
constants hold the order of snoops of one line. ``FOLLOW_LINE`` makes an entry
wait for the entry that it is linked to, ``QUEUE_BEHIND`` puts a snoop into the
queue behind an earlier snoop of its line, ``BEHIND_COMPARES_L2`` makes that
compare also see the snoop being written in L2, ``COMPARE_SEES_LEAVE`` makes it
match an entry that leaves in the same cycle, and ``SAME_VC_LINK`` limits the
compare and the link to snoops of the same vc. ``ORDER_AT_LOOKUP`` false ranks
snoops by the cycle in which they reach steering instead of by their lookup.
``ADAPTIVE_STALL``, ``CHECK_DRAIN`` and ``OTHER_SETS`` set up the runs below.

Ready notices of entries that become ready in the same cycle are sent youngest
first. The RTL sends them in the order of the entries' slot numbers, and a
younger entry can hold a lower slot, so the model takes the worst order and
does not rely on slot numbers.

Results
-------

.. list-table:: ``make model`` runs
   :header-rows: 1

   * - Run
     - Constants
     - Expected outcome
     - States
     - Time
   * - ``message``
     - defaults
     - no error
     - 4,080
     - under 1 s
   * - ``message_one_way``
     - ``WAYS`` 1
     - no error
     - 1,040
     - under 1 s
   * - ``message_blocking``
     - ``BLOCKING_HOME``
     - deadlock
     - 99
     - under 1 s
   * - ``message_blocking_one_way``
     - ``WAYS`` 1, ``BLOCKING_HOME``
     - deadlock
     - 148
     - under 1 s
   * - ``message_no_hazard``
     - ``HAZARD_QUEUE`` false
     - snoop delivered before an answer it must follow
     - 26
     - under 1 s
   * - ``pipeline``
     - drain not checked
     - no error
     - 2,057,831
     - 139 s
   * - ``pipeline_drain``
     - ``PENDING_SIZE`` 1, no answers for other sets
     - no error
     - 270,497
     - 73 s
   * - ``pipeline_adaptive_stalled``
     - as ``pipeline_drain``, ``ADAPTIVE_STALL``
     - no error
     - 563,266
     - 98 s
   * - ``pipeline_order_at_steering``
     - as ``pipeline_drain``, drain not checked, ``ORDER_AT_LOOKUP`` false
     - no error
     - 270,497
     - 15 s
   * - ``pipeline_cross_vc_link``
     - ``SAME_VC_LINK`` false
     - invariant ``escape entry never waits on an adaptive entry`` fails
     - 17,337
     - under 1 s
   * - ``pipeline_unreserved_admission``
     - ``RESERVED_ADMISSION`` false
     - RX-buffer channel overflow or two SRAM accesses
     - 23,645
     - 1 s
   * - ``pipeline_way_at_grant``
     - ``WAY_AT_WALK`` false
     - grant finds a full set
     - 29,748
     - 1 s
   * - ``pipeline_no_pending_credits``
     - ``PENDING_CREDITS`` false, ``HAZARD_SIZE`` 2
     - pending-allocation overflow
     - 494,813
     - 23 s
   * - ``pipeline_retire_missed``
     - ``RETIRE_COMPARE`` false
     - invariant ``hazard entry waits only for outstanding requests`` fails
     - 62,881
     - 2 s
   * - ``pipeline_no_follow_link``
     - ``FOLLOW_LINE`` false
     - same-line snoops of one vc leave out of lookup order
     - 813,412
     - 36 s
   * - ``pipeline_no_queue_behind``
     - ``QUEUE_BEHIND`` false
     - same-line snoops of one vc leave out of lookup order
     - 49,853
     - 1 s
   * - ``pipeline_behind_misses_l2``
     - ``BEHIND_COMPARES_L2`` false
     - same-line snoops of one vc leave out of lookup order
     - 654,358
     - 22 s
   * - ``pipeline_compare_skips_leave``
     - ``COMPARE_SEES_LEAVE`` false
     - same-line snoops of one vc leave out of lookup order
     - 281,818
     - 9 s

The state counts and times are from one run with four threads on a shared
machine. With four threads a failing run can report another counterexample
than the one given below, and not always the shortest. Rumur's liveness check takes several times as long as the search, and at full
size it ran for more than 10 minutes, so the full-size ``pipeline`` run checks
everything except the drain, and the two drain runs have one pending entry and
no answers for other sets. With one pending credit the two ways become valid at
least four cycles apart, so the drain runs do not see allocations in
consecutive cycles. The hazard queue, the pools and the link are at the same
size in every pipeline run except ``pipeline_no_pending_credits``, which does
not need them. The whole of ``make model`` takes about 13 minutes, of which
about 6 go to compiling the 18 verifiers.

``pipeline_order_at_steering`` shows that within one vc the order of lookups is
also the order in which snoops reach steering. A snoop can only be passed in
the RX buffer by a snoop of the other vc, because steering lets no snoop bypass
a channel that holds one. Your testbench can therefore check every snoop of one
line and vc against the order in which it arrived at the PHY.

Without the ``escape entry never waits on an adaptive entry`` invariant,
``pipeline_adaptive_stalled`` with ``SAME_VC_LINK`` false ends in a violation of
the drain property, so the stalled drain check finds that fault on its own.

Counterexamples as bench tests
------------------------------

Each counterexample below is written as a directed run for the top-level
testbench. The trace is the shortest case found, at slice 7, and the bench run
repeats it at full size against the fixed design. Cycles are steering cycles,
and events that have no effect on the fault are left out. Every run keeps the
wrapper assertions on all SRAMs and checks that each message leaves the mesh
egress exactly once.

Snoop overtakes the answer
~~~~~~~~~~~~~~~~~~~~~~~~~~

Found by ``message_no_hazard``. Without the hazard queue, the requester gets
the snoop before ``DATA``, answers it without data, and then takes ``DATA``, so
two requesters hold write permission.

#. The mesh sends ``GETM`` for line X. It is granted and sent.
#. The far home answers with ``DATA``, then sends ``SNOOP`` for X because the
   far requester asks for it.
#. ``SNOOP`` reaches the slice before ``DATA``.

Bench run: hold the far-die model's ``DATA`` for X for at least 20 cycles and
send the ``SNOOP`` for X first. Expect ``DATA`` at the mesh egress before the
snoop, and the snoop no more than 20 cycles after it while the link is
otherwise idle. The bound allows the 12 cycles from a retire in slice 0 through
the ready notice and the release grant to the mesh egress, with some margin.

Far home that waits for its own snoop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Found by ``message_blocking`` and ``message_blocking_one_way``. This is the
deadlock that the link protocol's rule on the far home prevents.

#. The requester owns X and sends ``PUTM``. It is granted, so a way is valid.
#. The far requester asks the home for X, and the home sends ``SNOOP`` to this
   die and waits for its answer.
#. The snoop finds the valid way and enters the hazard queue, where it waits for
   the answer to ``PUTM``.
#. The home holds ``PUTM`` until its snoop is answered. Nothing can move.

Bench run: the far-die model keeps a legal home, which answers ``PUTM`` at once
while its snoop is unanswered. Send the snoop for X 0 to 4 cycles after the
``PUTM`` is granted. Expect ``PUT_ACK`` and then the snoop at the mesh egress,
and end the run with an error if the snoop has not left within 200 cycles. The
blocking home is not a bench case, because it breaks the protocol.

Snoop meets a request still in the TX buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Not a fault, but covered by both message runs. A request that is not yet granted
is not outstanding, so the snoop does not wait for it. If the request is a
``PUTM``, the requester answers the snoop with the written-back data and the home
later acknowledges the stale ``PUTM``.

Bench run: withhold the far-die request credits of one slice so that a request
for X stays in the TX buffer, and send a snoop for X. Expect the snoop at the
mesh egress 14 cycles after it reaches the PHY's receive pins, while the
request is still queued. Then return the credits and expect the request on the
link.

Escape snoop linked to an adaptive one
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Found by ``pipeline_cross_vc_link``. With one order across both vcs, an escape
snoop queues behind an adaptive snoop of its line, and it can only leave after
the adaptive snoop has taken an adaptive mesh egress credit. The escape channel
then depends on the adaptive one, which the escape-channel argument does not
allow.

.. list-table:: Minimal trace
   :header-rows: 1

   * - Cycle
     - Event
   * - 1
     - adaptive request for X written, way 0 reserved
   * - 3
     - request granted, so way 0 is valid from cycle 4. Adaptive snoop A for X
       steered.
   * - 4
     - escape snoop E for X steered
   * - 6
     - A enters the queue, waiting for way 0
   * - 7
     - E enters the queue, waiting for way 0 and linked to A

Bench run: with a request for X outstanding on slice 0 and on slice 7, let the
mesh stop withhold every credit of the adaptive snoop channel (channel 2).
Send an adaptive and then an escape snoop for X in consecutive cycles, and the
answer to the request a few cycles later. Expect the answer and then the escape
snoop at the mesh egress, the escape snoop no more than 20 cycles after the
answer, while the adaptive snoop stays in the queue. Then return the adaptive
credits and expect the adaptive snoop. Repeat with the escape snoop sent
first. ``pipeline_adaptive_stalled`` checks the same case in general.

Hazard-queue admission without a reservation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Found by ``pipeline_unreserved_admission``, with a queue of three entries. The
snoops bypass without a reservation, the queue fills, and the slice writes the
next ones into its RX-buffer channel outside the PHY end's schedule.

.. list-table:: Minimal trace
   :header-rows: 1

   * - Cycle
     - Event
   * - 1
     - request for X written, way 0 reserved
   * - 3
     - request granted, so way 0 is valid from cycle 4
   * - 3 to 7
     - five adaptive snoops for X steered back to back, each bypassing
   * - 6, 7, 8
     - the first three enter the queue, which is then full
   * - 9
     - the fourth finds the queue full and is written into the RX buffer
   * - 10
     - the fifth is written too, and the one-entry channel overflows

Bench run: hold a request for X outstanding on slice 0 and on slice 7,
fill that slice's queue to ``HQ_DEPTH`` - 5 with other hazard snoops, and send
eight back-to-back hazard snoops on the adaptive channel, then eight on the
escape channel. Expect that steering buffers every snoop that finds no
reservation, that no RX channel holds more than 8 flits, that no SRAM sees two
accesses, and that every snoop leaves after the answers, exactly once.

Two requests see the last free way
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Found by ``pipeline_way_at_grant``. When the way is taken only at the grant,
both requests send a notice for the same free way.

.. list-table:: Minimal trace
   :header-rows: 1

   * - Cycle
     - Event
   * - 1
     - adaptive request R1 for set S written; notice sent
   * - 3, 4
     - R1 granted, and allocated way 0
   * - 4
     - escape request R2 for S written; way 1 is free, so it sends a notice
   * - 5
     - adaptive request R3 for S written; way 1 is still free, notice sent
   * - 6, 7
     - R2 granted, allocated way 1
   * - 7, 8
     - R3 granted, and finds no free way

Bench run: send R1 for set S and hold its answer. When R1 is on the link, send
R2 on the escape channel and R3 on the adaptive channel for S in consecutive
cycles. Expect R2 on the link, R3 held without a notice until R1's answer
leaves the mesh egress, then R3 on the link with way 0. Repeat with R3 first.

Pending allocations while lookups fill every cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Found by ``pipeline_no_pending_credits``. An answer in L1 takes the scoreboard
SRAM, so a pending allocation is written only in a cycle without one. With
four entries the overflow needs five allocations.

.. list-table:: Minimal trace
   :header-rows: 1

   * - Cycle
     - Event
   * - 1, 2
     - adaptive and escape requests for set S written
   * - 3, 4
     - both granted; one pending entry is written in cycle 5, the other stays
   * - 4 to 17
     - an answer steered to the slice in every cycle. Those in cycles 5, 6, 12
       and 13 answer the requests of S, the rest are for other sets.
   * - 8, 9 and 15, 16
     - two more requests for S written each time the retires free the ways
   * - 10, 11 and 17, 18
     - they are granted, and the fifth allocation finds the buffer full in
       cycle 19

Bench run: send answers to slice 3 in every cycle for 60 cycles (answers to its
own outstanding requests in other sets, or answers that name free ways and are
dropped), and send eight requests to slice 3 in that time. Expect at most four
request grants to slice 3 until a cycle without an answer lookup, no pending
overflow, and every request on the link once the answers stop.

Retire during a lookup
~~~~~~~~~~~~~~~~~~~~~~

Found by ``pipeline_retire_missed``. A retire in the same cycle as a snoop's L1
compare is missed, and the snoop waits for a way that has already gone.

.. list-table:: Minimal trace
   :header-rows: 1

   * - Cycle
     - Event
   * - 1, 3
     - request for X written and granted (way 0)
   * - 5
     - answer for way 0 steered; it retires way 0 in L2 in cycle 8
   * - 6
     - snoop for X steered; its L1 compare is in cycle 8, so it still sees way 0
   * - 9
     - the snoop enters the queue waiting for way 0, which is free, and never
       leaves unless a later request takes way 0

Bench run: with a request for X outstanding on slice 0 and on slice 7, send
the answer and then the snoop for X at offsets of 0 to 4 cycles. Expect the
snoop at the mesh egress after the answer, and no more than 20 cycles after it.

Snoop that finds only an earlier snoop of its vc
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Found by ``pipeline_no_queue_behind``. A snoop that finds no valid way
bypasses, even when an earlier snoop of its line and vc still waits in the
queue.

.. list-table:: Minimal trace
   :header-rows: 1

   * - Cycle
     - Event
   * - 1, 3
     - adaptive request for X written and granted (way 0)
   * - 4
     - adaptive snoop A for X steered; it enters the queue in cycle 7
   * - 5
     - answer for way 0 steered; it retires way 0 in cycle 8
   * - 6
     - adaptive snoop B for X steered. In L1 in cycle 8 the retire compare
       clears way 0, so B finds only A. B leaves in cycle 9, while A waits for
       its release grant.

Bench run: with a request for X outstanding, send adaptive snoop A for X, the
answer one cycle later and adaptive snoop B for X one cycle after that. Expect
the answer, A and B at the mesh egress in that order. Repeat with B sent 0 to 4
cycles later, and on the escape vc.

Two snoops of one vc ready in the same cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Found by ``pipeline_behind_misses_l2`` and ``pipeline_no_follow_link``. Two
snoops of one line and vc that wait for the same way become ready in the same
cycle. Only the link keeps them in order, because the ready notices follow the
slot numbers. ``pipeline_behind_misses_l2`` loses the link, because the
same-line compare in L1 sees only the queue and misses the snoop being written
in L2. ``pipeline_no_follow_link`` has the link but does not wait for it.

.. list-table:: Minimal trace
   :header-rows: 1

   * - Cycle
     - Event
   * - 1
     - request for X written, way 0 reserved
   * - 3
     - request granted, so way 0 is valid from cycle 4. Adaptive snoop A for X
       steered.
   * - 4
     - adaptive snoop B for X steered
   * - 5
     - answer for way 0 steered
   * - 6
     - A is written into the queue, waiting for way 0. B is in L1 and sees way 0.
   * - 7
     - B is written, waiting for way 0
   * - 8
     - the answer retires way 0, and A and B are ready in the same cycle. B's
       notice goes first, as in the RTL when B holds the lower slot.
   * - 10
     - the release grant for the adaptive vc takes B, which leaves in cycle 13
       before A

Bench run: with requests for X and for another line Y of the same slice
outstanding, put an adaptive snoop for Y into the queue first, so that it
holds slot 0. Send the answer for Y, then adaptive snoops A and B for X in
consecutive cycles and the answer for X one cycle after B. When the snoop for Y
leaves in the cycle before A is written, A takes slot 1 and B slot 0. Sweep the
answer for Y over 0 to 8 cycles ahead of A to hit that cycle. Expect the
answer for X, A and B at the mesh egress in that order in every run. Repeat on
the escape vc.

Snoop one word ahead of a release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Found by ``pipeline_compare_skips_leave``. If the same-line compare in L1 skips
an entry that leaves the queue in the same cycle, the snoop in L1 bypasses,
although its egress slot comes one cycle before the leaving snoop's slot.

.. list-table:: Minimal trace
   :header-rows: 1

   * - Cycle
     - Event
   * - 1, 3
     - request for X written and granted, so way 0 is valid from cycle 4
   * - 4
     - adaptive snoop A for X steered; it enters the queue in cycle 7
   * - 5
     - answer for way 0 steered; it retires way 0 in cycle 8, so A is ready
   * - 9
     - adaptive snoop B for X steered
   * - 10
     - release grant for the adaptive vc steered
   * - 11
     - A leaves the queue at the input register. B is in L1 and its compare
       skips A, so B finds nothing to wait for.
   * - 12, 13
     - B leaves in its own slot in cycle 12, and A in the grant's slot in
       cycle 13

Bench run: with a request for X outstanding on slice 0 and on slice 7, send
adaptive snoop A for X and the answer one cycle later, then adaptive snoop B
for X at every offset of 2 to 10 cycles after the answer, one offset per run.
On an idle link one of the offsets puts B in the word just ahead of A's
release grant. Expect the answer, A and B at the mesh egress in that order in
every run. Repeat on the escape vc.

Decisions
---------

The specification leaves the following open. The models take the choice given
here, and the RTL must do the same.

.. list-table::
   :header-rows: 1

   * - Question
     - Choice in the models
   * - Which earlier snoop a snoop is linked to
     - the last one of its line and vc, in the queue or being written into it
       in L2, so the snoops of one line and vc form a chain
   * - Where a release grant takes its entry
     - at the slice's input register, where a read grant reads the RX buffer.
       The snoop leaves in the grant's egress slot, two cycles later.
   * - A compare in L1 that finds an entry leaving in the same cycle
     - it still matches, because the snoop in L1 has the earlier egress slot.
       The leave clears the link, as a retire clears a way, so the snoop
       enters the queue and is ready at once if it waits for nothing else
       (``pipeline_compare_skips_leave``).
   * - When a hazard-queue entry is ready
     - when no way is left to wait for and the entry it is linked to has left.
       An entry of the other vc never holds it (``pipeline_cross_vc_link``,
       ``pipeline_adaptive_stalled``).
   * - Order of ready notices in one cycle
     - free. The RTL sends them in slot order and the model youngest first, so
       only the link keeps snoops of one line and vc in order
       (``pipeline_no_follow_link``).
   * - Which pool a snoop's reservation comes from
     - the pool of its own vc, and it is refunded to the same pool
   * - When a pending allocation is written
     - in the first cycle in which no answer is in L1, oldest first. While the
       far die sends an answer to one slice in every cycle, that slice's
       request grants stop after four.
   * - Ready notices
     - at most one per vc and cycle. With one line and the link, at most one
       entry of each vc is ready at a time, so the ready FIFO holds one entry
       per vc in the model.
   * - Which way the walk reserves
     - the lowest free way
   * - Order at the mesh
     - the requester takes messages in the order of the mesh egress, so the
       mesh stop must keep a snoop behind an earlier answer to the same
       requester
   * - Protocol above the link
     - an MI protocol with ``GETM`` and ``PUTM``. The far home answers
       ``GETM`` with ``RETRY`` and acknowledges ``PUTM`` at once while its own
       snoop is unanswered.

What the models leave out
-------------------------

The models are cut to the smallest sizes at which requests collide. The
following are not checked by them and are left to the testbench:

- the message model has one vc per class, one line and one slice, and no
  credits. The far die's requests to this die's home, data packets of three
  flits, link restart, the epoch and the flush are not modelled.
- the pipeline model has one line and one set for local requests, one
  RX-buffer entry per snoop channel and one request per TX channel. Snoops of
  other lines that share the set and partial tag behave as the one line, and
  snoops of other sets do not meet it. The TX-buffer SRAM, ingress
  announcements, mesh egress credits and their refunds, answer channels in the
  RX buffer, the id restore from pending entries, data packets, the flush and
  the epoch are not modelled. Mesh egress credits appear only as the stall of
  the adaptive snoop channel.
- the escape pool has one entry, so two escape snoops of one line are never in
  the queue together. The rules are the same for both vcs, and the adaptive
  pool of two entries exercises them.
- the drain is checked with one pending entry and without answers for other
  sets, so not with allocations in consecutive cycles. The full-size run checks
  every other property with them.
- in the pipeline model a TX grant is read one cycle after it is issued, where
  slice j waits j cycles. The way is reserved at the walk and the pending
  credit is taken at the grant, so the wait does not change what is checked.
- far-die credits return at once, and the far die answers a request in the
  cycle after it is granted at the earliest.

The drain is checked as "can always reach", so it holds when some later traffic
helps an entry out. That is why the pipeline model also checks that an entry
waits only for valid ways and is linked only to an older entry.

Transmit cycle model
--------------------

The reference model in ``model/ref`` also has a cycle model of the transmit
path (``comoe_ref/txcycle.py``). It replays the messages that the testbench's
mesh stop queued and follows them cycle by cycle through the mesh ingress
entries and the channel round robin, the pick with its TX-partition credits,
the TX-buffer write and notice pipeline of each slice, the request walk, the
VN arbiter with its far-die credits, write holds, data holds and
pending-allocation credits, the TX-buffer reads and every credit return. The
far die returns credits as the testbench's far-die model does, two per word in
its round-robin order. Each idle transmit word of a window is given the cause
that the testbench's ``IDLE`` lines use, from the model's own state.

The traffic comes from a Verilator build of the testbench with one added
module, ``model/ref/trace/comoe_tx_trace.sv``, bound into the bench top. It
writes what the mesh stop queues and offers, the ingress picks, the notices and
grants, the flits at the far die's receive pins and the credit returns. No file
of ``tb`` or ``rtl`` is changed. You build it and record runs with::

    python3 model/ref/trace/run_trace.py --test workload:4 --test data_stream:4 --seeds 1,2,3,4

The build and the traces go to ``/var/cache/comoe-d2d/model_work`` (or
``COMOE_MODEL_WORK``). At most four runs go at once. You then run the model on
the traces with the ``rate`` command::

    python3 -m comoe_ref rate --trace /var/cache/comoe-d2d/model_work/workload_l4_s1.trace
    python3 -m comoe_ref rate --hold 2 --prime 16 --trace /var/cache/comoe-d2d/model_work/*.trace

from ``model/ref``. Without options it models the transmit path without
holding entries, as it was before the TX buffer took them. The RTL as it is
now is modelled by::

    python3 -m comoe_ref rate --hold 2 --prime 24 --data-rule strict --prime-busy 2 \
        --pick-seen 2 --rearm 16 --trace FILE

and with these options the model's idle words equal the testbench's ``IDLE``
line in every window of the run record (Throughput: transmit cycle model,
Change as built). The options change the design:

.. list-table::
   :header-rows: 1

   * - Option
     - Change
   * - ``--hold N``
     - N holding entries per TX buffer for a write that meets a granted read;
       the arbiter holds a grant only when they would overflow
   * - ``--prime N``
     - the first grant after link up waits N cycles after the first ready
       message, so that the arbiter keeps a backlog
   * - ``--stage N``
     - a PHY-end transmit stage that starts sending once it holds N words
   * - ``--loop-cut N``
     - the far-die credit loop N cycles shorter
   * - ``--equal-delay D``
     - no message is granted earlier than D cycles after its head's pick
   * - ``--whole-data``
     - ingress takes a data message's three flits in consecutive cycles, with
       three entries for the escape data channel
   * - ``--notice-arrival forward``
     - with ``--hold``, the notice leaves when the last flit arrives, even if
       it is held, and a read of a held entry is served from its holding entry,
       which frees the SRAM for the next held write
   * - ``--notice-arrival refuse``
     - the same notice, and the arbiter refuses a grant that would read an
       entry still held
   * - ``--settled-count``
     - the arbiter counts held flits after each cycle's write, so two held
       flits and an arrival in a cycle without a read do not block a grant
   * - ``--prime-busy N``
     - the hold-back ends once ingress steering has picked nothing for N
       cycles
   * - ``--rearm N``
     - the hold-back is armed again after N cycles without a ready message
   * - ``--data-rule strict``
     - with ``--hold``, the VN arbiter's hold rule of the RTL. A grant is
       refused when one of its reads would leave a third flit to hold, when a
       data grant's reads leave two flits held, or when a single read leaves
       two held and a write follows it
   * - ``--pick-seen N``
     - with ``--prime-busy``, the arbiter sees each ingress pick N cycles late
       and ends the hold-back one cycle after it sees the lull, as the RTL
       does from ``ann_valid`` (N = 2)
   * - ``--stats``
     - also prints pick-to-grant and ready-to-grant latency (mean, 99th
       percentile, maximum), held flits, the longest hold, the backlog, and
       for a trace with a pause the idle words before it, in it, in the
       restart's first 50 words and after

The command prints the window, ``tx_flits_per_cycle`` and the idle words by
cause for each trace, and fails when a grant reads an entry before its write or
the holding entries overflow. The window of the workload is moved as the
testbench would move it when a design delays the first head of a slice.
``tests/test_tx_cycle.py`` holds the model's cases for the ordering rules,
escape progress and credit safety.

You make changed traces with ``model/ref/trace/vary_trace.py``. It writes a
copy of a trace with a pause of the mesh stop's offers (``--pause AT CYCLES``,
from window cycle AT), a stretch at a lower offered rate (``--slow AT CYCLES
EVERY``), or slices moved (``--slices 1:4,3:5,4:6,6:7``), or a burst of snoops
to one slice at rest (``--burst SLICE COUNT``)::

    python3 model/ref/trace/vary_trace.py /var/cache/comoe-d2d/model_work/workload_l4_s1.trace pause.trace --pause 800 100
    python3 -m comoe_ref rate --stats --hold 2 --prime 16 --notice-arrival forward --settled-count \
        --prime-busy 2 --rearm 16 --trace pause.trace

A pause is kept in the trace as a line ``M FIRST LAST EVERY``, and the model's
mesh stop offers nothing from cycle FIRST to LAST - 1, or only in every
EVERY-th cycle when EVERY is not 0. A read of an entry that was never written
or forwarded is counted as unsafe by every design.

The model leaves out the lookups that delay a pending-allocation refund (it
refunds 7 + k cycles after the grant), the scoreboard's sets (a request always
finds a way unless a test withholds it) and the rare case of two request
channels of one slice walking the same set in one cycle.
