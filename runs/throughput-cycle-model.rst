Throughput: transmit cycle model
================================

The goal of one flit per cycle out over the sustained window is missed because
a transmit word in which the VN arbiter grants nothing is never made up. The
mesh port and the link both carry exactly one flit per cycle, so the TX
buffers hold no backlog, and every message whose grant comes later than its
pick order allows leaves a gap. The transmit cycle model (Protocol models,
Transmit cycle model) was built to find which changes remove those gaps. It
replays the traffic that the testbench's mesh stop queued and follows the
transmit path cycle by cycle, as the design is built or with a change.

The traces come from ``model/ref/trace/run_trace.py`` on commit 3076015, whose
``rtl`` and ``tb`` are those of 38b1d0b, with ``+verilator+seed+N``. The model
figures come from ``python3 -m comoe_ref rate [options] --trace FILE`` on the
same traces. Every cell gives the idle transmit words of the 2,000-cycle window
as total (nothing_queued/ingress/far_credit/write_held/arbitration).

Agreement with the testbench
----------------------------

The model was checked against the bench's own picks and grants before its
causes were compared. Over the span it models, every ingress pick and every VN
arbiter grant of the 32 runs below falls in the same cycle, for the same slice
and channel, as in the bench.

.. list-table:: Design as built, bench ``IDLE`` line against the model
   :header-rows: 1

   * - Seed
     - workload, L = 4
     - model
     - data stream, L = 4
     - model
   * - 1
     - 19 (0/0/0/19/0)
     - 19 (0/0/0/19/0)
     - 19 (0/0/1/18/0)
     - 19 (0/0/1/18/0)
   * - 2
     - 23 (3/0/0/20/0)
     - 23 (3/0/0/20/0)
     - 17 (0/0/4/13/0)
     - 17 (0/0/4/13/0)
   * - 3
     - 16 (0/0/0/16/0)
     - 16 (0/0/0/16/0)
     - 20 (0/0/5/15/0)
     - 20 (0/0/5/15/0)
   * - 4
     - 16 (2/1/0/13/0)
     - 16 (2/1/0/13/0)
     - 17 (0/0/5/12/0)
     - 17 (0/0/5/12/0)
   * - 5
     - 33 (1/1/4/27/0)
     - 33 (1/1/4/27/0)
     - 22 (0/0/6/16/0)
     - 22 (0/0/6/16/0)
   * - 6
     - 16 (0/0/0/16/0)
     - 16 (0/0/0/16/0)
     - 21 (0/0/6/15/0)
     - 21 (0/0/6/15/0)
   * - 7
     - 35 (1/7/0/27/0)
     - 35 (6/2/0/27/0)
     - 18 (0/0/7/11/0)
     - 18 (0/0/7/11/0)
   * - 8
     - 23 (0/1/0/22/0)
     - 23 (0/1/0/22/0)
     - 13 (0/0/6/7/0)
     - 13 (0/0/6/7/0)

The workload at L = 8 (seeds 1 to 8) and the data stream at L = 7 (seeds 1 to
8) agree in the same way: every total is equal, and every cause but one word
at L = 8, seed 6. Where the causes differ, the bench replays ingress steering
from the plan's rule while the model uses its own picks, and the five words of
seed 7 move between ``nothing_queued`` and ``ingress``. The data stream at L = 4
fails its floor at seed 5 (0.9890) on the design as built.

Variant B of the write-deferral trials (two holding entries) was rebuilt in the
model only. The trial's exact rules are not recorded, so the model takes these:
a held write goes to the SRAM in the first cycle without a read, oldest first,
the message's notice follows its last flit into the SRAM, and the arbiter holds
a grant only when its reads would raise the holding count above two.

