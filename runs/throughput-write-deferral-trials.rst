Throughput trials: write deferral in the TX buffer
==================================================

The goal of one flit per cycle out over the sustained window is missed on the
design as built (0.9885 to 0.9920 at PHY latency 4 over seeds 1 to 4). Most idle
transmit words of the window are grants that the VN arbiter holds back because
the ingress bus writes the same slice's single-port TX buffer in the grant's
read cycle (``write_held``). Three changes of the TX buffer and the arbiter
were simulated in a scratch branch on commit 2b04ce0, with the bench's
Verilator build plus assertions (as ``scripts/sim_assert.py`` builds it) and
``+verilator+seed+N +test=workload +phy_latency=L``. None of them is in the
repository, and none was synthesized, timed or taken through gate-level
simulation.

.. list-table:: Variants
   :header-rows: 1

   * - Variant
     - Change
   * - A
     - a write that meets a granted read waits in one holding register inside
       ``comoe_tx_buffer``, and the arbiter holds a grant only when that
       register would overflow
   * - B
     - as A with two holding entries
   * - C
     - as B, but a data grant keeps the old hold on a write into any of its
       three read cycles

Each cell gives ``tx_flits_per_cycle`` over the window and the window's idle
transmit words as nothing_queued / ingress / far_credit / write_held. The
receive side read 1.0000 with no idle word in every window of every variant.

.. list-table:: Workload and data stream, seeds 1 to 4
   :header-rows: 1

   * - Run
     - L
     - Seed
     - As built
     - A
     - B
     - C
   * - workload
     - 4
     - 1
     - 0.9905 (0/0/0/19)
     - 0.9955 (3/1/1/4)
     - 0.9970 (5/1/0/0)
     - 0.9940 (3/0/0/9)
   * - workload
     - 4
     - 2
     - 0.9885 (3/0/0/20)
     - 0.9955 (2/0/0/7)
     - 0.9975 (4/1/0/0)
     - 0.9945 (0/0/0/11)
   * - workload
     - 4
     - 3
     - 0.9920 (0/0/0/16)
     - 0.9960 (5/0/0/3)
     - 0.9960 (5/3/0/0)
     - 0.9925 (3/0/0/12)
   * - workload
     - 4
     - 4
     - 0.9920 (2/1/0/13)
     - 0.9940 (4/4/0/4)
     - 0.9960 (5/3/0/0)
     - 0.9930 (3/0/0/11)
   * - workload
     - 8
     - 1 to 4
     - 0.9820 to 0.9935
     - 0.9945 to 0.9960
     - 0.9950 to 0.9970
     - 0.9920 to 0.9940
   * - data stream
     - 4
     - 1
     - 0.9910 (0/0/1/18)
     - 0.9865 (0/0/11/17), below the bench's floor of 0.99
     - 0.9855 (0/0/27/2), below the bench's floor
     - 0.9910 (0/0/1/18)

With two holding entries (B) no grant waits for a write, and the figure still
stays below 1.0. The remaining idle words were followed cycle by cycle from the
arbiter's message counts and the ingress steering's picks. In every workload
window the mesh stop had traffic queued in every cycle, so each remaining idle
word is the design's:

- ``nothing_queued``: a message can be granted 9 + k cycles after ingress
  steering picks it for slice k, one more for a request and only once its tail
  has arrived for data. A run of picks for slices 5 and 7 after picks for
  slices 0 and 2 leaves a grant cycle with nothing to grant (B, L = 4, seed 1,
  grant 419).
- ``ingress``: the channel round robin interleaves other channels between a
  data message's flits, so its tail, and with it the grant, comes late (B,
  L = 4, seed 1, grant 1789).
- ``far_credit`` at L = 8: the far-die loop of 31 cycles has no slack for data
  messages that bunch on one slice and channel (B, L = 8, seed 1, grants 1213
  and 1214). The specification limits the PHY latency to 4 for any mix.
- B's data stream at seed 1: slices without TX-partition room for a data
  message fill the shared ingress entries, and the flits for the other slices
  wait behind them, in a pattern that repeats every 26 cycles from grant 588.

Delaying each slice's notices by 7 - k cycles, so that the time from pick to
grant is the same for every slice, was also simulated on A and B. It gained
nothing (0.9950 to 0.9970 at L = 4 on B) and adds up to 7 cycles of transmit
latency.

Variant C passed the bench of both levels (``signoff run --only bench``, 15 of
15 items each) and coverage. The mutants check of the slice failed with it, 25
of 30 mutants caught against 27 of 30 on the design as built: the change moves
which mutants are drawn, and the three new survivors lie in scoreboard logic
that the change does not touch. Whether the bench as built catches those three
was not checked. Variant C was not taken into the design, because it stays
below the goal, adds about 524 flops and their read multiplexers to each slice,
and needs a rebuild of both levels.

A transmit path whose delay from the mesh offer to the grant is the same for
every slice and message, or ingress entries that a blocked slice cannot fill,
is what the traces point to. Neither was tried.
