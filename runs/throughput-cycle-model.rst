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

Revised set after review
------------------------

The chosen set reaches one flit per cycle only for traffic that runs without a
break from link up, and its holding registers delay notices, lengthen the
TX-partition loop of data heads and hold a flit for as long as its slice keeps
being read. The revised set keeps the two holding entries and the 16-cycle
hold-back, and changes three rules:

- The slice sends the notice when the message's last flit arrives, held or
  not, and a read of an entry that is still held is served from its holding
  register (``--notice-arrival forward``). A read served that way leaves the
  SRAM free, so the oldest other held flit is written in that cycle.
- The arbiter counts held flits after each cycle's write (``--settled-count``).
  Two held flits and an arrival in a cycle without a read leave two held, so
  such a grant is no longer refused. The traces showed these refusals
  locking the data stream into a 26-cycle pattern with two empty words (seed
  5, 39 ``write_held`` words with the arrival notice alone).
- The hold-back ends once ingress steering has picked nothing for 2 cycles
  (``--prime-busy 2``), and is armed again after 16 cycles without a ready
  message (``--rearm 16``).

You make the cases from the recorded traces with
``model/ref/trace/vary_trace.py``, which writes a changed copy of a trace: a
pause of the mesh stop's offers (``--pause 800 100``), a stretch at a lower
offered rate (``--slow 800 300 2``, one offer in two cycles for 300 cycles),
the data stream moved to other slices (``--slices 1:4,3:5,4:6,6:7``), or a
burst of snoops to one slice at rest (``--burst 0 8``). Pauses are written as
``M`` lines, which the model's mesh stop obeys. The figures below come from::

    python3 -m comoe_ref rate --stats --hold 2 --prime 16 --notice-arrival forward \
        --settled-count --prime-busy 2 --rearm 16 --trace FILE

on the traces of this record (commit 3076015) and on copies made from them as
above. A pause or stretch starts at window cycle 800. Its idle words are
split at the restart's earliest word, which is the first offer after the pause
plus the shortest path to the far die's pins (10 + 11 + L cycles). The
restart's own start-up is the 50 words from there.

Workload
~~~~~~~~

The revised set leaves no idle word in the window at L = 4 (seeds 1 to 8) or at
L = 8 (seeds 1 to 4). Forwarding and refusal give the same counts here,
because no read in these runs meets a held entry.

.. list-table:: Workload, L = 4, idle words in the window
   :header-rows: 1

   * - Set
     - seed 1
     - seed 2
     - seed 3
     - seed 4
     - seed 5
     - seed 6
     - seed 7
     - seed 8
   * - as built
     - 19
     - 23
     - 16
     - 16
     - 33
     - 16
     - 35
     - 23
   * - ``--hold 2 --prime 16``
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - revised
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0

.. list-table:: Workload, L = 8, idle words in the window
   :header-rows: 1

   * - Set
     - seed 1
     - seed 2
     - seed 3
     - seed 4
   * - as built
     - 24
     - 13
     - 16
     - 36
   * - ``--hold 2 --prime 16``
     - 0
     - 0
     - 0
     - 0
   * - revised
     - 0
     - 0
     - 0
     - 0

Lulls and reduced rate
~~~~~~~~~~~~~~~~~~~~~~

Each cell gives the idle words in the restart's first 50 words and after them
to the window's close. The idle words of the pause itself (0 to 8 for 20
cycles, 80 to 88 for 100 cycles, 115 to 141 for the stretch at half rate) are
nearly equal for every set and are left out.

After a pause of 100 cycles the revised set re-arms the hold-back. The
restart then costs 16 to 19 words, every one in its start-up, and leaves no
idle word after it. Without the re-arm the chosen set spends 2 to 9 words in
the start-up and 3 to 8 after it, and the design as built 6 to 12 and 6 to 22.
A pause of 20 cycles leaves less than 16 cycles without a ready message, so the
hold-back is not armed again and the revised set behaves like the chosen set
(3 to 8 and 3 to 7). The stretch at half rate never leaves the arbiter empty
for 16 cycles either, and 2 to 6 words are lost after it. Every set with
holding entries loses fewer words than the design as built in every case.