.. list-table:: Variant B, trial record against the model
   :header-rows: 1

   * - Run
     - Trial record
     - Model
   * - workload, L = 4, seed 1
     - 6 (5/1/0/0/0)
     - 6 (0/5/0/1/0)
   * - seed 2
     - 5 (4/1/0/0/0)
     - 8 (1/4/0/3/0)
   * - seed 3
     - 8 (5/3/0/0/0)
     - 7 (1/4/0/2/0)
   * - seed 4
     - 8 (5/3/0/0/0)
     - 11 (3/6/0/2/0)
   * - data stream, L = 4, seed 1
     - 29 (0/0/27/2/0)
     - 18 (0/1/7/10/0)

The workload agrees within three words a run. The split between
``nothing_queued`` and ``ingress`` differs, because the bench's replay does not
know that a held write delays its notice. The model still sees a few grants
held, where a data packet's three writes meet a data grant's three reads in one
slice and two entries cannot take them. The data stream does not agree (18
against 29). The trial saw a pattern that repeated every 26 cycles, with
ingress entries full of flits for slices without TX-partition room, which the
model does not reproduce under its reading of B.

Candidates
----------

Each row is one set of changes. The columns are the workload at L = 4
(seeds 1 to 8) and at L = 8 (seeds 1 to 4), the data stream at L = 4 (seeds 1
to 8) and at L = 7 (seeds 1 to 4).

.. list-table:: Idle transmit words in the window, by seed
   :header-rows: 1

   * - Changes
     - workload, L = 4
     - workload, L = 8
     - data stream, L = 4
     - data stream, L = 7
   * - as built
     - 19 23 16 16 33 16 35 23
     - 24 13 16 36
     - 19 17 20 17 22 21 18 13
     - 379 365 363 430
   * - ``--hold 2`` (B)
     - 6 8 7 11 8 9 11 12
     - 8 8 10 10
     - 18 16 18 13 16 15 16 15
     - 362 369 385 368
   * - ``--hold 4``
     - 7 8 8 10 8 9 9 9
     - 8 9 9 9
     - 40 14 15 12 13 15 32 43
     - 362 361 361 371
   * - ``--equal-delay 17 --whole-data``
     - 17 30 24 29 20 25 20 31
     - 22 21 16 21
     - 127 106 112 107 102 116 110 104
     - 425 382 398 424
   * - the same with ``--hold 2``
     - 9 9 10 11 9 12 12 11
     - 13 11 10 14
     - 131 127 161 119 140 112 139 112
     - 368 371 369 374
   * - ``--stage 8``
     - 12 29 9 9 26 9 28 16
     - 17 7 9 29
     - 19 17 20 17 22 21 18 13
     - 379 365 363 430
   * - ``--hold 2 --stage 8``
     - 0 1 0 4 1 1 4 5
     - 1 0 3 4
     - 18 16 18 13 16 15 16 15
     - 362 369 385 368
   * - ``--prime 16``
     - 6 17 5 23 28 5 20 19
     - 13 4 8 25
     - 19 17 20 17 22 21 18 13
     - 379 365 363 430
   * - ``--hold 2 --prime 16``
     - 0 0 0 0 0 0 0 0
     - 0 0 0 0
     - 18 16 18 13 16 15 16 15
     - 362 369 385 368
   * - ``--loop-cut 2``
     - 19 23 16 16 33 16 35 23
     - 23 14 16 36
     - 21 19 15 20 12 13 14 9
     - 268 267 258 277
   * - ``--hold 4 --loop-cut 2``
     - 7 8 8 10 8 9 9 9
     - 8 9 9 8
     - 11 11 41 10 10 38 10 20
     - 254 249 257 250
   * - ``--hold 4 --prime 16 --loop-cut 2``
     - 0 0 0 0 0 0 0 0
     - 0 0 0 0
     - 11 11 41 10 10 38 10 20
     - 254 249 257 250

A delay from pick to grant that is the same for every message (17 cycles from
the head's pick, the request path of slice 7, with a data message's flits
taken in consecutive cycles) gains nothing. The write conflicts stay, because
the pick four cycles before a grant still lands in the granted slice as often
as before, and in the data stream the longer wait keeps TX-partition credits
away from the ingress (``far_credit`` and ``write_held`` words, 102 to 161).

