slice-19 and top-20: the PHY window after power-up, a paused slice for a refused data grant, far-die credits in 3 cycles
======================================================================================================================

This build lays the top out anew on three RTL changes and keeps the slice of
slice-19, whose RTL, flow and stamps did not change. A PHY-window access is
made only for a transfer that asks for it, also after power-up; a data request
that the VN arbiter refuses for its slice's TX-buffer writes pauses that
slice's other traffic until it is granted; and the receive path looks one
register ahead instead of two, with each far-die credit put into the TX word of
its steering cycle, so the credit is on ``tx_data`` 3 cycles after its flit was
on ``rx_data`` and the far-die loop is 15 + 2L again. The bench gained a test for
each (``phy_powerup``, ``escape_data``, ``credit_return``), each failing on
d42004e and passing after its change.

Changes
-------

- PHY window (commit 009be98). After power-up the request register, kept
  through a block reset so that an access in flight is held until ``reg_ack``,
  could hold a request of unknown content. The PHY took it, its answer ended a
  window write that started in the first cycle after reset, and the write never
  reached the PHY. The AHB slave now holds ``win_start`` high while its
  transfer waits for the PHY and clears its state in reset unless the bus
  waits on the transfer. The PHY interface makes one request per rise of
  ``win_start``, drops a request without it and passes no answer of such a
  request back, gates ``reg_req`` with ``win_start``, and starts no access for
  16 cycles after a reset or a shift. ``phy_powerup`` (random start, seed 4)
  failed on d42004e with an access of unknown content (a read of 0xBF1) and
  the old value read back, and passes. A window transfer in the first cycles
  after a reset can wait up to 12 cycles more than the 21 of the AHB page.
- Escape data (commit 009be98). The VN arbiter refuses a data grant whose reads
  would leave a third flit held in the slice's single-port TX buffer. A stream
  of single-flit writes into that slice kept the refusal for as long as it
  lasted. When the round robin now passes such a data request, the arbiter
  pauses the slice: its single-flit requests wait, ingress steering starts no
  new message for it (``pause_valid``, ``pause_slice``), and once the reads fit
  the pointer returns to the data request, whose grant ends the pause.
  ``escape_data`` measured 339 and 739 cycles beyond the message's time alone
  at L = 2 and 1 on d42004e (bounds 62 and 58), and 8 and 7 now.
- Credit return (commit bfbe4f5). Since 3f70ba0 every received word waited two
  look-ahead registers and its credit one more, so it was on ``tx_data`` 5
  cycles after the flit. A data head is now steered from the register after
  the receive register, with its body in the receive register and its tail's
  kind, class and vc compared on the PHY's ``rx_data`` pins, and the credit of
  a bypassing or read flit goes combinationally into the TX word of its
  steering cycle. ``credit_return`` reads 3 cycles for 96 of 96 flits (5 on
  d42004e), ``restart_cut`` still passes, and a flit takes 14 cycles from the
  receive pins to the mesh egress.

Rates on this RTL
-----------------

The three changes leave the project's workload at 1.0000 flit per cycle out at
every seed, but the data stream at PHY latency 4 and the workload's receive
side at seed 1 read lower than before. Both are listed in ``signoff/pending``.

.. list-table:: Bench rates at PHY latency 4 (RTL, flit per cycle)
   :header-rows: 1

   * - Run
     - bd885d7
     - this RTL (bfbe4f5)
   * - workload, seed 1, out / in
     - 1.0000 / 1.0000
     - 1.0000 / 0.9970
   * - workload, seeds 2 to 8, out / in
     - 1.0000 / 1.0000
     - 1.0000 / 1.0000
   * - data stream, seeds 1 to 8, random start
     - .9950 .9860 .9760 .9930 .9765 .9925 .9840 .9925
     - .9850 .9875 .9860 .9800 .9790 .9855 .9855 .9815
   * - mixed_rate, seed 1, out / in / data alone
     - 0.9925 / 1.0000 / 0.7090
     - 0.9980 / 1.0000 / 0.7310

Data stream. A monitor bound into a copy of the bench counted the same idle
transmit words as the bench at every seed, and all of them fall before cycle
640 to 900 of the run, while the mesh stop's answers still reach ingress out
of slice rotation (heads picked at seed 1 in cycles 400 to 630:
``1431643416613461361443163413163641361436``). From then on they run in strict
rotation and no word is lost. Each slice holds two data messages of a channel
(eight TX-partition and eight far-die credits, three a message), and in the
locked phase its loop from grant to grant is 24 cycles with one cycle of slack,
so a message that comes out of rotation leaves one slice with credits and
nothing to send while the others wait for theirs. The TX-buffer refusals
(``write_held``) follow from the same order. Two changes were tried in scratch
copies and not kept: a data grant allowed to leave both holding entries full
(.9810 .9890 .9655 .9895 .9895 .9820 .9745 .9800) and an in-flight window for
reads shortened by slice (.9600 to .9845). With the credit registered once
more (4 cycles) the stream averaged .989, with two (5 cycles) .991; the
credit in 3 cycles is required, so neither was kept.

Workload at seed 1. The far die sends a message flit in every word of the
window, and six of them leave the mesh egress late. A far snoop for slice 0
meets, in L2 of the slice, a local request for another line of the same set
and partial tag (lines ``0ec13ab8a0db`` and ``1f53d770a0db``), which the
interface page allows to hold it. Its egress slot is lost, and with the far die
sending in every word the RX buffers then hold a backlog: five more words had
to write the slice that held the only waiting flit, or a channel with a read
in flight, and lost their slots too. The earlier credit return changes when the
far die sends that snoop; seeds 2 to 8, and seed 1 before the change, show no
such hold.

Runs
----