.. list-table:: Pause of 20 cycles at window cycle 800, L = 4, idle words in the restart's first 50 + after
   :header-rows: 1

   * - Set
     - seed 1
     - seed 2
     - seed 3
     - seed 4
     - seed 5
     - seed 6
     - seed 7
     - seed 8
   * - as built
     - 7 + 11
     - 11 + 11
     - 8 + 22
     - 7 + 8
     - 11 + 8
     - 7 + 17
     - 8 + 19
     - 8 + 14
   * - ``--hold 2 --prime 16``
     - 6 + 5
     - 7 + 7
     - 7 + 6
     - 6 + 5
     - 7 + 4
     - 7 + 6
     - 8 + 3
     - 3 + 6
   * - revised
     - 6 + 4
     - 7 + 7
     - 7 + 6
     - 6 + 4
     - 7 + 3
     - 7 + 5
     - 8 + 3
     - 3 + 5

.. list-table:: Pause of 20 cycles at window cycle 800, L = 8, idle words in the restart's first 50 + after
   :header-rows: 1

   * - Set
     - seed 1
     - seed 2
     - seed 3
     - seed 4
   * - as built
     - 9 + 9
     - 12 + 6
     - 7 + 9
     - 6 + 23
   * - ``--hold 2 --prime 16``
     - 7 + 7
     - 9 + 4
     - 6 + 6
     - 5 + 8
   * - revised
     - 7 + 6
     - 8 + 3
     - 6 + 6
     - 5 + 6

.. list-table:: Pause of 100 cycles at window cycle 800, L = 4, idle words in the restart's first 50 + after
   :header-rows: 1

   * - Set
     - seed 1
     - seed 2
     - seed 3
     - seed 4
     - seed 5
     - seed 6
     - seed 7
     - seed 8
   * - as built
     - 7 + 10
     - 11 + 10
     - 8 + 12
     - 7 + 8
     - 11 + 8
     - 7 + 13
     - 9 + 22
     - 8 + 11
   * - ``--hold 2 --prime 16``
     - 6 + 4
     - 7 + 7
     - 7 + 5
     - 6 + 5
     - 7 + 3
     - 7 + 6
     - 8 + 4
     - 3 + 6
   * - revised
     - 17 + 0
     - 19 + 0
     - 19 + 0
     - 17 + 0
     - 16 + 0
     - 19 + 0
     - 17 + 0
     - 18 + 0

.. list-table:: Pause of 100 cycles at window cycle 800, L = 8, idle words in the restart's first 50 + after
   :header-rows: 1

   * - Set
     - seed 1
     - seed 2
     - seed 3
     - seed 4
   * - as built
     - 9 + 7
     - 12 + 6
     - 7 + 9
     - 6 + 14
   * - ``--hold 2 --prime 16``
     - 7 + 7
     - 9 + 4
     - 6 + 6
     - 5 + 8
   * - revised
     - 16 + 0
     - 17 + 0
     - 18 + 0
     - 19 + 0

.. list-table:: 300 cycles at half rate at window cycle 800, L = 4, idle words in the restart's first 50 + after
   :header-rows: 1

   * - Set
     - seed 1
     - seed 2
     - seed 3
     - seed 4
     - seed 5
     - seed 6
     - seed 7
     - seed 8
   * - as built
     - 2 + 9
     - 6 + 9
     - 8 + 6
     - 5 + 8
     - 10 + 7
     - 5 + 9
     - 6 + 8
     - 4 + 12
   * - ``--hold 2 --prime 16``
     - 5 + 4
     - 7 + 5
     - 6 + 3
     - 5 + 5
     - 6 + 1
     - 2 + 8
     - 4 + 5
     - 5 + 3
   * - revised
     - 4 + 5
     - 6 + 6
     - 6 + 2
     - 5 + 4
     - 5 + 4
     - 2 + 6
     - 4 + 3
     - 5 + 2

.. list-table:: 300 cycles at half rate at window cycle 800, L = 8, idle words in the restart's first 50 + after
   :header-rows: 1

   * - Set
     - seed 1
     - seed 2
     - seed 3
     - seed 4
   * - as built
     - 7 + 7
     - 8 + 6
     - 7 + 10
     - 8 + 9
   * - ``--hold 2 --prime 16``
     - 6 + 6
     - 5 + 2
     - 6 + 5
     - 8 + 5
   * - revised
     - 5 + 6
     - 5 + 2
     - 6 + 5
     - 7 + 4

Data stream
~~~~~~~~~~~