A backlog is what removes the gaps. Two holding entries leave 6 to 12 grant
gaps a window, and each gap leaves a blocked message behind, so the gaps stop
once the arbiter holds enough messages to choose another slice. Holding back
the first grant after link up for 16 cycles gives the arbiter that backlog from
the start. With it, no grant gap is left between the first grant and the close
of any window at L = 4 or L = 8, and the arbiter's backlog of ready messages
over the window is 0 to 16 (mean 5.7 to 9.4). The margin is thin: at L = 4,
seed 4, the backlog is empty once and the next message is ready in time. A
shorter hold-back (12 or 14 cycles) leaves 1 to 3 idle words at some seeds, and
one holding entry with 16 cycles leaves up to 9. A PHY-end stage of 8 words
does almost as well but adds its depth to the far-die loop.

Chosen set and bound
--------------------

Two holding entries per TX buffer and a 16-cycle hold-back of the first grant
after link up (``--hold 2 --prime 16``) are the smallest set that the model
shows without an idle word in the workload at L = 4 (seeds 1 to 8) and at
L = 8 (seeds 1 to 4). The single-channel phase of the workload stays at 1.0 at
L = 4 and 8 (seeds 1 to 4 of each).

.. list-table:: Cost of the chosen set
   :header-rows: 1

   * - Item
     - Cost
   * - Holding entries, two of 257 bits per slice
     - about 520 flops per slice, 4,160 in all, and a 3-way write multiplexer
       in front of the SRAM
   * - Hold prediction in the VN arbiter
     - a 2-bit count and a read schedule per slice, about 20 flops each
   * - Hold-back counter
     - 6 flops in the VN arbiter
   * - Transmit latency
     - 16 cycles for the first message after link up, and the backlog's
       mean of 6 to 9 cycles under the sustained workload
   * - Credits
     - none added. The far-die loop stays at 15 + 2L, since credits are still
       spent at the grant

The bar is not reached. The data stream at L = 4 keeps 13 to 18 idle words
with the chosen set, against 13 to 22 as built, and no set in the model clears
it. Three limits follow one another:

- One slice's TX buffer takes a data packet's three writes in three consecutive
  cycles while a data grant wants three consecutive reads of it. Two holding
  entries cannot take that, and 2 to 12 ``write_held`` words a run remain.
  Four entries remove them.
- The far-die loop is 15 + 2L = 23 cycles at L = 4, and two data messages per
  slice and channel (six of eight credits) cover 24 cycles at a quarter of the
  link, so a grant that slips by more than one cycle costs a word
  (``far_credit``, 3 to 13 a run with two holding entries and 11 to 40 with
  four, whose grants bunch more).
- With four holding entries and the loop 2 cycles shorter, the TX-partition
  loop is next: a data head needs room for three of the eight entries, and the
  credit comes back 3 cycles after the grant, about 20 + k cycles after the
  head's pick. The ``ingress`` words rise to 3 to 38 a run.

A data stream without idle words therefore needs at least four holding entries,
a far-die loop at least two cycles shorter (which the PHY receive register and
the TX path's 10 cycles leave no obvious room for) and more TX-partition room
for data heads. The data stream at L = 7 stays below the specification's 0.83
with every set but those that cut the loop (0.81 to 0.82 as built).

What was not run
----------------

The model is not the design. No candidate was written in RTL, simulated in the
bench, synthesized or timed. The traffic of a changed design is the bench's
traffic as queued by the mesh stop in the run of the design as built, offered
again in the bench's order as the model's ingress credits allow. The answers
that the mesh stop owes would come at other times in a bench run of the
change. The model leaves out the lookups that delay a pending-allocation
refund, the scoreboard sets and two request channels that walk one set in the
same cycle. The hold-back was modelled once, at link up. The workload at L = 8
was traced at seeds 1 to 8 but the candidates were run at seeds 1 to 4 only,
and the data stream at L = 7 at seeds 1 to 4.
