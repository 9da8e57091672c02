Comoe-D2D verification
======================

The top-level testbench ``comoe_d2d_tb`` checks ``comoe_d2d`` at its ports. It
was written from the interface page and the specification, not from the RTL.
It drives the mesh port and the AHB slave, and it plays the far die behind the
PHY's simulation model. Each ordering slice is tested where it stands, as
``dut.u_slice0`` to ``dut.u_slice7``, so the slice's sign-off runs the same
bench.

You run it through the sign-off command::

    signoff run signoff/comoe_d2d.toml --only lock,design,bench

Every run prints its progress, any ``FIGURE`` lines and ends with
``BENCH PASS`` or ``BENCH FAIL``. A watchdog ends a run that hangs with
``BENCH FAIL``.

Bench structure
---------------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/comoe_tb_pkg.sv``
     - flit fields, slice hash, expected-flit queues, run settings and the
       variables that join the PHY model to the far die
   * - ``tb/models/comoe_phy.sv``
     - PHY model: link training, a delay of L cycles each way, register port
       with wait states, and a check that every input is held low while
       ``scan_en`` is high
   * - ``tb/comoe_far_die.sv``
     - far die at link level: credits, far home, far requests and snoops
   * - ``tb/comoe_mesh_stop.sv``
     - mesh stop: ingress and egress credits, this die's home, caches and
       requester
   * - ``tb/comoe_ahb_master.sv``
     - AHB-Lite master with back-to-back transfers
   * - ``tb/comoe_port_checker.sv``
     - port behaviour during and after a reset of the block, epoch tracking
   * - ``tb/comoe_d2d_tb.sv``
     - the top, the runs and the end-of-run checks

The PHY model cannot name the bench's modules, so it passes flits to the far
die through variables in the bench package. Its latency L is the plusarg
``+phy_latency`` (default 7). Link training takes 32 cycles after both dies
leave reset. While ``link_up`` is low both delay lines are emptied and
``rx_data`` is the idle flit. The register port answers after
``phy_reg_wait`` + 1 cycles, and a register that was never written reads as
``0x50480000`` plus its address. The PHY model drops a register access when
its ``rst_n`` falls, except in ``phy_reset`` and ``phy_powerup``, where the
port answers through the reset as the specification says. The PHY model can
also log the message flits on ``rx_data`` and the credit returns on
``tx_data`` by cycle, and check each register access that it takes against the
transfers that the bench has issued.

Reference model and checks
--------------------------

The bench keeps a queue of expected flits for every slice and channel in each
direction. The mesh stop fills the transmit queues as it drives
``mesh_in_flit``, and the far die fills the receive queues as it drives the
far end of the link. The queues implement the same delivery rules as the
Python reference model in ``model/ref``.