With the notice at arrival the TX-partition credit of a data head comes back
with the grant as it does in the design as built, and moved to slices 4 to 7
the ``ingress`` words drop from 5 to 17 (chosen set) to 1 to 6 a run, and ``write_held`` words to 0 to 4. Most of
the words left are ``far_credit``. At
seeds 1 to 4 the moved stream loses 16 to 22 words against 22 to 31 as built.

The revised set is not better than as built at every seed. The data stream at
L = 4, seed 1, loses 29 words against 19, and the moved stream 53 against 24
at seed 7 and 32 against 23 at seed 8. In each of these the far-die loop
(23 cycles, against 24 covered by two data messages) settles into a pattern
that repeats every 26 cycles with two empty words (``far_credit``), started by
one grant that comes a cycle late. The same pattern appears in some seed with
every set tried here, including the design as built at other seeds, so it
depends on where the traffic puts that first late grant rather than on the
rule. Over seeds 1 to 8 the data stream loses 125 words with the revised set
against 147 as built, and the moved stream 198 against 188. Refusal in place
of forwarding gives the same counts.

.. list-table:: Data stream, L = 4, slices 1, 3, 4 and 6, idle words in the window
   :header-rows: 1

   * - Set
     - seed 1
     - seed 2
     - seed 3
     - seed 4
     - seed 5
     - seed 6
     - seed 7
     - seed 8
   * - as built
     - 19
     - 17
     - 20
     - 17
     - 22
     - 21
     - 18
     - 13
   * - ``--hold 2 --prime 16``
     - 18
     - 16
     - 18
     - 13
     - 16
     - 15
     - 16
     - 15
   * - revised
     - 29
     - 13
     - 14
     - 11
     - 16
     - 13
     - 18
     - 11

.. list-table:: Data stream, L = 4, moved to slices 4 to 7, idle words in the window
   :header-rows: 1

   * - Set
     - seed 1
     - seed 2
     - seed 3
     - seed 4
     - seed 5
     - seed 6
     - seed 7
     - seed 8
   * - as built
     - 29
     - 22
     - 22
     - 31
     - 18
     - 19
     - 24
     - 23
   * - ``--hold 2 --prime 16``
     - 32
     - 35
     - 38
     - 39
     - 26
     - 45
     - 34
     - 43
   * - revised
     - 22
     - 16
     - 17
     - 18
     - 22
     - 18
     - 53
     - 32

Snoop bursts and latency
~~~~~~~~~~~~~~~~~~~~~~~~

A burst of snoops to slice 0 or 1 at rest (``vary_trace.py --burst``) meets its
own writes. The design as built waits until the writes are past and then
grants back to back. The chosen set grants at once but holds the last flits
until the reads stop, which leaves 5 or 6 empty grant cycles. With forwarding
the held flits are read from their registers, and every burst is granted on
consecutive cycles and ends in the same cycle as built or up to 2 cycles
earlier. With refusal
the arbiter waits for the held flit to be written, which leaves 1 or 2 empty
cycles, and the burst ends in the same cycle as built. A burst of 6 to 8
snoops to slice 3 is granted back to back by every set.

.. list-table:: Snoop bursts, cycle of the last grant after the first offer (empty grant cycles)
   :header-rows: 1

   * - Set
     - 6 to slice 0
     - 7 to slice 0
     - 8 to slice 0
     - 6 to slice 1
     - 7 to slice 1
     - 8 to slice 1
   * - as built
     - 11 (0)
     - 13 (0)
     - 15 (0)
     - 11 (0)
     - 13 (0)
     - 15 (0)
   * - ``--hold 2 --prime 16``
     - 15 (5)
     - 16 (5)
     - 18 (6)
     - 11 (0)
     - 18 (6)
     - 19 (6)
   * - revised
     - 10 (0)
     - 11 (0)
     - 13 (0)
     - 11 (0)
     - 12 (0)
     - 13 (0)
   * - revised, refused
     - 11 (1)
     - 13 (2)
     - 15 (2)
     - 11 (0)
     - 13 (1)
     - 15 (2)