- Slice-19 stands: its RTL, flow and settings did not change, so every stamp
  of the slice matched and ``make slice-views slice-gds`` rebuilt nothing but
  the GDS stream and its picture, whose script is newer in this checkout.
- A first top-20 (commit bfbe4f5, ``make top-gds`` from 02:02 UTC) was
  synthesized anew (29,451 cells, top-19: 29,953), placed at +2.5 ps and built
  its tree at -4.7 ps (top-19: +2.2 and +3.2), but CUGR left 33 units of overflow at global route
  against the top's limit of 30, so the route stage stopped. The bottleneck was
  the same M5 gcell as top-19's (29 units there). Global routes of the tree
  database in scratch sessions gave 31 units with M5 at 80% of its tracks, 28
  at 85%, and 26 with M6 at 80% instead of 75%, bottleneck unchanged.
- Top-20 (commit 6137173, M6 at 80%) restarted at the route stage from the
  same tree database, whose stamps matched: 26 units of overflow, -16.7 ps of
  setup at global route, a detailed route without a violation after five
  iterations (43 minutes on 8 threads), and -17.7 ps on extracted wires. The
  first ECO round moved 22 cells to SLVT (+5.5 ps); the second and third
  changed nothing. The routed top has 38,683 cells (top-19: 39,313).

.. list-table:: Top stages (ps; setup at SS, hold at FF)
   :header-rows: 1

   * - Stage
     - top-19
     - top-20
   * - place
     - +2.2
     - +2.5
   * - tree
     - +3.2; +15.0
     - -4.7; +15.0
   * - global route (overflow)
     - -14.5 (29)
     - -16.7 (26)
   * - route, extracted
     - +11.2; +8.8
     - -17.7; +11.0
   * - finish
     - +11.2; +8.8
     - +5.5; +11.0

Sign-off
--------

Sign-off of slice-19 on this RTL (``signoff run signoff/comoe_slice.toml -j 6
--record`` on commit 1ade48f, the RTL of bfbe4f5) ends SIGNOFF OPEN with 24
checks passed, open only on pending rows::

    OPEN  bench      run/test=data_stream,phy_latency=4: 0.9850
    OPEN  gatesim    synth and final, test=data_stream,phy_latency=4, from seed 1 and
                     all ones 0.9850, seed 2 0.9875, seed 3 0.9860
    OPEN  coverage, mutants   not judged while that run fails

Sign-off of top-20 (``signoff run signoff/comoe_d2d.toml -j 8 --record`` on
commit 854e7ef) ends SIGNOFF OPEN with 23 checks passed, open only on pending
rows::

    OPEN  bench      run/test=data_stream,phy_latency=4: 0.9850
                     run/test=mixed_rate,phy_latency=4: 0.9980 out, 1.0000 in
    OPEN  gatesim    synth and final, the same two runs from every start
    OPEN  coverage, mutants   not judged while those runs fail
    OPEN  goals      bench_rx_flits_per_cycle 0.997 (at least 1)
    OPEN  levels     comoe_slice: its report says OPEN

Slack (+2.7 ps setup to ``scan_out[3]``, +13.0 ps between registers, +5.9 ps
hold at FF), clocks (port skew 28.3 ps at SS, clock slew 18.2 ps at TT), LVS,
DRC (2,343 s), IR (VDD 1.13%), macros, equivalence, rtl and the other goals
(1.0 out, 14 cycles) pass. The gate-level ``phy_powerup`` run passes from
sign-off's own random starts.

Checks after sign-off
---------------------

``make -k scan-sim xsim flat-timing handoff RUN=top-20`` ran beside the top's
sign-off, and ``make targets`` after it.

- Flat timing: func SS setup +2.7 ps (+33.5 ps across slice edges) and hold
  +22.3 ps, func FF hold +4.0 ps, shift SS hold +22.3 ps and shift FF hold
  +4.0 ps, all four met with every loaded driver annotated.
- Hand-off: mesh budget +63.4 ps setup and +84.3 ps hold, AHB +64.1 and
  +104.5 ps; the four SDCs read back without warnings; 35 files.
- ``make scan-sim``: 8 chains of each level shifted and compared (1,253 to
  1,254 flops a chain in the slice, 10,993 to 11,002 over the strip), and all
  303 bits of the PHY inputs low in all 11,067 shift cycles of the top.
- ``make xsim`` failed. First Icarus rejected the PHY model's new pin log and
  strict check and the x-propagation bench's package lacked their variables
  (mended in commit f79d676, with the Verilator bench unchanged in behaviour);
  then Icarus 13 stops elaborating ``comoe_vn_arbiter.sv`` at line 274, a
  variable index into ``has_now``, a packed array that continuous assignments
  drive. The RTL was left as laid out. In a scratch copy with that line reading
  a per-slice flag assigned outside the loop, the run passed (no control output
  unknown from cycle 3 to 88); that copy is not the design, so the check stays
  failed.
- Targets: 16 passed, 2 failed: cells 373,595 (2.15 times the plan) and slice
  utilization 54.1% against 52%. Clock balance 26.2 ps at SS and 26.8 ps at
  FF, static IR VDD 1.56%, VSS 1.49%, VDDQ 0.39%.
- CI (``.ci/run`` in a fresh clone with an empty ``HOME``) passed on 854e7ef
  in 23 minutes 52 seconds.
- No release was cut.

What was not checked
--------------------

- The reference model and the transmit cycle model do not model the slice
  pause, and the plan's rate table was rerun on the reference model's
  ``rate`` command only.
- The data stream's window was not moved: it opens a fixed 300 cycles after
  the traffic starts, before the answers settle into rotation, and the
  interface page's sustained window, which opens later, was not applied to it.