.. list-table:: Checks in every run
   :header-rows: 1

   * - Where
     - Check
   * - far die
     - every flit from the mesh arrives exactly once, in order per slice and
       channel, with the slice of its line's hash in the header
   * - far die
     - a request carries ``txn_id = {4'b0, slice, set, way, epoch}`` with the
       current epoch, unique among the requests that the far home holds
   * - far die
     - no more than 8 flits are outstanding per slice and channel, and no more
       credits come back than flits were sent
   * - far die
     - the head, body and tail of a data message arrive in three consecutive
       cycles
   * - far die
     - each far request and snoop gets exactly one answer, on its line
   * - mesh stop
     - every far-die flit leaves at ``mesh_out`` exactly once, in order per
       slice and channel, with answers carrying the original ``txn_id``,
       snoop bits [127:0] zero and credit fields zero
   * - mesh stop
     - a far-die data head leaves only after its tail was on the receive pins
   * - mesh stop
     - no egress flit without an egress credit, data packets whole within a
       channel (also across a link restart in ``restart_cut``), no more
       ingress credits than entries. The mesh stop advertises
       18 egress credits per channel and returns at most one per cycle, two
       cycles after the flit, or in the next cycle in the throughput runs.
   * - mesh stop
     - a snoop leaves after the answer of every same-line request that was on
       the transmit pins before the snoop was on the receive pins
   * - mesh stop
     - snoops of one line and channel leave in their arrival order, while a
       snoop held by the hazard rule may be overtaken by snoops of other lines
   * - port checker
     - ``mesh_ready`` is low in reset and rises at the fourth clock edge after
       ``rst_n`` rises, ``ahb_hreadyout`` is low until one edge before that
       while a transfer waits (except in the second cycle of an ERROR
       response), and the mesh port is quiet in reset. A pulse of ``rst_n``
       between two edges counts as a reset, whose first four edges are left
       to ``reset_entry``
   * - end of run
     - the bench drains, the far die holds 8 credits for every slice and
       channel, the mesh stop holds all 12 ingress credits, and the error
       counters equal the drops that the far die caused

After a link restart the bench accepts the loss of anything that was in
flight. A request that had reached the far die must then get exactly one
answer, the far home's or an error response. A request that had not may get
an error response or none.

The mesh stop holds its ingress traffic in the cycles around a change of
``link_up``, because the block's own view of the link follows the PHY by a
few cycles. Flits that it sends while the link is down are counted as lost
and set the least value of ``LINK_DROPS``. Only ``restart_cut`` checks that
no data packet is left at ``mesh_out`` without its tail.

The AHB bus has a default slave, so ``ahb_hready`` is high except in a data
phase of this slave, where it follows ``ahb_hreadyout``. A transfer issued
during reset therefore has its address phase taken in reset and waits in its
data phase. In ``ahb_reset`` the idle bus keeps ``ahb_hsel`` high, and the data
phase of an IDLE transfer then also follows this slave's ``ahb_hreadyout``.

Runs
----

.. list-table::
   :header-rows: 1

   * - Plusargs
     - Drives
     - Checks and figures
     - Covers
   * - ``+test=workload +phy_latency=4``
     - both directions fully loaded over slices 0, 2, 5 and 7, mostly
       single-flit messages, a quarter data, at the PHY latency limit for any
       mix, started on a link at rest; then, once that traffic has drained,
       one snoop channel alone
     - ``tx_flits_per_cycle`` and ``rx_flits_per_cycle`` over the 2,000-cycle
       sustained window, at least 0.98, and a window that opens within 1,000
       cycles of the traffic; ``startup_tx_flits_per_cycle`` and
       ``startup_rx_flits_per_cycle`` from the first offered message to the
       window's close, reported only; idle cycles by cause (``IDLE`` lines);
       ``single_channel_flits_per_cycle`` over 2,000 cycles, at least 0.99,
       with no data flit in its window
     - throughput target, review finding 5, power activity
   * - ``+test=workload +phy_latency=8``
     - the same at L = 8
     - the same figures with suffix ``_l8``; only the single-channel one and
       the opening of the window are bounded
     - review finding 5
   * - ``+test=data_stream +phy_latency=4``
     - far requests answered with data on channel 6 over four slices
     - ``data_flits_per_cycle_l4`` over 2,000 cycles, at least 0.99; idle
       cycles by cause (``IDLE`` lines)
     - three-flit messages
   * - ``+test=data_stream +phy_latency=7``
     - the same at L = 7
     - ``data_flits_per_cycle_l7``, reported only; idle cycles by cause
     - three-flit messages
   * - ``+test=mixed_rate +phy_latency=4``
     - both directions over slices 0, 2, 5 and 7 with each message's slice
       drawn at random, requests 40%, half of all answers data, 5% escape;
       then far snoops answered with data alone on random slices
     - ``mixed_tx_flits_per_cycle`` and ``mixed_rx_flits_per_cycle`` at least
       1.0, ``mixed_data_tx_flits_per_cycle`` at least 0.99, over 2,000-cycle
       windows (``+rate_window``, ``+rotate_slices`` change them)
     - throughput target for any mix over four slices; a listed miss
   * - ``+test=latency,credit_return``
     - one message per slice and channel, 16 cycles apart; six snoops to one
       slice and four to slices 7 to 4 on consecutive mesh cycles; then a
       held request on every scoreboard way of every slice, each with its own
       partial tag, met by a same-line snoop, 24 ways per slice at a time
     - every flit 14 cycles from receive pins to ``mesh_out``,
       ``rx_latency_cycles``; each burst on consecutive transmit cycles; no
       snoop leaves before the answer of its way's request
     - latency target, back-to-back grants, the partial tags of all 2,048
       ways
   * - ``+test=hazard,scoreboard``, first part
     - ``HQ_DEPTH`` + 11 held requests on slice 0, ``HQ_DEPTH`` - 5 snoops on
       them, then
       eight adaptive and eight escape snoops back to back; then an answer
       and a same-line snoop 0 to 4 cycles later, response and data, on
       both vcs and slices 0 and 7; then on every slice five adaptive and two
       escape snoops of one line behind a held request, and one more sent as
       the answer is released. After the storm, ``HQ_DEPTH`` + 4 adaptive and
       four escape snoops on held requests fill every queue entry again
     - no snoop before its answer, credits and occupancy, exactly once; the
       snoop leaves 1 to 32 cycles after the answer,
       ``retire_snoop_exit_cycles``; same-line snoops leave in their order on
       each vc and within 400 cycles of the answer; egress credits with
       returns stopped
     - review findings 1, 10 and 11
   * - ``+test=hazard,scoreboard``, second part
     - three requests to one set with the answers held, escape behind two
       adaptive and the reverse; two requests for the last free way on both
       vcs; eight answers back to back to slices 5, 6 and 2 in turn while
       requests to the same slice are granted
     - the third request waits and later ones of its channel wait behind it,
       other vcs and slices do not; exactly one of the two takes the way
     - review finding 2, second review cases 1 and 2
   * - ``+test=data_packets,ingress_credit``
     - a data answer followed by requests; data on one channel from two slices;
       two snoops between the flits of a data answer on the link with nothing
       after it; other channels between data flits on the link with a backlog
       of snoops behind them; buffered packets on all eight slices with egress
       credits held back
     - in the first four parts, 14 cycles for every single flit and every
       back-to-back data message, and a data head 15 cycles after its tail
       was received with body and tail in the next two cycles; packets whole
       at ``mesh_out``
     - review finding 3
   * - ``+test=reset_near,reset_entry``
     - reset of this die in mid-traffic, an AHB transfer issued during the
       reset, a mesh flit as soon as the first credit returns
     - the transfer completes after reset with the right data, ``EPOCH`` is 0,
       traffic resumes with all checks
     - review finding 4, second review case 5
   * - ``+test=reset_far,restart_cut``
     - reset of the far die in mid-traffic, with this die's home answering
       slowly; answers with the old epoch afterwards
     - error responses, late answers never reach the far die, request credits
       withheld until they are sent, ``FAR_CLEAR``, ``ERR_STALE``,
       ``mesh_ready`` kept high and egress credits intact
     - review finding 4, second review cases 3 and 4
   * - ``+test=escape_link,escape_data``
     - escape-only traffic both ways; 56 requests held over every slice and
       vc, one in every set group but one per slice, with the low bits of the
       set moving from group to group, and 12 snoops queued behind them, then
       ``CTRL.LINK_EN`` cleared; ``LINK_EN`` cleared in mid-traffic, mostly data answers, and
       set again; a two-cycle drop of ``LINK_EN`` while data answers stream
       in; the link counters cleared by a write
     - an error response for each held request and ``LINK_DROPS`` exactly 12
       after the first fall; ``LINK_UP``, ``EPOCH``, ``LINK_RESTARTS``,
       ``LINK_DROPS`` at least the flits sent while the link was down, and 0
       after the clearing writes
     - escape channels, link restart, the scoreboard walk of every set group
   * - ``+test=phy_powerup,ahb,ahb_reset,phy_reset +verilator+rand+reset+2
       +verilator+seed+4``
     - every register, writes to read-only registers, the PHY window with 0 to
       14 wait states, ERROR cases, back-to-back transfers, a wrong slice, two
       stale and three unexpected answers; ``scan_en`` high for two cycles
       while a PHY window read waits, with a reset of the block from the same
       cycle
     - read values, two-cycle ERROR with no PHY access, PHY port held until
       ``reg_ack``, ``ERR_HASH``, ``ERR_STALE`` and ``ERR_UNEXPECTED``, clear
       on write; every PHY input low in every cycle with ``scan_en`` high and
       in the two after it, and the read across the shift ended with an OKAY
       and its PHY request raised once
     - register map

The transmit-path change (two holding registers in each TX buffer and the
arbiter's hold-back) and the answers to surviving mutants added these phases to
existing runs, since the bench already has the sign-off's largest number of
runs:

.. list-table::
   :header-rows: 1

   * - Run
     - Added phase
     - Checks and figures
   * - ``workload``, L = 4 and 8
     - a pause of 100 cycles in the offers, once sustained, then the same
       traffic again on the same link
     - ``lull_startup_tx_idle_words``, ``lull_tx_idle_words`` over the 1,000
       cycles after the restart's start-up, ``lull_tx_flits_per_cycle`` and
       ``lull_rx_flits_per_cycle``, reported only, since the specification
       gives no mark for a restart
   * - ``data_stream``, L = 4
     - the same stream over slices 4 to 7, after a drain, with at most 96 far
       reads outstanding
     - ``data_flits_per_cycle_slices_4_7_l4``, reported only
   * - ``latency``
     - bursts of six and eight snoops to slice 0 and seven to slice 1
     - the time from the first offer to the last flit at the transmit pins,
       reported only, and exactly-once delivery in order
   * - ``reset_near``, ``reset_far``, ``escape_link``
     - a reset, a far reset or a ``LINK_EN`` fall during a stream of 32
       messages to one slice, which leaves two flits held there
     - no grant before the hold-back can end at any link up (24 cycles after
       the first pick, or earlier once ingress has picked nothing for two
       cycles); ``LINK_DROPS`` at least the flits lost at a fall less the
       11 + L + 4 that may already be past the TX buffer, where the 4 cycles
       are the bench's allowance for the block's later view of the link
   * - ``hazard``
     - on every slice, ``HQ_DEPTH`` / 2 same-line snoop pairs with each
       follower in a lower queue entry than its leader, all released at once
     - every follower leaves after its leader
   * - ``escape_link``
     - the far die returns no adaptive credit; ten adaptive requests and ten
       snoops per slice spend every adaptive credit, then eight escape
       requests, eight escape snoops and four far escape requests follow
     - all 20 escape messages arrive within 600 cycles, and no adaptive
       credit comes back
   * - ``escape_link``
     - after the flush of the 56 held requests, one far snoop per slice and
       vc, 16 cycles apart
     - every snoop leaves 14 cycles after the receive pins, with no egress
       cycle shared
   * - ``latency``
     - ten trials on slice 0: a data answer whose tail the far die holds
       back, then a whole data answer on the same channel 1 to 10 words
       after the read of the first answer's tail
     - a head that comes 1 to 8 words after that read does not bypass (it
       leaves later than 14 cycles after the receive pins), and one trial
       puts it exactly 8 words after
   * - ``escape_link``
     - on every slice, with five adaptive and two escape data credits left at
       the block, two adaptive and two escape data answers, of which one
       adaptive answer goes and the rest wait; the far die then returns the
       credits of both data channels in the same flits, one slice at a time
     - each slice's four answers reach the far die on alternating vcs
   * - ``scoreboard``
     - on slice 0, a data answer on vc 0, then two held requests that take
       both ways of its set, then a snoop of this die on vc 0 that the far die
       answers with data, then a third request to the set
     - the third request waits until a held answer is released
   * - ``scoreboard``
     - on slice 0, five trials during a stream of 16 requests each, whose
       answers are held until the trial ends: eight adaptive answers back to
       back, a far snoop, then 3 to 7 escape answers and another far snoop
     - every answer leaves at ``mesh_out`` with its own id restored, and each
       stream is answered within 400 cycles

Each new check was seen to fail on a broken copy of the RTL: with the
hold-back removed (``reset_near``, ``reset_far`` and ``escape_link`` report a
grant before the hold-back could end), with the TX buffers' flits left out of
the drop count (``LINK_DROPS`` below the flits left in the block), and with
escape bids only while the adaptive channel is not waiting for credit (16 of
20 escape messages late). The hazard pairs fail with the follower mark of
entry 15 cleared in the cycle after its write (``follower 00008269 in entry 15
left before its leader 000081e9 on slice 1``), and they add about 2,500 cycles
to the ``hazard`` run. The figures per seed are in the run record
Throughput: transmit cycle model.

The three later rows were each seen to fail on a copy of the RTL with one
surviving mutant applied by hand, and to pass on the unchanged RTL. With the
vc 0 error count of slice 1 counted down by vc 1 grants, the snoops after the
flush leave late (``snoop ... slice 0 ... left 17 cycles after the receive
pins, want 15``, on seven slices). With the read of the eighth word back left
out of the bypass check, the trial at eight words fails (``data head of slice 0
bypassed 8 words after a read of its channel, which is still in flight``). With
slice 5's data class always preferring the adaptive vc, slice 5 sends ``vcs 0
0 1 1`` (``slice 5 sent data answers 0 and 1 on vc 0 in turn while the other vc
waited``). The phases add about 1,300 cycles to ``escape_link`` and 1,000 to
``latency``. The sign-off's mutant check has not been run on this bench yet.

The two ``scoreboard`` rows answer the slice's survivors 19 and 101 of the
top-22 draw (see Mutants). Each was seen to fail on a scratch copy of the RTL
with that mutant applied by hand to ``u_slice0`` alone, and to pass on the
unchanged RTL, at seed 1 in both ``scoreboard`` and ``hazard,scoreboard``.
With the tail on vc 0 leaving ``data_open[0]`` set, the data answer to the
snoop frees a held way and the third request goes at once (``far die: renamed
id 0084 is already outstanding``, then ``a third request to a set was sent
after a data answer to a snoop``). With entry 2 keeping the shifted word, the
trial with five escape answers puts a stream request into entry 2 in the cycle
of a write, and its answer leaves with the id of the request before it
(``got ... id 6df6 ..., want ... id 6df7``). Only that trial reaches the
cycle, because the freed credit comes back as an allocation six cycles after
the write at L = 4, 7 and 8, and the other four trials end their reads one or
two cycles to either side of it. The phases add about 1,200 cycles to
``scoreboard``.

The tests below share runs with the earlier ones, as the table of runs shows.
``+test`` takes several names separated by commas. Each test after the first
starts from a reset of the block and ends with its own end checks.

.. list-table::
   :header-rows: 1

   * - Test
     - Drives and checks
   * - ``ingress_credit``
     - one message at a time on every channel, link up and down, each credit
       pulse 2 cycles after its flit; then adaptive snoops from a mesh stop
       that spends each credit 6 cycles after its pulse, at least 0.99 flit
       per cycle (``ingress_flits_per_cycle_lag6``)
   * - ``reset_entry``
     - ``rst_n`` falls in mid-traffic, for 6, 3 and 1 cycles and as pulses
       between two edges; ``mesh_ready`` low from the first rising edge after
       the fall and high from the fourth after the rise
   * - ``restart_cut``
     - far data messages cut by the far die going down with the head on
       ``rx_data`` (L = 1 to 4) and by ``LINK_EN`` cleared before the tail,
       and a data answer cut the same way; data packets whole per channel at
       ``mesh_out`` and exactly one answer per request
   * - ``ahb_reset``
     - an ERROR response cut by ``rst_n`` gives 1/0 then 1/1 on
       ``ahb_hresp``/``ahb_hreadyout``, an IDLE transfer in reset a zero wait
       state OKAY, a NONSEQ read in reset waits for the end of reset
   * - ``phy_reset``
     - 24 PHY window accesses with ``reg_ack`` 9 to 16 cycles after
       ``reg_req`` and ``rst_n`` low for 1 to 3 cycles from 0 to 3 cycles
       after it; the access held until ``reg_ack``, one request per access
       and the transfer answered after the reset with that access's result
   * - ``phy_powerup``
     - the run starts at power-up with every register at a random value,
       ``rst_n`` low for the first four rising edges, and a write to
       ``0x10A0`` whose address phase is in the last cycle of reset or the
       first after it, with ``reg_ack`` 8 to 15 cycles after ``reg_req``; then
       a read back. Every access that the PHY takes must be the next one that
       a transfer asked for, with its own address and data, the write must be
       answered after its own ``reg_ack``, and the read must return the
       written value. The test must come first in its run. The random start
       comes from the run's own ``+verilator+rand+reset+2 +verilator+seed+4``,
       which follow the sign-off's ``+verilator+seed+1`` and so replace it. At
       gate level the sign-off's own random starts come last and replace
       them in turn
   * - ``credit_return``
     - an upgrade and a read per slice and vc held at the far home, then,
       after the initial credits of both dies, one far message per slice and
       channel 16 cycles apart (request, snoop, and the two answers, the
       read's as head, body and tail in consecutive cycles). Every flit must
       leave 14 cycles after the receive pins, and its credit return must be
       on ``tx_data`` 3 cycles after the flit was on ``rx_data``, each flit
       paired with the next return of its slice and channel. The cycles are
       reported per flit kind, the worst as ``credit_return_cycles``
   * - ``escape_data``
     - at L = 2 on slice 5 and at L = 1 on slice 2, an escape data answer
       (channel 7) to a far snoop, first on an idle link and then 100 cycles
       into a stream for the same slice. In the stream the mesh stop keeps
       eight requests (channel 0) and eight snoops (channel 2) queued, and the
       far die keeps eight requests queued, which this die's home answers on
       channel 4. Counted from the tail's offer at ``mesh_in`` to the head on
       the far die's ``rx_data``, the message in the stream may take the
       cycles that it took alone plus 3, for the tail's ingress turn behind
       the three adaptive channels, plus 31, for one turn of the VN arbiter in
       which every other (slice, class) request is granted at most once. The
       cycles beyond its time alone are reported as ``escape_data_wait_l2``
       and ``escape_data_wait_l1``

Decisions where the documents are silent
----------------------------------------

- The bench reads ``HQ_DEPTH`` from the design's package ``comoe_pkg``, so the
  hazard storm follows the depth chosen at sizing.
- An answer whose id carries the other epoch counts in ``ERR_STALE`` even
  when its way is free. An answer that is inside the block when the link
  falls may be dropped as stale, so ``ERR_STALE`` may exceed the injected
  count by the number of answers in flight at a restart.
- Writes to ``ID`` and ``STATUS`` complete with OKAY and change nothing.
- After a reset of this die the mesh stop drops the answers that its home and
  caches still owe, because the block has forgotten the requests.
- A snoop must leave within 32 cycles of a same-line answer that overtook it
  during its lookup.
- A read is in flight from the word that carries its grant until the grant
  reaches the slice's RX-bus input register, which for slice 0 is 9 cycles
  after that word is steered (RX path table). A head of slice 0 steered 1 to 8
  words after a read of its own channel therefore may not bypass. The bench
  judges this on slice 0 only, where the window is longest.
- A burst to different slices may leave in any order, but on consecutive
  transmit cycles once all its messages are written at once.
- In shift, ``reg_write``, ``reg_addr`` and ``reg_wdata`` are held low, as
  ``reg_req`` is. The specification says only that every PHY input is held.
- The latency figures hold only for uncontended flits, which the interface
  page does not define. The bench gives every expected far-die flit its egress
  cycle from those figures and judges a flit only when no other flit claims
  that cycle and no flit displaced by an earlier clash is still waiting. A
  contended flit is judged on order and completeness alone. In the fourth
  part of ``data_packets`` the snoops behind the data answer claim its egress
  cycles, so the answer and those snoops are contended there (7 flits in
  ``signoff run --only bench`` on this revision), while the two snoops
  between its flits are held to 14 cycles. The third part has nothing behind
  the answer, and there every flit must meet its figure.
- A reset loses a flit that the mesh stop offered in its first cycle, and it
  clears ``LINK_DROPS`` as well, so ``reset_entry`` judges ``mesh_ready``
  alone. The mesh stop clears its ingress credits while ``mesh_ready`` is low,
  and the end checks count them once the initial credits are back.

Not checked
-----------

- The uncontended TX latency from ``mesh_in`` to the transmit pins, which the
  documents do not state.
- Saturation of the 16-bit counters, and a clearing write in the same cycle as
  an increment.
- The far-die credits that the block holds, other than through the far die's
  occupancy check.
- Scan and ``test_mode``. The bench holds ``test_mode`` at 0, and raises
  ``scan_en`` only in the two cycles of the ``ahb`` run above, where it checks
  the PHY's inputs, the AHB response and the PHY request count. A netlist with
  scan flops shifts its state in those cycles, which is why the block is reset
  from the same cycle.
  The reset reaches the port registers two edges after ``scan_en`` falls, so
  the mesh stop judges neither the mesh port nor its credits while ``scan_en``
  is high and for two edges after.

Throughput runs
---------------

The throughput runs measure the block, not its two models. In the workload
both models run an open loop. Each keeps a backlog of 48 new requests and
snoops, whatever answers it owes, so that answers never crowd out new traffic
and neither side waits for the other. Outstanding messages are bounded only by
what the interface allows: the far die keeps at most two requests per
scoreboard set of each slice, as its own scoreboard would, and the mesh stop
does the same for this die's requests, so that the run measures the link and
not a full set (the ``scoreboard`` run covers a full set). The mesh stop
returns each egress credit in the cycle after its flit, the fastest that the
interface allows, and the far die returns each credit three cycles after the
flit reaches its receive pins, as a far die of this design does for a
bypassing flit. The workload starts its traffic on a link at rest, so that the
mesh stop's returns keep up from the first flit (see the sustained window
below).

The single-channel phase starts only after the mixed traffic has drained, so
its window holds snoops and their answers alone. A window in which either
model had nothing queued to send fails the run, because the figure would then
measure the model. The runs print the cycles in which a model held traffic but
no credit, which is the block's doing.

The table gives the figures of the throughput runs at seed 1 before and after
these changes. The earlier figures come from ``signoff run --only bench`` on
commit bf42036, except the single-channel one at a PHY latency of 4, which is
from a scratch build of that bench. The later ones come from a scratch build
of the bench at commit b53a913 on the same RTL.

.. list-table:: Throughput runs, flits per cycle
   :header-rows: 1

   * - Run
     - Figure
     - Before
     - After
   * - ``workload``, L = 4
     - out, in
     - 0.981, 0.832
     - 0.994, 0.915 (fails)
   * - ``workload``, L = 4
     - single channel
     - 0.778
     - 1.000
   * - ``workload``, L = 8
     - out, in (reported only)
     - 0.957, 0.761
     - 0.987, 0.934
   * - ``workload``, L = 8
     - single channel
     - 0.710
     - 1.000
   * - ``data_stream``, L = 4
     - data
     - 0.955
     - 0.9985
   * - ``data_stream``, L = 7
     - data (reported only)
     - 0.761
     - 0.794

In the workload at L = 4 the far die held queued flits without a credit in
184 cycles of the window and the mesh stop in 15, so the shortfall on the
receive side is the block's.

The egress scheduler's alternate proposal and slot lending (commit c994a72)
then brought the workload to 0.9955 out and 0.995 in at L = 4 (passes), and to
0.993 and 0.991 at L = 8, and took the data stream at L = 4 to 0.988 (fails)
and at L = 7 to 0.7865. These figures come from ``signoff run --only bench`` on
commit fb08385, where eleven of the twelve runs pass.

The data stream has no such balance. The far die sends reads as fast as its
credits allow and every read is answered by three flits, so the mesh stop's
backlog grows by about 1.4 flits per cycle and the run takes about 3,000
cycles to drain afterwards.

A trace of the arbiter over the data stream's window at L = 4 showed where the
transmit pins went idle. Every idle cycle fell in the first 300 cycles of the
window. In each, every slice of the stream either lacked its third credit, had
credits but no message written yet, or was held off by a TX-buffer write
announced into its read cycles. After about cycle 680 (seed 1) the ingress
writes and the grants settled into a fixed rotation over the four slices and
the pins stayed full. A grant waited for its credit in nearly every cycle, so
the 24-cycle loop could not make up a grant that a write had held back. The
arbiter now bids on a credit return straight from the PHY receive register,
which shortens the loop to 23 cycles at L = 4. The idle cycles still fall at
the start of the window, but the rotation settles by about cycle 520.

.. list-table:: Throughput runs at seeds 1 to 4, flits per cycle, before and after the early bid
   :header-rows: 1

   * - Run
     - Figure
     - Before (seeds 1, 2, 3, 4)
     - After (seeds 1, 2, 3, 4)
   * - ``workload``, L = 4
     - out
     - 0.9950, 0.9895, 0.9915, 0.9845
     - 0.9985, 0.9945, 0.9945, 0.9915
   * - ``workload``, L = 4
     - in
     - 0.9930, 0.9850, 0.9980, 0.9990
     - 0.9920, 0.9950, 0.9960, 0.9975
   * - ``workload``, L = 4
     - single channel
     - 1.0000 at every seed
     - 1.0000 at every seed
   * - ``workload``, L = 8
     - out
     - 0.9935, 0.9915, 0.9980, 0.9730
     - 0.9985, 0.9870, 0.9965, 0.9890
   * - ``workload``, L = 8
     - in
     - 0.9985, 0.9940, 0.9960, 0.9920
     - 0.9940, 0.9965, 0.9960, 0.9950
   * - ``workload``, L = 8
     - single channel
     - 1.0000 at every seed
     - 1.0000 at every seed
   * - ``data_stream``, L = 4
     - data
     - 0.9880, 0.9880, 0.9900, 0.9875
     - 0.9910, 0.9915, 0.9900, 0.9915
   * - ``data_stream``, L = 7
     - data (reported only)
     - 0.7890, 0.7890, 0.7875, 0.7885
     - 0.8110, 0.8170, 0.8185, 0.7850

Both columns come from the bench built with assertions and started from zeros.
Before the change the workload at L = 4 failed at seeds 2 and 4 and the data
stream at seeds 1, 2 and 4. After it all twelve runs pass at every seed. The
mean over the four seeds rose in every row, but seven single figures fell, by
up to 0.0045 (in at L = 8 at seed 1, and out at seed 2), because the changed
timing moves the traffic of both models.

The after column was repeated from random initial state
(``+verilator+rand+reset+2``) on a build with assertions compiled out
(``--no-assert``). All twelve runs passed at every seed with the same figures.
With assertions compiled in, a random start at seed 1 stops at 1 ns on the
link-flush assertion of ``comoe_flush`` in the slice, which is not held off until
the first reset. The earlier RTL stops there too.

Sustained window and idle cycles by cause
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The workload measures ``tx_flits_per_cycle`` and ``rx_flits_per_cycle`` over
the sustained window that the plan defines (Credit loops), with these settings:

- the run waits until the far die has sent its eight credits for every slice
  and channel and received the block's eight, and the mesh stop has driven all
  its egress credits, and then starts the traffic, in about cycle 315,
- the window opens in the first cycle in which both models' backlogs of new
  requests and snoops are at their set level (48; ``+workload_backlog=N`` sets
  both) and each of the four slices has carried a message in each direction:
  a head at the far die's receive pins and one at ``mesh_out``. The bench
  decides this between clock edges, so the window is a whole number of the
  models' cycles. In the runs below it opens 39 to 44 cycles after the first
  offered message,
- the window closes 2,000 cycles later, when both models stop offering.

``tx_flits_per_cycle`` counts message flits at the far die's receive pins and
``rx_flits_per_cycle`` those at ``mesh_out``, in the cycles of the window.
``startup_tx_flits_per_cycle`` and ``startup_rx_flits_per_cycle`` count the same
from the first offered message to the window's close, about 2,040 cycles, and
are reported only. The single-channel phase and the data-stream runs keep their
earlier measurement, 2,000 cycles after a 300-cycle settle.

A window that has not opened 1,000 cycles after the traffic started fails the
run. A backlog that the models cannot reach shows it::

    +test=workload +phy_latency=4 +workload_backlog=100000
    ERROR cycle 1315: workload: the sustained window did not open within 1000 cycles of the traffic (backlogs 1531 and 1337 of 100000, initial credits handed over)
    BENCH FAIL

The start on a link at rest matters for the receive side. The mesh stop
returns at most one egress credit per cycle. When the traffic started in cycle
97, 65 of its 144 initial credits were still to be driven, the returns of the
first flits queued behind them, and at one flit per cycle that queue never
drained: credits came back about 35 cycles after their flits instead of in the
next cycle. In that run (seed 1, window from cycle 503) the egress lost 11
slots, 4 with no mesh credit, 4 with one credit that the scheduler's proposal
had counted away, and 3 to RX-buffer writes, all of them the model's queue.

At the end of the workload and of each data stream the bench prints the idle
cycles of the span by cause, in lines that start with ``IDLE``, for the
start-up and the window. ``+idle_trace`` adds one ``ACCT`` line per idle cycle
with its cause and the (slice, channel) pairs that could have gone. The models
log what they see at the ports: flits offered at ``mesh_in`` with the slice of
their line, ingress credits, flits and credit-return fields at the far die's
pins, flits at ``mesh_out`` and the egress credits driven. The top sorts every
idle cycle from these logs and the timing of the plan's paths, with no
reference into the block.

.. list-table:: Causes of an idle transmit word (a word without a flit at the far die's receive pins)
   :header-rows: 1

   * - Cause
     - Meaning, for the grant 11 + L cycles before the word
   * - ``nothing_queued``
     - no message that the mesh stop had offered could be in a TX buffer and
       noticed yet: none offered 11 + slice cycles before the grant (12 for a
       request) is still to go. The mesh stop offers a flit in every cycle of
       the window, so this means that the TX side had no backlog
   * - ``ingress``
     - such a message was offered in time, but its last flit was still in the
       ingress buffer or on its way to the TX buffer
   * - ``far_credit``
     - every ready message lacked its far-die credits, counted from the far
       die's credit returns as the arbiter has them, L + 2 cycles after they
       were sent
   * - ``write_held``
     - every ready message with its credits is in a slice whose TX buffer the
       ingress bus writes in the grant's read cycle
   * - ``arbitration``
     - anything else, including the pending-allocation credits, which the
       ports do not show

The write cycles come from the mesh input. Each ingress credit marks a pick by
ingress steering two cycles before the mesh stop sees it. An escape credit
names its flit. For a shared credit the bench replays the steering rule of the
plan: the next adaptive channel in round-robin order that holds a flit of a
slice with a TX-partition credit (room for the whole packet for a data head)
takes its oldest such flit, a data packet that has started goes on first, and
TX-partition credits come back from the grants seen at the far die. A pick at
cycle t writes its slice's TX buffer in the read cycle of a grant at t + 4, and
of a data grant at t + 2 and t + 3 too.

.. list-table:: Causes of an idle ``mesh_out`` cycle
   :header-rows: 1

   * - Cause
     - Meaning
   * - ``nothing_queued``
     - no far-die flit waits in the block, and the far die had nothing to send
       in the link word of that slot
   * - ``link_credit``
     - no flit waits, and the far die held flits but no credit for them
   * - ``mesh_credit``
     - every waiting flit lacks the mesh egress credits that the egress
       scheduler holds (those driven 16 or more cycles before, less the flits
       gone and the body and tail of a packet whose head has gone)
   * - ``rx_write``
     - the only waiting flits with credits are in the slice that the slot's
       own word writes, or behind a data packet of another slice that holds
       their channel
   * - ``arbitration``
     - anything else

Two offsets come from the ports, not from the plan. An uncontended flit's
ingress credit comes back four cycles after its offer, one more than the plan's
mesh ingress loop (4 + T) counts, so a flit can be picked two cycles after its
offer. A request can be granted one cycle later than other messages written in
the same cycle, once its slice has reserved its way.

The accounting was checked once against the block's own state, on a scratch
build outside the bench that read the VN arbiter (``has_now``,
``single_blocked``, ``data_blocked``, ``msg_count``) and the egress scheduler
(``choice_valid``, ``occupancy``, ``mesh_credit``) in every cycle. In the
windows of the eight workload runs below, 162 of the 163 idle transmit words
got the same cause from the ports as from the arbiter; the other was counted as
``ingress`` where the arbiter had no message. In the eight data-stream runs all
1,610 idle transmit words agreed, and in three of them 1,859 of 1,861 idle
``mesh_out`` cycles. The same steering rule, replayed offline over the logs of
nine runs, named the slice that the block announced for all but 2 of about
18,000 picks.

.. list-table:: Sustained workload, seeds 1 to 4 (``+verilator+seed+N``), idle transmit words in the 2,000-cycle window by cause
   :header-rows: 1

   * - L, seed
     - out, in (start-up out, in)
     - ``nothing_queued``
     - ``ingress``
     - ``far_credit``
     - ``write_held``
     - ``arbitration``
   * - 4, 1
     - 0.9905, 1.0000 (0.9750, 0.9912)
     - 0
     - 0
     - 0
     - 19
     - 0
   * - 4, 2
     - 0.9885, 1.0000 (0.9730, 0.9912)
     - 3
     - 0
     - 0
     - 20
     - 0
   * - 4, 3
     - 0.9920, 1.0000 (0.9765, 0.9912)
     - 0
     - 0
     - 0
     - 16
     - 0
   * - 4, 4
     - 0.9920, 1.0000 (0.9770, 0.9912)
     - 2
     - 1
     - 0
     - 13
     - 0
   * - 8, 1
     - 0.9880, 1.0000 (0.9706, 0.9892)
     - 0
     - 0
     - 0
     - 24
     - 0
   * - 8, 2
     - 0.9935, 1.0000 (0.9760, 0.9892)
     - 0
     - 0
     - 4
     - 9
     - 0
   * - 8, 3
     - 0.9920, 1.0000 (0.9740, 0.9892)
     - 2
     - 0
     - 0
     - 14
     - 0
   * - 8, 4
     - 0.9820, 1.0000 (0.9653, 0.9892)
     - 1
     - 0
     - 4
     - 31
     - 0

No ``mesh_out`` cycle of any of these windows is idle. On the transmit side 146
of the 163 idle words are grants held back by a TX-buffer write: the only
messages that had their far-die credits were in the slice whose TX buffer the
ingress bus wrote in the grant's read cycle, and the VN arbiter, which grants
no read into an announced write cycle, had nothing else to grant. They are
spread over the whole window, not only its start. Because the mesh port brings
at most one flit per cycle, the TX buffers hold little backlog, often one slice
alone has a ready message, and a lost grant is never made up. The
``nothing_queued`` words follow such losses, when the TX buffers have run empty;
the ``far_credit`` words at L = 8 are the far-die loop of 31 cycles. The
bench's floor of 0.98 lies below these losses (at most 1.15% of the window at
L = 4), so that a reseeded run passes, as sign-off's gate-level runs reseed the
bench. A floor of 0.99, as on the earlier window, fails at seed 2.

A scratch build outside the project, with a TX-buffer SRAM that reads and
writes in one cycle and a VN arbiter that holds no grant back for a write,
bounds what removing the hold can give: at L = 4 the workload reached 0.9970,
0.9965, 0.9965 and 0.9960 out at seeds 1 to 4, with no ``write_held`` word
left. The 6 to 8 idle words that remained were ``nothing_queued`` and
``ingress``, most in the first 250 cycles of the window, while the mesh stop
was never held back by a missing ingress credit: the mesh port brings exactly
one flit per cycle, so until the TX buffers hold a backlog a message whose
slice puts it later in the TX path leaves a gap that nothing fills.

.. list-table:: Data stream, seeds 1 to 4, idle transmit words in its 2,000 cycles by cause (none is ``nothing_queued``, ``ingress`` or ``arbitration``)
   :header-rows: 1

   * - L
     - data flits per cycle
     - ``far_credit``
     - ``write_held``
   * - 4
     - 0.9910, 0.9915, 0.9900, 0.9915
     - 1, 4, 5, 5
     - 18, 13, 15, 12
   * - 7
     - 0.8110, 0.8170, 0.8185, 0.7850
     - 321, 341, 334, 229
     - 58, 24, 29, 201

The data-stream figures are the same as before this change.

Known weaknesses of the bench
-----------------------------

- The throughput runs use seed 1 only. The tables above give seeds 1 to 4
  from scratch builds of the bench, run with ``+verilator+seed+N``. Over the
  sustained window the workload at L = 4 reads 0.9885 out at seed 2 and
  0.9905 at seed 1, within 1.15% of the floor's margin. The data stream at
  L = 4 fails at every seed. With the simulator's random start
  (``+verilator+rand+reset+2 +verilator+seed+N``, as sign-off's gate-level
  runs use) it reads 0.9850, 0.9875, 0.9860, 0.9800, 0.9790, 0.9855, 0.9855
  and 0.9815 at seeds 1 to 8 on the RTL of top-21, and 0.9850 at seed 1 from
  the bench's own start, so the bench and gate-level runs of both levels fail.
  Every lost word falls before the mesh stop's answers settle into slice
  rotation, within the first 330 to 600 cycles of the window, which opens a
  fixed 300 cycles after the traffic starts (cycle 397) rather than at the
  interface page's sustained window: this die has handed over its initial
  credits only at cycle 474, and 9 to 16 of the 25 to 42 lost words per seed
  have their grant before then. The cause is traced in the run records of
  slice-19 with top-20 and with top-21.
- The data stream's second phase, over slices 4 to 7, is reported and not
  judged. With the random start it reads 0.9035 at seed 5, lost steadily over
  the whole window and counted as ``arbitration``. It was not traced.
- The workload at L = 4 reads 0.9970 in at seed 1 on the RTL of top-21: a far
  snoop held by a request of the same set and partial tag loses its egress
  slot. The idle-word accounting has no cause for such a slot and counts it as
  ``rx_write``.
- With the random start, seeds 9 and 19 stop before the reset has acted, on
  the slice scoreboard's assertion that no way is allocated without a
  reservation, so ``phy_powerup`` runs from seed 4.
- The idle-cycle accounting replays ingress steering from the plan's rule, and
  its offsets were checked against the block once, on the RTL of this
  revision. A change of the steering's order or of a path's length makes it
  name a wrong slice, which moves idle words between ``write_held`` and
  ``arbitration``; the figures do not depend on it.
- The workload's mesh stop keeps within two requests per set, so the hold of
  a third request is not exercised under load, only in the ``scoreboard``
  run.
- The partial-tag sweep makes ``latency`` the longest run, about 15,400
  cycles. The twelve runs took 23.1 s together in ``signoff run --only
  bench`` on this revision, against the budget of 40 s, with ``latency`` at
  6.7 s and each workload run at 1.5 s.
- The bench sets no bound on how fast a chain of same-line snoops leaves,
  because the documents give none. Each snoop waits until the one before it
  has left, so a chain of eight took 88 cycles after the answer on slice 0 and
  46 on slice 7 (``hazard`` run at commit a2d6ca3). The run asks only that a
  chain leave within 400 cycles.

Coverage
--------

``signoff run signoff/comoe_d2d.toml --only coverage`` passes on this
revision with all twelve runs, over the 90% bar on lines and on branches, with
the exclusions below. Each slice module counts once over its eight instances.
The slice's own check (``signoff/comoe_slice.toml``) passes too. It has no
exclusions, so it also lists the ``test_mode`` arm of ``comoe_reset_sync`` as
uncovered.

.. list-table:: Exclusions in ``signoff/comoe_d2d.toml``
   :header-rows: 1

   * - Module
     - Branch
     - Reason
   * - ``comoe_mesh_ingress``
     - no free shared entry for an adaptive flit
     - an adaptive flit arrives only on a shared credit, and a flit without a
       credit is undefined at the interface
   * - ``comoe_mesh_ingress``
     - picked entry out of range
     - the picked entry is one-hot among 12
   * - ``comoe_reset_sync``
     - ``test_mode`` high
     - the bench holds ``test_mode`` at 0
   * - ``comoe_ahb_slave``
     - saturation of a 16-bit counter
     - needs 65,535 events in one run

Two branches stay uncovered at both levels:

- An answer that meets its own allocation still in the pending buffer
  (``comoe_lookup``, ``answer1 && pend_hit``). The allocation waits there only
  while answers take the scoreboard port in every cycle, so this needs answers
  to one slice in every cycle from a request's grant to its own answer. The
  far-die credits of one slice do not allow that at the bench's PHY
  latencies.
- A TX-buffer write in the cycle in which a flush clears the buffer
  (``comoe_tx_buffer``, ``write_first`` in reset or clear). No run puts an
  ingress flit on the bus in that cycle.

Mutants
-------

``signoff run CONFIG --only mutants`` draws 30 mutants over all modules and 20
more in control logic, and needs 26 and 14 of them caught. The draw comes from
the RTL's text, so it stays the same from one revision of the bench to the
next. The top's configuration draws over the whole block and the slice's over
``u_slice0`` alone, each with its own draw. Earlier benches, with the data
stream at L = 4 left out, caught 17 of 30 over all modules (commit 86e11a7)
and 25 of 30 (commit b53a913) at the top.

.. list-table:: Mutants caught, before and after the changes of this revision
   :header-rows: 1

   * - Level
     - Draw
     - Before
     - After
   * - ``comoe_d2d``
     - all modules (bar 26)
     - 24 of 30
     - 26 of 30 (passes)
   * - ``comoe_d2d``
     - control logic (bar 14)
     - 17 of 20
     - 17 of 20 (passes)
   * - ``comoe_slice``
     - all modules (bar 26)
     - 25 of 30
     - 26 of 30 (passes)
   * - ``comoe_slice``
     - control logic (bar 14)
     - 19 of 20
     - 19 of 20 (passes)

Both columns come from ``signoff run --only mutants,coverage`` with all twelve
runs, on the bench before and after the changes of this revision. At the top,
two mutants over all modules were replaced (one proved equivalent, one set
aside by rule) and one in control logic was proved equivalent. At the slice one
over all modules was proved equivalent. Both levels now meet the bar over all
modules with no margin, so one more survivor from an RTL change fails them.

The table below comes from the draws at commit adad852. The RTL and the bench
changed after it (the post-freeze changes and the sustained-window bench),
and the top's whole sign-off of release 1.1 (commit 6b77a61) and of top-16
(commit 1d2174b, with no change to ``rtl/``, ``tb/``, ``designs/`` or the
configuration in between) both list the survivors 0, 25, 26 and 29 over all
modules (26 of 30 caught) and 92, 100, 107 and 109 in control logic (16 of
20 caught, against the bar of 14): top 107 was caught at adad852 and survives
now. The slice's sign-off lists 0, 14, 20 and 107 in both runs. The rows
marked top-22 draw come from sign-off's mutant draw on the RTL of top-22 with
the data stream at L = 4 left out of the run list, a scratch run and not a
sign-off of record, which left only those two survivors at the slice. Their
numbers are of that draw. The same check on the bench with the new
``scoreboard`` phases caught 30 of 30 over all modules and 20 of 20 in control
logic at the slice. At the top that draw left 0 and 26 over all modules (28 of
30 caught) and none in control logic, the same two as top 0 and top 25 in the
table.

.. list-table:: Survivors of the draws on this revision
   :header-rows: 1

   * - Level and mutant
     - Change
     - Fate
   * - top 1
     - ``comoe_scoreboard`` of slice 2, flush walk. Its decode of set 24
       inverts the group bit, so the walk passes over set 24, and at sets 8,
       40 and the other sets of low index 8 it reads a free way whenever set
       24 holds a request
     - caught by ``escape_link``. The held sets no longer repeat one low index
       per slice (16 x group + slice), which never used set 24 in slice 2. Each
       slice now takes ``16 x group + (slice + 6 x group) mod 16`` and leaves
       out group 7 - slice, so that a confused decode either misses a request
       or reads a free way and sends an error response for no request
   * - top 22
     - ``comoe_phy_if``, ``reg_req`` not held low while ``scan_en`` is high
     - caught by ``ahb``. The run raises ``scan_en`` for two cycles while a PHY
       window read waits, and the PHY model fails any cycle of ``scan_en`` in
       which one of its inputs is not low
   * - top 0
     - ``comoe_mesh_ingress``, the room for a data head of one slice counts a
       grant to another slice as a returned credit
     - survives. A data head can go before its slice has room for the whole
       packet, but its body and tail still wait for their own credits, so no
       TX buffer overflows and packets stay whole. The only effect is a later
       write on the ingress bus, and the documents give no TX latency to check
   * - top 25
     - ``comoe_mesh_ingress``, bit 1 of shared entry 8's slice reads as 0
       against ``packet_slice[1]``, the open packet of the snoop class
     - survives, and changes nothing that a legal input can reach. The
       compare matters only while ``packet_open[1]`` is set, which takes a
       snoop-class flit that is not a head, and snoops are single head flits
       at the mesh port. The proof drives such a flit, so it cannot close
   * - top 26
     - ``comoe_egress_sched``, bit 3 of a proposal's source in the logic of
       its channel
     - survives, and changes nothing. That logic reads bits 2 to 0 of the
       source, and the branch on bit 3 takes ``choice_read``, which is read
       apart from it. The equivalence proof did not finish in its minute on
       the full block
   * - top 29
     - ``comoe_scoreboard`` of slice 2, bit 1 of the partial tag of set 113,
       way 0 stuck at 0
     - survives. The ``latency`` sweep gives every way one random partial
       tag, and this way's bit 1 is 0 at this revision (the bench of commit
       b53a913 drew a 1 and caught it). A stuck bit of either value on every
       way needs a second sweep with the tags inverted, which would about
       double the longest run
   * - top 92
     - ``comoe_hazard_queue`` of slice 1, a follower is freed by the leave of
       another entry instead of its leader's
     - caught by ``hazard`` (the same mutant is number 93 in a later draw).
       The follower in entry 15 loses its wait in the cycle after its write,
       so with its leader in entry 31 it leaves first once both ways retire
   * - top 100
     - ``comoe_egress_sched``, an error grant of slice 1 on vc 1 also counts
       down the vc 0 error responses, and one on vc 0 counts down none
     - caught by ``escape_link`` (number 102 in the later draw). The flush of
       the held requests gives slice 1 four error responses on vc 0 and three
       on vc 1, so the vc 0 count stays at one after the last of them. Its
       grants find nothing and their slots are refunded, so no stray response
       leaves, but while one is due a single flit for another slice gives up
       its slot, and the far snoops sent after the flush leave 17 cycles after
       the receive pins instead of 15
   * - top 107 (control)
     - ``comoe_egress_sched``, the bypass check leaves out the read granted
       eight words back (entry 7 of the reads in flight)
     - caught by ``latency`` (number 109 in the later draw). A bypass cannot
       overtake that read, because each word's egress slot leaves 11 cycles
       after it is steered, so the order at ``mesh_out`` is kept. A head
       steered eight words after a read of its channel bypasses instead, and
       the plan allows that only once the read has reached its slice. In the
       trial at eight words the second data head left 15 cycles after the
       receive pins, against 18 without the mutant
   * - top 109
     - ``comoe_vn_arbiter``, slice 5's data class always prefers the adaptive
       vc when both vcs have a message
     - caught by ``escape_link`` (number 110 in the later draw). Slice 5 sends
       its second adaptive data answer before the escape answer that gained
       its credits in the same cycles
   * - slice 19
     - ``comoe_hazard_queue``, entry 20 never leaves
     - caught by ``hazard``. The second storm now adds four escape hazard
       snoops to the ``HQ_DEPTH`` + 4 adaptive ones, which fills every entry of
       the queue, so one entry short loses a snoop
   * - slice 0
     - ``comoe_hazard_queue``, the follower mark of one entry is set when a
       snoop follows another entry instead of this one
     - survives, not answered in this revision
   * - slice 14
     - ``comoe_hazard_queue``, one entry never matches a later snoop's line
     - survives, not answered in this revision. A snoop that misses its
       leader still waits on the same scoreboard way, so only the release
       order within a chain that uses this entry can show it
   * - slice 20
     - ``comoe_lookup``, one bit of the open-packet state of a data answer
     - survives, not answered in this revision
   * - slice 22
     - ``comoe_scoreboard``, the reservation of one way marks the other way
       of its set
     - survives, not answered in this revision
   * - slice 107
     - ``comoe_hazard_queue``, a follower of one entry is never freed when
       its leader leaves
     - survives, not answered in this revision. It hangs a chain only when
       the chain's leader sits in that entry
   * - slice 19, top-22 draw
     - ``comoe_lookup``, a tail on vc 0 never clears ``data_open[0]``, so
       after the first data answer on vc 0 every later tail on vc 0 retires
       the way of the last data answer kept there
     - caught by ``scoreboard``, with the mutant applied by hand and in the
       mutant check run again on the same list. Only a data message whose head
       opens no answer shows it, which is a data answer to a snoop of this
       die. Its tail frees a way that a later request holds, and a third
       request to that set is then sent
   * - slice 101, top-22 draw (control)
     - ``comoe_scoreboard``, pending allocation entry 2 keeps the word shifted
       in from entry 3 when it is loaded in the same cycle as a pending write
     - caught by ``scoreboard``, with the mutant applied by hand and in the
       mutant check run again on the same list. The entry is loaded so only
       when three allocations wait behind answer reads and a fourth comes in
       the first cycle without one, which no earlier run reached. The
       pending-allocation trials reach it once, and the request in entry 2
       then gets the id of an older request restored on its answer

Assertion runs
--------------

The signoff command builds the bench without assertions, so the RTL's own
assertions (single access per SRAM, credit and queue bounds) are not checked by
its runs. ``make sim-assert`` (``scripts/sim_assert.py``, also part of
``make ci``) builds the same bench with Verilator's ``--assert``, runs every
plusargs entry, and fails when any assertion fires; a run's own ``BENCH FAIL``
does not fail it, since those runs are judged by signoff. On the bench of
this revision all twelve runs pass with no assertion fired
(``sim_assert: 12 passed, 0 failed``). It was seen to fail on a copy of the
RTL in which the SRAM wrapper's assertion fires on every access::

    [124000] %Error: comoe_sram_64x256.sv:33: Assertion failed in comoe_d2d_tb.dut.u_slice0.u_tx_buffer.u_sram: comoe_sram_64x256: read and write in one cycle

The script uses its own model of the kit's clock gate
(``tests/models/icg_model.sv``), because Verilator cannot read the kit's model.

Scan shift and four-state simulations
-------------------------------------

Two short simulations of their own cover what the bench leaves out: the scan
chains of the netlists, and the reset of the RTL in four-state logic. You run
them with:

.. list-table::
   :header-rows: 1

   * - Command
     - Runs
   * - ``make scan-sim``
     - ``scripts/scan_shift.py`` on the slice, then on the top with the slice's
       own netlist under ``u_slice0`` to ``u_slice7``
   * - ``make xsim``
     - ``scripts/xprop_sim.py``, the four-state reset run of ``comoe_d2d``

Both print their progress, end with a ``PASS`` or ``FAIL`` line and exit
non-zero on a failure, a missing file or tool, a build error, a time-out or a
log without a verdict.

Scan shift
~~~~~~~~~~

``SCAN_SLICE`` and ``SCAN_TOP`` name the databases or netlists to check, and
default to the placed databases ``build/<level>/3_place.odb``. Point them at
``6_final.v`` once the levels are routed. The script writes the netlist of a
database with OpenROAD's ``write_verilog``, then traces every chain back from
``scan_out[i]`` through buffers, scan flops and the slices' ports to
``scan_in[i]``. The chain's length and polarity come from that trace. A chain
that cannot be traced, a net with two drivers or a scan flop on no chain fails
the check.

The testbench (``tests/scan/scan_shift_tb.sv``) holds ``scan_en``,
``test_mode`` and ``rst_n`` high and leaves the functional inputs open. It
shifts a 64-bit pseudo-random burst followed by zeros into every chain, and
compares each ``scan_out[i]`` with its input delayed by the chain's length. The
output is inverted when the length is odd, because SDFH has only QN. The burst
keeps the logic behind the chains quiet for most of the run, which is what
makes the event-driven run short. At the top, every PHY input (``rst_n``,
``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata`` and ``tx_data``, 303
bits) must also stay low in every cycle of the shift, which is how the plan
holds the PHY's inputs in ``shift``. The runs in the table below held only
``rst_n``, ``reg_req`` and ``tx_data``. The check of every input has not been
run on a netlist yet.

The cell models are written by Yosys from the kit's TT Liberty files of the
three threshold voltages. The clock gate uses ``tests/models/icg_model.sv``,
since its Liberty has no function. The SRAMs and the PHY are black boxes read
from their Liberty. The slice runs in Icarus, in four-state logic, so an open
or shorted link shows as X at ``scan_out``. The top runs in Verilator, because
at the slice's rate Icarus would need about half an hour for the strip's
10,000-cycle shift. Verilator is
two-state, so at the top a short between drivers is found by the trace alone.

The top's chains now enter ``u_slice0`` straight from ``scan_in[i]`` and
take the top's own flops after ``u_slice7``. The top's runs in the table below
were made on the earlier order, in which each chain took its share of the inner
end's flops before ``u_slice0`` and of the PHY end's after ``u_slice7``. The
scan shift has not been run on the new order yet.

.. list-table:: Scan shift runs
   :header-rows: 1

   * - Level
     - Chains
     - Flops per chain
     - Simulator
     - Time
     - Result
   * - ``comoe_slice``, placed
     - 8
     - 1,189 (chain 0) and 1,190
     - Icarus
     - 47 s
     - pass
   * - ``comoe_d2d``, placed, earlier order
     - 8
     - 10,431 to 10,441: 599 or 600 at the inner end, 1,189 or 1,190 in each
       slice from 0 to 7, and 320 or 321 at the PHY end
     - Verilator
     - 237 s, most of it the build
     - pass, with the PHY's ``rst_n``, ``reg_req`` and ``tx_data`` low in every
       cycle of the shift
   * - ``comoe_d2d`` of top-09 with ``comoe_slice`` of slice-11, routed,
       earlier order
     - 8
     - 10,444 to 10,454
     - Verilator
     - 
     - pass
   * - ``comoe_d2d``, new order
     - 8
     - 1,189 or 1,190 in each slice from 0 to 7, then 932 or 933 of the top's
       flops (tree stage of the top-10 trial)
     - Verilator
     - 
     - not run

In the placed run, chains 0 and 7 of the top have an odd length, so their
output is inverted. The
top builds each slice once as its own Verilator library (``--hierarchical``),
since the flattened strip took longer than eight minutes to convert before it
was stopped.

The check was seen to fail on three inputs:

- the placed databases from before the end nets of the chains were cleared in
  ``flow/lib/scan.tcl``. Every ``scan_out[i]`` had two drivers in the written
  slice netlist (the old tie and buffer, and the chain), so Icarus gave X at
  every output where the chain carried a 1 (``chain 0: 1189 flops, 34 of 66
  bits wrong from cycle 1191 (output x), FAIL``). At the top, the net from
  ``u_slice7`` to the PHY end was written as ``scan_out[i]``, and the trace
  stopped with ``scan path loops at net scan_out[0]``,
- a copy of the slice netlist with the SI pin of one flop moved to an undriven
  net, which gave ``net scan_cut has no driver``, 692 flops on no chain, and
  ``chain 6: 498 flops, 757 of 757 bits wrong from cycle 498 (output x)``,
- the top with ``u_phy/reg_addr`` held, on a design that drove it from its
  flops in shift: ``held: 12 bits not all low in 10505 of 10506 cycles,
  FAIL``.

Not covered: the capture cycle (``scan_en`` low), any timing of the shift, and
the SRAMs' and PHY's own pins, which are black boxes here.

Scan enables
~~~~~~~~~~~~

The simulation holds ``scan_en`` at every flop's SE pin by itself, so the
wiring of the enables is judged by the floorplan check
(``scripts/check_floorplan.py``, described in the flow guide). It traces each
scan flop's SE pin back through buffers to the ``scan_en`` port. This tracing
was seen to fail on two copies of the routed slice of run slice-11, made by a
short OpenROAD script: one with the SE pin of ``alloc_set[0]`` disconnected,
and one with the SE pin of ``alloc_set[1]`` moved to a new TIELO cell. You run
the check with the settings of the commit that built the database (8280b5e
here)::

    openroad -exit -python scripts/check_floorplan.py 6_final_se_open.odb setup_8280b5e.tcl

Both faulty copies gave the same two lines and exit code 1::

    FAIL: 1 scan flops have SE off scan_en
    check_floorplan: FAIL, 1 faults

The copy without a fault passed with ``ok: 9519 scan flops on 8 chains`` and
``check_floorplan: PASS``. All three copies have the filler cells removed,
because the check counts them as logic, and the routed slice with its fill
reads 93.6% against the 52% target.

Rail feed
~~~~~~~~~

The floorplan check also measures, along every M2 rail segment, the distance
from any point to the nearest via down from an M5 strap, and fails where it
exceeds one strap pitch (5.4 um). A rail fed from one end only drops far more
than the grid around it. On the routed slice of slice-12, whose TX SRAM halo
ended 4 nm below a VDD rail so that pdngen left that rail without strap vias
along the SRAM, the check gave::

    FAIL: VDD rail at y 88.020 um (35.26 to 142.02 um) runs 38.93 um from a strap via, more than 5.4 um

The floorplan with the SRAMs kept 80 nm or more from every rail passed with
``ok: 459 rail segments, each within 3.86 um of a strap via``.

Four-state reset
~~~~~~~~~~~~~~~~

``scripts/xprop_sim.py`` compiles the RTL of ``comoe_d2d`` in Icarus with the
bench's models of the PHY, the SRAMs and the clock gate, and runs
``tests/xprop/comoe_d2d_xprop_tb.sv``. No flop is initialised, so every
register starts at X. The testbench drives every input to a known idle value,
holds ``rst_n`` low for 8 cycles from time 0, releases it and waits 60 idle
cycles, in which ``mesh_ready`` rises, the 12 initial ingress credits return and
the link trains. It then reads ``ID`` and the first word of the PHY window over
AHB. From the third rising edge of ``clk`` in reset to the end of the run, the
outputs below are checked in the middle of every cycle, and the run fails when
any bit is X or Z.

.. list-table:: Outputs checked in the four-state run
   :header-rows: 1

   * - Output
     - Checked
   * - ``mesh_ready``, ``mesh_in_crd_valid``, ``mesh_in_crd_chan``,
       ``mesh_in_crd_shared``
     - every cycle
   * - ``mesh_out_valid``
     - every cycle
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - every cycle
   * - ``scan_out``
     - every cycle (a feed-through of ``scan_in`` in the RTL)
   * - ``ahb_hrdata``
     - at the end of each read, and ``ID`` must read 0x0D2D0001

``mesh_out_flit`` is data and is not checked. Two edges after reset is asserted
the registered resets of both ends and the slices are active, and every control
output is known from the third edge.

The PHY model reads its settings from the bench package, which Icarus cannot
compile (it holds queues of structures). ``tests/xprop/comoe_tb_pkg.sv`` stands
in for it with the few variables that the PHY model uses, and the model itself
compiles in both simulators.

``make xsim`` takes about 30 s, most of it the Icarus build.

The check was seen to fail on a scratch copy of the RTL in which
``mesh_out_valid`` in ``comoe_mesh_egress`` lost its reset branch. The
register then follows the slice's egress bus, which leaves reset one edge
later, and the run reports ``cycle 3: mesh_out_valid is x`` and exits with 1.

Icarus takes the else branch of an ``if`` whose condition is X, and no case
item of an X selector. In the first edges of reset the registered resets are
still X, so the functional branch of many registers runs and loads known
values. A register that lacks its reset can therefore stay hidden. For example,
a copy without the reset of ``mesh_in_crd_valid`` passes, because at the second
edge ``mesh_ready`` is already (optimistically) 1 and the register is cleared.
A pass of this run does not show that every control register has a reset.