.. list-table:: Latency, holds and backlog over the window (mean, 99th percentile, maximum in cycles)
   :header-rows: 1

   * - Run
     - Set
     - Pick to grant
     - Ready to grant
     - Longest hold
     - Held flits
     - Backlog, mean and maximum
   * - workload, L = 4
     - as built
     - 19.3 to 22.0, 46 to 64, 65 to 100
     - 6.5 to 9.2, 32 to 49, 53 to 89
     - 0
     - 0 to 0
     - 6.2 to 8.4, 16
   * - workload, L = 4
     - ``--hold 2 --prime 16``
     - 20.2 to 24.6, 46 to 57, 53 to 76
     - 6.9 to 11.3, 31 to 46, 40 to 63
     - 7
     - 551 to 605
     - 6.5 to 10.3, 16
   * - workload, L = 4
     - revised
     - 20.4 to 24.3, 47 to 62, 61 to 84
     - 7.6 to 11.4, 32 to 48, 45 to 67
     - 7
     - 579 to 682
     - 7.0 to 10.5, 17
   * - workload, L = 8
     - as built
     - 19.0 to 23.1, 50 to 60, 61 to 95
     - 6.2 to 10.3, 39 to 48, 47 to 82
     - 0
     - 0 to 0
     - 6.0 to 9.2, 17
   * - workload, L = 8
     - ``--hold 2 --prime 16``
     - 21.7 to 22.9, 47 to 54, 55 to 74
     - 8.3 to 9.6, 33 to 39, 44 to 61
     - 6
     - 612 to 633
     - 7.8 to 8.9, 17
   * - workload, L = 8
     - revised
     - 22.6 to 23.3, 54 to 59, 72 to 82
     - 9.8 to 10.5, 40 to 45, 58 to 68
     - 6
     - 620 to 639
     - 8.8 to 9.6, 17
   * - data stream, L = 4
     - as built
     - 18.0 to 19.0, 19 to 23, 23 to 30
     - 5.5 to 6.5, 8 to 11, 11 to 15
     - 0
     - 0 to 0
     - 2.1 to 2.5, 4
   * - data stream, L = 4
     - ``--hold 2 --prime 16``
     - 17.9 to 18.0, 18 to 21, 21 to 28
     - 5.3 to 5.5, 8 to 8, 9 to 13
     - 3
     - 13 to 94
     - 2.1 to 2.1, 4
   * - data stream, L = 4
     - revised
     - 17.9 to 17.9, 19 to 21, 21 to 24
     - 5.4 to 5.4, 8 to 11, 11 to 12
     - 3
     - 37 to 154
     - 2.1 to 2.1, 3
   * - data stream, slices 4 to 7
     - as built
     - 18.0 to 19.0, 20 to 23, 24 to 32
     - 3.5 to 4.5, 5 to 8, 11 to 17
     - 0
     - 0 to 0
     - 1.5 to 1.8, 3
   * - data stream, slices 4 to 7
     - ``--hold 2 --prime 16``
     - 18.0 to 18.9, 19 to 23, 22 to 29
     - 3.2 to 4.1, 6 to 7, 7 to 13
     - 3
     - 89 to 181
     - 1.4 to 1.7, 3
   * - data stream, slices 4 to 7
     - revised
     - 17.9 to 18.0, 18 to 21, 21 to 27
     - 3.4 to 3.5, 5 to 7, 7 to 11
     - 3
     - 23 to 197
     - 1.4 to 1.5, 3

Pick to grant runs from the pick of a message's last flit, and ready to grant
from the cycle in which the arbiter counts the message. The longest hold stays
at 6 or 7 cycles in the workload, because a held flit still waits for a cycle
without a read. With the notice at arrival and forwarding it no longer enters
any credit loop: the notice, the grant and the TX-partition credit do not
wait for the SRAM write. A lone message pays no latency, since the hold-back
ends before it is ready (model case in ``tests/test_tx_cycle.py``).

Revised set and cost
~~~~~~~~~~~~~~~~~~~~

``--hold 2 --prime 16 --notice-arrival forward --settled-count --prime-busy 2
--rearm 16`` is the smallest set tried that keeps the workload without an idle
word and gives one flit per cycle after the start-up of a restart from a long
lull. Dropping the re-arm and the pick rule leaves the workload at 0 and loses
3 to 8 words after each lull. Dropping the settled count puts the data
stream's seed 5 at 52 words.

.. list-table:: Cost of the revised set against the chosen set
   :header-rows: 1

   * - Item
     - Cost
   * - Read forwarding
     - a 6-bit address compare per holding entry, a registered select, and a
       3-way 239-bit multiplexer after the SRAM's read data
   * - Settled count
     - none in flops. The arbiter's block rule loses a term
   * - Pick rule and re-arm
     - a 2-bit count of cycles without a pick and a 5-bit count of cycles
       without a ready message in the VN arbiter
   * - Latency
     - 16 cycles for the first message of a restart after 16 cycles without a
       ready message, while ingress picks in every cycle; none for sporadic
       traffic
   * - Transmit words
     - 16 to 19 idle words in the start-up of each such restart

What was not run, after review
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The revised set was run in the model only, on copies of the traces of the
design as built, with the limits of the model stated above. Neither the RTL,
the testbench nor the flow has seen it, and the forwarding multiplexer has not
been timed. The bench's workload has no phase that resumes after a lull
without a link restart, so the pause and stretch cases exist only as changed
traces, in which the mesh stop's later answers keep the times of the run as
built. The refusal variant was run on the bursts and compared on the traces
above, but no arbiter logic for it was worked out beyond the model. The data
stream at L = 7 and the workload at L = 8, seeds 5 to 8, were not run with
the revised set, and neither was a pause shorter than 20 cycles or longer
than 100.

Change as built
---------------

Commit 8c74707 put two holding entries into the TX buffer and a 16-cycle
hold-back into the VN arbiter, without the revised rules above. The notice
still follows the SRAM write, and the arbiter refuses a data grant whose reads
leave two flits held, because it sees the write after the last read too late.
The hold-back ran once after reset or link up. The RTL now in the working tree
(on 52e3087) keeps the buffer and changes the hold-back in
``rtl/top/comoe_vn_arbiter.sv`` only:

- It lasts 24 cycles from the first ready message (``BACKLOG_CYCLES``).
- It ends at once when ingress steering has picked nothing for 2 cycles, as
  the arbiter sees the picks on ``ann_valid``. A notice arriving in that cycle
  counts as ready, so a lone message is granted in its first possible cycle.
- It is armed again after 16 cycles without a ready message.

Reset and ``!link_active`` clear it as before. The arbiter checks that no
grant leaves while it is armed and that it is armed again only after 16
cycles without a ready message.

Model against the bench
~~~~~~~~~~~~~~~~~~~~~~~~

The model follows the RTL with ``--data-rule strict`` (the arbiter's hold
rule) and ``--pick-seen 2`` (picks seen on ``ann_valid``). Two sets of
traces were recorded with ``model/ref/trace/run_trace.py`` and
``+verilator+seed+N``: the design of 8c74707, and the working tree with the
final RTL. For each, the model ran on the design's own traces::

    python3 -m comoe_ref rate --hold 2 --prime 16 --data-rule strict --trace FILE
    python3 -m comoe_ref rate --hold 2 --prime 24 --data-rule strict --prime-busy 2 \
        --pick-seen 2 --rearm 16 --trace FILE

Every total equals the bench's, in all 24 windows of each design (workload at
L = 4, seeds 1 to 8, and at L = 8, seeds 1 to 4; data stream at L = 4,
seeds 1 to 8, and at L = 7, seeds 1 to 4). The windows start in the same
cycle. The split by cause differs in a few words, as it did before, because
the bench files a grant cycle under ``arbitration`` where the model finds the
head waiting for TX-partition room (``ingress``) or a held write. Each cell
gives total (nothing_queued/ingress/far_credit/write_held/arbitration).

.. list-table:: Idle transmit words in the window, bench against model
   :header-rows: 1

   * - Run
     - 8c74707, bench
     - 8c74707, model
     - final, bench
     - final, model
   * - workload, L = 4, seeds 1, 2, 4 to 6, 8
     - 0
     - 0
     - 0
     - 0
   * - workload, L = 4, seed 3
     - 1 (0/0/0/1/0)
     - 1 (0/0/0/1/0)
     - 0
     - 0
   * - workload, L = 4, seed 7
     - 11 (0/3/0/3/5)
     - 11 (0/9/0/2/0)
     - 0
     - 0
   * - workload, L = 8, seeds 1, 2, 4
     - 0
     - 0
     - 0
     - 0
   * - workload, L = 8, seed 3
     - 0
     - 0
     - 5 (0/0/0/2/3)
     - 5 (0/2/0/3/0)
   * - data stream, L = 4, seed 1
     - 17 (0/0/3/12/2)
     - 17 (0/0/6/11/0)
     - 17
     - 17
   * - seed 2
     - 13 (0/1/3/8/1)
     - 13 (0/2/3/8/0)
     - 13
     - 13
   * - seed 3
     - 16 (0/0/6/10/0)
     - 16 (0/0/6/10/0)
     - 16
     - 16
   * - seed 4
     - 17 (0/0/3/13/1)
     - 17 (0/0/5/12/0)
     - 17
     - 17
   * - seed 5
     - 21 (0/0/8/13/0)
     - 21 (0/0/8/13/0)
     - 21
     - 21
   * - seed 6
     - 18 (0/0/5/13/0)
     - 18 (0/0/5/13/0)
     - 18
     - 18
   * - seed 7
     - 17 (0/0/3/13/1)
     - 17 (0/1/4/12/0)
     - 17
     - 17
   * - seed 8
     - 16 (0/1/5/7/3)
     - 16 (0/1/6/9/0)
     - 16
     - 16
   * - data stream, L = 7, seeds 1 to 4
     - 368 368 373 378
     - 368 368 373 378
     - 368 368 373 378
     - 368 368 373 378

The data stream gives the same idle words in both designs. The
testbench's ``data_flits_per_cycle`` reads 0.9920, 0.9940, 0.9925, 0.9920,
0.9900, 0.9910, 0.9920 and 0.9925 at seeds 1 to 8 and L = 4, and 0.8155,
0.8155, 0.8135 and 0.8110 at L = 7, seeds 1 to 4, in both designs. The
workload's ``tx_flits_per_cycle`` is 1.0000 at L = 4, seeds 1 to 8, and at
L = 8, seeds 1, 2 and 4, and 0.9975 at L = 8, seed 3.

In the workload of 8c74707 at seed 7 the backlog drained while the data heads
for slice 5, channel 6, waited for TX-partition room, and the arbiter had
nothing else to grant. In the final RTL at L = 8, seed 3, five grant cycles
find every ready message's slice either holding two flits or its data head
without TX-partition room. A longer backlog does not help there (below).

Hold-back length
~~~~~~~~~~~~~~~~

The traces of one design carry the mesh stop's answers at that design's
times, so a length was judged on both sets of traces in the model and on the
bench itself for the two shortest candidates. Every row has the strict rule,
two holding entries, ``--prime-busy 2 --pick-seen 2 --rearm 16``.

.. list-table:: Workload, idle words in the window by seed
   :header-rows: 1

   * - Hold-back
     - traces of 8c74707, L = 4
     - L = 8
     - final traces, L = 4
     - L = 8
     - bench, L = 4
     - L = 8
   * - 16
     - 0 0 1 0 0 0 11 0
     - 0 0 0 0
     - 0 0 0 0 0 2 0 0
     - 2 0 1 0
     - 0 0 1 0 0 0 11 0 (8c74707)
     - 0 0 0 0
   * - 20
     - 0 0 18 0 0 5 0 0
     - 0 0 0 0
     - 0 0 0 0 0 0 0 0
     - 0 0 0 0
     - 3 0 0 0 0 0 0 0
     - 0 0 0 0 0 0 0 4 (seeds 1 to 8)
   * - 24
     - 0 0 0 0 0 0 0 0
     - 0 0 0 0
     - 0 0 0 0 0 0 0 0
     - 0 0 5 0
     - 0 0 0 0 0 0 0 0
     - 0 0 5 0
   * - 32
     - 0 0 0 0 1 0 0 0
     - 0 1 4 0
     - 0 6 0 0 0 0 0 1
     - 0 0 3 0
     - not run
     - not run

The bench column for 20 cycles comes from a scratch build of the final RTL
with ``BACKLOG_CYCLES = 20``, whose model totals also equal the bench in all
24 of its windows. 24 cycles is the shortest length that leaves no idle word
in the workload at L = 4, seeds 1 to 8, on both sets of traces and on the
bench. A longer hold-back is not better: at 32 cycles the larger backlog puts
more heads of one slice side by side, and more grants meet held writes. The
data stream is the same at every length, 13 to 21 idle words at L = 4, so
its floor of 0.99 holds at every seed.

Lulls, moved data and bursts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cases were made with ``vary_trace.py`` from the final traces and run with
the final set. Pauses start at window cycle 800, and the cells give the idle
words in the restart's first 50 words + after, as above.

.. list-table:: Final set on changed traces, by seed
   :header-rows: 1

   * - Case
     - 8c74707 set
     - final set
   * - pause of 20, L = 4
     - 3+7 10+4 8+4 9+3 8+1 6+5 8+4 8+3
     - 3+7 6+4 4+4 6+3 8+1 5+5 5+4 6+3
   * - pause of 20, L = 8
     - 5+11 7+6 8+3 6+6
     - 4+11 3+6 9+3 4+6
   * - pause of 100, L = 4
     - 3+7 10+4 8+4 9+3 8+1 6+5 8+4 8+3
     - 27+0 29+4 30+0 26+0 26+0 25+0 25+0 28+0
   * - pause of 100, L = 8
     - 5+9 7+6 8+3 6+6
     - 28+0 26+0 25+0 26+0
   * - data stream moved to slices 4 to 7, L = 4, idle words
     - 25 17 30 29 29 43 17 27
     - 25 17 30 29 29 43 17 27

After a pause of 100 cycles the hold-back is armed again, and the restart
costs 25 to 30 words, all in its start-up but 4 words at seed 2. Without the
re-arm (8c74707) the restart loses 3 to 10 words and keeps losing 1 to 9 after
it. A pause of 20 cycles does not re-arm the hold-back, and the longer backlog
built at link up still helps. The moved data stream is the same as with
8c74707. The holding entries cost it 25 to 43 words against 18 to 31 without
them (the ``as built`` row of the moved stream above), through the
TX-partition loop of data heads (Design review, row 25).

.. list-table:: Snoop bursts at rest, cycle of the last grant after the first offer (empty grant cycles)
   :header-rows: 1

   * - Set
     - 6 to slice 0
     - 7 to slice 0
     - 8 to slice 0
     - 6 to slice 1
     - 7 to slice 1
     - 8 to slice 1
   * - 8c74707
     - 15 (5)
     - 16 (5)
     - 18 (6)
     - 11 (0)
     - 18 (6)
     - 19 (6)
   * - final
     - 11 (0)
     - 13 (0)
     - 15 (0)
     - 11 (0)
     - 13 (0)
     - 15 (0)

A burst at rest now meets an armed hold-back, which ends once the burst's
picks stop. Its writes are then past, and it is granted back to back and ends
in the same cycle as in the design without holding entries.

Latency
~~~~~~~

.. list-table:: Latency and backlog over the window, L = 4, seeds 1 to 8 (mean, 99th percentile, maximum in cycles)
   :header-rows: 1

   * - Run
     - Set, traces
     - Pick to grant
     - Ready to grant
     - Backlog, mean and maximum
   * - workload
     - 8c74707, its own
     - 20.7 to 23.4, 43 to 58, 51 to 89
     - 7.6 to 10.1, 29 to 45, 33 to 74
     - 7.1 to 9.3, 16
   * - workload
     - final, its own
     - 27.5 to 30.5, 72 to 91, 89 to 122
     - 14.2 to 17.3, 59 to 77, 76 to 110
     - 12.7 to 15.1, 24
   * - data stream
     - both
     - 17.5 to 19.0, 19 to 22, 23 to 27
     - 4.8 to 6.5, 9 to 10, 12 to 16
     - 1.9 to 2.5, 4

The longer backlog adds about 7 cycles to the mean wait of a message in the
sustained workload and about 30 to its 99th percentile. A lone message pays
nothing, and a restart after 16 cycles without a ready message waits up to
24 cycles while ingress keeps picking (model cases in
``tests/test_tx_cycle.py``).

Cost as built
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Cost
   * - Holding entries, two of 239 bits and a 6-bit address per slice
     - about 490 flops per slice, and a 3-way write multiplexer in front of
       the SRAM
   * - Held-flit count in the VN arbiter
     - a 2-bit count per slice and a two-cycle delay of the announcements
   * - Hold-back
     - a 5-bit count and a done flag, and a 4-bit count of cycles without a
       ready message, in the VN arbiter (10 flops)
   * - Latency
     - up to 24 cycles for the first message after link up or after 16 cycles
       without a ready message, and a mean wait of 14 to 17 cycles under the
       sustained workload. None for sporadic traffic
   * - Transmit words
     - 25 to 30 idle words in the start-up of a restart after a long lull
   * - Credits
     - none added

Walk bypass of the TX buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit 8c74707 also dropped the bypass that loaded a flit's set into the walk
register when the flit was written to entry 0 in a cycle of reset or
``clear``. ``tests/formal/tx_buffer_equiv.py`` compares two versions of
``comoe_tx_buffer`` with Yosys (``equiv_make``, ``equiv_simple`` and a
one-step ``equiv_induct``), pairing registers and nets by name::

    python3 tests/formal/tx_buffer_equiv.py OLD.sv NEW.sv --work DIR

The module of 8c74707 with the bypass put back (written on ``store_valid``,
``store_chan``, ``store_entry`` and ``store_set``) and without it are not
equal at the raw ``walk_set`` port. After a ``clear`` in a cycle that stores a
flit to entry 0 of channel 0 or 1, ``walk_set`` shows that flit's set with the
bypass and the old set of entry 0 without it, until the next store to that
entry. The pointers are cleared in that cycle, so no walk is pending then, and
the scoreboard reads ``walk_set`` only for a pending walk (``walk_free`` and
its held reservation). With ``walk_set`` compared while its walk is pending,
every port and register is proved equal (21,065 points, 0 unproven), so the
bypass had no effect on the slice. The same script fails a copy whose
``set_next`` loses its own write bypass (14 points unproven).

Checks on the final RTL
~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/comoe_slice.toml --only lock,design,bench,mutants,coverage``
and the same for ``comoe_d2d``, on the working tree, pass every group. The
slice keeps 4 mutant survivors (hazard queue, lookup, scoreboard) and the top
6, the same places as at 8c74707, one of them in the VN arbiter's channel
choice (``last_vc`` stuck at 1), none in the hold-back. The arbiter's lines
have no uncovered point. ``scripts/sim_assert.py`` passes all 12 runs with no
assertion failure. The start-up rate, counted apart from the window, falls
from 0.979 to 0.9752 at L = 4 and from 0.9771 to 0.9733 at L = 8, because the
first grant after link up waits 24 cycles.

What was not run, as built
~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench has no phase that resumes after a lull without a link restart, so
the re-arm and the pause cases were run in the model only, on changed copies
of the final traces. The workload at L = 8 was run on the bench at seeds 1 to
4 with the final RTL (seeds 1 to 8 only with 20 cycles), and the hold-back of
32 cycles in the model only. The half-rate stretch was not run again. No
synthesis or timing of the change was run. The notice that ends the hold-back
adds a 64-input OR of ``msg_ready`` to the D input of one flop, beside the
existing OR of the message counts.

Bench phases for the review
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench phases added for the review (Verification, Runs) ran at seeds 1 to
4 on the RTL of commit b5137ea with the bench of commit ef4c067, and
``signoff run signoff/comoe_d2d.toml --only bench`` passed 15 of 15 items on
it. The lull phase thus also ran in the bench, against what the section above
says of the model alone.

.. list-table:: Figures of the added phases
   :header-rows: 1

   * - Seed
     - Lull, L = 4: start-up / after it (idle words)
     - Lull, L = 8
     - Data stream over slices 4 to 7, L = 4
     - Bursts 6 and 8 to slice 0, 7 to slice 1 (cycles)
     - 20 escape messages with adaptive credits withheld
   * - 1
     - 53 / 0
     - 58 / 0
     - 0.9975 (5 idle)
     - 27, 31, 29
     - in 82 cycles
   * - 2
     - 51 / 0
     - 58 / 0
     - 1.0000
     - 27, 31, 29
     - in 87 cycles
   * - 3
     - 56 / 0
     - 55 / 7
     - 0.9955 (9 idle)
     - 27, 31, 29
     - in 91 cycles
   * - 4
     - 56 / 3
     - 60 / 0
     - 1.0000
     - 27, 31, 29
     - in 80 cycles

About 35 of the start-up words of the lull are the emptied pipeline after the
pause, and the rest is the re-armed hold-back. On the RTL of 8c74707, without
the re-arm, seed 1 gave 33 / 7 at L = 4 and 35 / 9 at L = 8. The bench's data
stream over slices 4 to 7 loses far fewer words than the model's 17 to 43,
mostly ``write_held``. The twelve bench runs take about 34 s at seed 1,
against the 40 s that the design file allows.
