Comoe-D2D specification
=======================

Comoe-D2D is the coherent link layer between one compute die and one
neighbouring die. It carries four message classes (request, snoop, response,
data), each on an adaptive and an escape virtual channel, as 256-bit flits over a
PHY of 32 lanes at 6.8 GT/s. That is 217.6 Gb/s, exactly one flit per 850 MHz
cycle, so the link has no spare bandwidth and every flit carries its own link
header. The ports, the flit format and the behaviour seen from outside are in
the interface page. This page gives the design behind them.

The block is a strip about 8:1 between two core clusters. The PHY sits at the
north end (die edge), and the mesh stop, AHB, clock and reset enter at the south
end (inner end). Eight identical ordering slices are stacked between them, and
four 256-bit buses run through all of them.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Memories
   * - Top
     - ``comoe_d2d``
     - 1
     - PHY black box ``comoe_phy`` (90 x 45 um)
   * - Ordering slice, hardened
     - ``comoe_slice``
     - ``u_slice0`` (south) to ``u_slice7`` (north)
     - ``fakeram7_64x256`` x 2, ``fakeram_256x64`` x 1

Each slice has a 3-bit input ``slice_index``, tied at the top. It is the only
difference between the eight instances, because a hardened block takes no
parameter override. The hazard-queue depth ``HQ_DEPTH`` is a parameter of
``comoe_slice`` with its default set once for all instances.

Top-level units
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Module
     - End
     - Function
   * - ``comoe_inner``
     - south
     - inner-end wrapper: mesh port, AHB slave, reset synchronizer
   * - ``comoe_mesh_ingress``
     - south
     - 12-flit ingress buffer, ingress steering, TX-partition credits, write
       announcements, far-request accounting
   * - ``comoe_mesh_egress``
     - south
     - egress output register, egress credit and refund forwarding
   * - ``comoe_ahb_slave``
     - south
     - AHB-Lite slave, control and status registers, PHY register window
   * - ``comoe_reset_sync``
     - south
     - reset synchronizer wrapper
   * - ``comoe_phy_end``
     - north
     - PHY-end wrapper
   * - ``comoe_phy_if``
     - north
     - PHY receive and transmit registers, inputs held in ``shift``
   * - ``comoe_rx_steer``
     - north
     - header decode, hash check, data-packet tracking, bypass or buffer
   * - ``comoe_egress_sched``
     - north
     - mesh egress credits, egress slots, RX-buffer occupancy, far-die credit
       returns
   * - ``comoe_hq_resv``
     - north
     - hazard-queue reservations per slice, adaptive and escape pools
   * - ``comoe_vn_arbiter``
     - north
     - one grant per cycle among 32 (slice, class) requests
   * - ``comoe_tx_assembly``
     - north
     - credit-return fields and idle flits into the PHY transmit register

Slice units: ``comoe_slice`` (wrapper), ``comoe_bus_stage`` (one bus register
with its insertion multiplexer, four instances), ``comoe_rx_buffer``,
``comoe_tx_buffer``, ``comoe_scoreboard``, ``comoe_hazard_queue``,
``comoe_lookup`` and ``comoe_flush``. Notices are sent by the unit that knows
of them. Shared wrappers: ``comoe_sram_64x256``, ``comoe_sram_256x64``,
``comoe_clock_gate`` and ``comoe_reset_sync``. The package ``comoe_pkg`` holds
``HQ_DEPTH``, which both levels read.

Flit, channels and ids
----------------------

The flit format, channel numbers and slice hash are in the interface page. A
flit for slice ``s`` on this die goes to slice ``s`` on the far die. Each slice's
RX and TX buffer gives each of the eight channels eight entries, at SRAM address
``{channel, index[2:0]}``.

A local request is renamed when its grant reads it out of the TX buffer, to
``txn_id = {4'b0, slice[2:0], set[6:0], way, epoch}``. The scoreboard word of
the way keeps what is needed to restore it and to answer it with an error:

.. list-table:: Scoreboard word (64 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - [38:0]
     - tag, ``line[45:7]``
   * - [54:39]
     - original ``txn_id``
   * - [55]
     - vc of the request
   * - [56]
     - epoch at allocation
   * - [63:57]
     - 0

Valid bits, reserved bits and partial tags (``line[16:7]``) of all 256 ways sit
in flops. An answer (class response or data, opcode bit 3 clear) from the far
die is looked up by the set and way of its id. Its epoch must equal the slice's
epoch, and the way must be valid.

Internal buses
--------------

The four buses are registered once in every slice, at the slice's input edge,
and leave from that register through the slice's insertion multiplexer. Bit
``i`` of a bus leaves slice ``k`` at the same x as it enters slice ``k-1``.

.. list-table::
   :header-rows: 1

   * - Bus
     - Direction
     - Slice ports (``_in`` from the neighbour, ``_out`` to it)
   * - RX bus
     - north to south
     - ``rxb_*_fvalid``, ``rxb_*_fslice[2:0]``, ``rxb_*_fbuf``,
       ``rxb_*_flit[255:0]``, ``rxb_*_gvalid``, ``rxb_*_gslice[2:0]``,
       ``rxb_*_gsrc[1:0]``, ``rxb_*_gchan[2:0]``
   * - Egress bus
     - north to south
     - ``egb_*_valid``, ``egb_*_flit[255:0]``, ``egb_*_rvalid``,
       ``egb_*_rchan[2:0]``
   * - Ingress bus
     - south to north
     - ``igb_*_valid``, ``igb_*_slice[2:0]``, ``igb_*_flit[255:0]``
   * - TX bus
     - south to north
     - ``txb_*_valid``, ``txb_*_flit[255:0]``

An RX-bus word holds two independent parts:

- a flit (``fvalid``) for slice ``fslice``, either to pass the lookup stage and
  bypass into its reserved egress slot (``fbuf`` 0) or to be written into that
  slice's RX buffer, channel from its header (``fbuf`` 1);
- an egress grant (``gvalid``) for slice ``gslice``: read one flit of channel
  ``gchan`` from the RX buffer (``gsrc`` 0), release the oldest ready snoop of vc
  ``gchan[0]`` from the hazard queue (``gsrc`` 1), or send one error response of
  vc ``gchan[0]`` during a flush (``gsrc`` 2).

The flit and the grant of one word never name the same slice when the flit is a
buffer write. The flit part is all the egress slot needs when it bypasses, so a
word carries a grant only when its flit does not bypass. Either part reserves
the egress slot of its word: the slice that owns the part inserts a flit into
that slot, or, when it has nothing to insert (a snoop diverted into the hazard
queue, a dropped answer, a grant that finds nothing), it marks the slot empty
with ``egb_rvalid`` and the slot's channel so that the mesh egress credit is
refunded.

An egress-bus word either holds a flit for the mesh (``valid``) or a refund
(``rvalid``), or nothing. The egress bus enters slice 7 empty.

An ingress-bus word holds a flit for the TX buffer of slice ``slice``, channel
from its header. The TX-bus word holds a flit for the PHY. The TX bus enters
slice 0 empty, and the ingress bus leaves slice 7 unread.

Control nets
~~~~~~~~~~~~

Narrow control travels as top-level nets over the slices, from a register at one
end to a register at the other, in one cycle.

.. list-table::
   :header-rows: 1

   * - Net (slice port)
     - From, to
     - Meaning
   * - ``gnt_valid``, ``gnt_slice[2:0]``, ``gnt_chan[2:0]``
     - PHY end to all slices and the inner end
     - TX grant: read one flit of ``gnt_chan`` from the TX buffer
   * - ``link_active``
     - PHY end to all slices and the inner end
     - the link is up; a fall starts a flush
   * - ``ntc_tx[7:0]``
     - slice to PHY end
     - one more message of channel ``i`` is ready for a grant
   * - ``ntc_hq_ready[1:0]``
     - slice to PHY end
     - one more hazard-queue snoop of vc ``i`` is ready to leave
   * - ``ntc_hq_refund[1:0]``
     - slice to PHY end
     - one hazard-queue reservation of pool ``i`` (0 adaptive, 1 escape) is
       refunded, after a lookup without hazard
   * - ``ntc_pend_refund``
     - slice to PHY end
     - one pending-allocation entry has been written to the scoreboard SRAM
   * - ``ntc_err[1:0]``
     - slice to PHY end
     - one more error response of vc ``i`` is ready during a flush
   * - ``txc_ret_valid``, ``txc_ret_chan[2:0]``
     - slice to inner end
     - one TX-partition credit of that channel is returned
   * - ``err_stale``, ``err_unexpected``
     - slice to inner end
     - one answer was dropped
   * - ``ann_valid``, ``ann_slice[2:0]``
     - inner end to PHY end
     - a TX-buffer write to that slice is announced
   * - ``pause_valid``, ``pause_slice[2:0]``
     - PHY end to inner end
     - ingress steering starts no message for that slice
   * - ``fwd_crd_valid``, ``fwd_crd_chan[2:0]``, ``fwd_rf_valid``,
       ``fwd_rf_chan[2:0]``
     - inner end to PHY end
     - a mesh egress credit, and a refund from an empty slot
   * - ``far_clear``
     - inner end to PHY end
     - no answer to a far-die request from before the last restart is left
   * - PHY register window, error and status pulses
     - between the ends
     - registered at both ends

Timing of the paths
-------------------

Cycle numbers below count register outputs. A value "in cycle t" is held by a
register that was loaded at edge t.

RX path
~~~~~~~

.. list-table:: RX path, flit to slice k (0 is south)
   :header-rows: 1

   * - Cycle
     - Where the flit is
   * - 0
     - PHY ``rx_data`` pins
   * - 1
     - PHY receive register
   * - 2
     - RX lookahead register, steered in cycle 2
   * - 3
     - RX steering register, driving the RX bus into slice 7
   * - 11 - k
     - slice k's RX-bus input register
   * - 12 - k
     - lookup stage 1 (L1)
   * - 13 - k
     - lookup stage 2 (L2), inserted into the egress slot
   * - 14 - k
     - slice k-1's egress-bus input register (slice 0 inserts into the inner
       end's register)
   * - 14
     - mesh egress output register, ``mesh_out_*``

Every RX flit takes this path, so each steering cycle maps to exactly one egress
slot 11 cycles later, whichever slice uses it. An egress grant in the same word
reaches slice ``gslice`` in the same cycle as a flit would. For a grant of
``gsrc`` 0 the slice addresses the RX-buffer SRAM in cycle 11 - k, so the read
flit is available in L1, and passes the rest of the path like a bypassing one.

In L1 the slice compares a snoop's set and partial tag with the valid ways of
its set, and addresses the scoreboard SRAM for an answer. In L2 an answer's id
is checked and restored from the SRAM word, or from a pending allocation of the
same set and way. An entry retires when the last flit of its answer is inserted
in L2.

TX path
~~~~~~~

.. list-table:: TX path, grant to slice j
   :header-rows: 1

   * - Cycle
     - Event
   * - g
     - grant register at the PHY end
   * - g + 1
     - slice j's grant input register
   * - g + 1 + j
     - slice j addresses the TX-buffer SRAM (it waits j cycles)
   * - g + 2 + j
     - the flit, renamed if it is a request, is inserted into the TX bus
   * - g + 9
     - slice 7's TX-bus input register
   * - g + 10
     - PHY transmit register, ``tx_data`` pins

Every grant reaches the PHY exactly 10 cycles after it is issued, whichever slice
it went to.

Ingress path
~~~~~~~~~~~~

Ingress steering picks a flit in cycle t and drives ``ann_valid`` and
``ann_slice`` in cycle t. The PHY end registers the announcement in cycle t + 1.
The inner end drives the flit on the ingress bus in cycle t + 4, slice k
registers it in cycle t + 5 + k and writes its TX buffer in that cycle, unless
a read takes the SRAM then. A grant to slice k in cycle g reads its TX buffer
in cycle g + 1 + k. A flit that meets a read waits in one of the slice's two
holding registers and is written in a later cycle without a read (Ordering
slice). The arbiter learns each write three cycles ahead and counts the flits
that each slice will hold, so it issues no grant whose reads would leave more
than two flits held. For a three-cycle data grant it counts all three cycles.

Units
-----

Mesh port
~~~~~~~~~

The ingress buffer holds 12 flits in flops: one for each escape channel and
eight shared by the adaptive channels. The entries of each adaptive channel
are kept in age order. Ingress steering takes one flit per cycle, with the
channels in round-robin order, and takes a channel's oldest flit whose slice can
take it, so one full slice does not hold up the channel's other slices. Flits
of one slice and channel still leave in order. A head computes its slice from
its line, and body and tail flits follow their head. A flit can go when its
slice and channel hold a TX-partition credit (eight per slice and channel, held
at the inner end), and a data head only when there is room for its whole
packet. No new message goes to a slice that the VN arbiter has paused, while
the body and tail of a data packet already begun still go. The inner end also
registers the grant nets and counts a credit back
one cycle after each grant, because a flit picked then is written into the TX
buffer at least six cycles after the granted read. The slice's ``txc_ret``
pulses only count the flits dropped at a link fall. Each
flit that leaves the buffer returns its mesh ingress credit.

The inner end counts far-die requests delivered at the mesh egress and answers
to requests (class response or data, opcode bit 3 clear) taken at the mesh
ingress. At a link restart the difference is the number of late answers still to
come from this die's home. Ingress steering discards that many answers, and
``far_clear`` stays low until it has.

The egress output register drives ``mesh_out_*``. Egress credits from
``mesh_out_crd_*`` and refunds from empty slots are forwarded to the PHY end.

PHY end
~~~~~~~

The PHY interface registers ``rx_data`` and drives ``tx_data`` from the
transmit register. While ``scan_en`` is high every PHY input is held low: the
idle flit on ``tx_data``, ``rst_n``, ``reg_req``, ``reg_write``, ``reg_addr``
and ``reg_wdata``. The AHB slave raises ``win_start`` when a PHY window
transfer starts and holds it until the transfer has its answer. The PHY
interface makes one register access for each rise, holds it until ``reg_ack``
and passes the answer back only while ``win_start`` is high. The request and the
slave's state are kept through a block reset while the bus waits on the
transfer, so an access started before the reset is held and answered after it.
In reset without such a transfer the slave clears its state, and the PHY
interface then drops any request left from power-up and gates ``reg_req`` with
``win_start``. The PHY can see a request of unknown content only before the
reset has reached the PHY end, and it may answer it up to 16 cycles later, so
the PHY interface starts no access for 16 cycles after a reset or a shift.
After a scan shift the request register holds chain data too, so a shift flag
at each end, which ``scan_en`` sets asynchronously and the first edge after the
shift clears, drops the request, and the PHY inputs stay held for two cycles
more while the window registers from the inner end are loaded again. The AHB
slave uses its own flag in the same way.

The VN arbiter takes the two credit returns of each flit from the PHY receive
register. RX steering delays every flit by one cycle in its lookahead
register, with the ``link_up`` value that it was received with, and steers it
from there. A data head is then steered while its body is in the PHY receive
register and its tail on the ``rx_data`` pins. Of the tail, only the kind,
class and vc bits and ``link_up`` are taken from the pins, which the PHY drives
from its own registers, so this path stays short. The link state that drives
``link_active`` and the flush is the one received with the steered word, so
every flit received while ``link_up`` was high is steered before
``link_active`` falls.

Steering decodes each header and tracks data packets per channel. For each
message flit it checks the hash of the head's line against its ``slice``
field, counts a mismatch, and uses the header's slice. It then decides whether
the flit bypasses:

- the RX-buffer channel of that slice is empty and no read of it is in flight,
- for a data head, its body and tail of the same vc are the next two words,
  received with ``link_up`` high, so the packet is whole,
- the egress scheduler holds a mesh egress credit for the channel (three for a
  data head, which reserves them for the whole packet),
- for a snoop, a hazard-queue reservation is taken from the slice's pool,
- no buffered data packet of the same channel is being read out, from any slice,
- for a single-flit message, the egress scheduler does not need the word's slot
  for the only other slice that has something to send (below).

Body and tail flits follow their head's decision, and a bypassing packet holds
its channel against reads until its tail. A flit that does not bypass is
written into its slice's RX buffer, and keeps its far-die credit until it is
read. A buffered data packet is read only once its tail has been written, so a
restart that cuts it discards it whole from the RX buffer. A bypassing flit
puts its far-die credit into the TX word of the cycle in which it is steered,
so the credit is on the PHY transmit pins 3 cycles after the flit was on the
receive pins.

The egress scheduler owns the mesh egress credits, per channel. Every word whose
flit does not bypass has a free egress slot, which the scheduler gives to one
waiting source, in round-robin order over slices: an RX-buffer read (which needs
a mesh egress credit, and for a snoop a hazard-queue reservation), a
hazard-queue release (a ready snoop, counted from ``ntc_hq_ready``), or an error
response during a flush. A buffered data packet is read one flit per free slot;
its channel is held from the head to the tail, so no other flit of that channel
leaves between them. A read puts the flit's far-die credit into the TX word of
its grant's cycle. A word carries a bypass or a read but not both, so one
credit-return field is enough for them. The scheduler never grants a read of a
slice whose RX buffer is written by the same word, because the RX buffer is a
single-port SRAM.

The scheduler proposes each grant one cycle ahead, from registered state, and
checks it again against the state that the previous word left. Because the word
that the grant will join is still in the PHY receive register when the proposal
is made, the scheduler makes two proposals. The first is the next waiting source
in round-robin order over slices, and the alternate is the next one after it in
another slice, if any other slice has a waiting source. The alternate takes the
slot when the word writes the first proposal's slice. Both proposals are counted
as granted when the next pair is proposed, so the next pair never names a flit
that has already gone. At most one of them is granted, so a mesh egress credit
that both would spend is counted once.

A backlog that is held in one slice cannot use the slots of the words that
write that slice, and the other slices' flits bypass and take their own slots,
so with a full link the backlog would drain only in idle words. While only one
slice has a waiting source, a single-flit message for another slice is therefore
written into its RX buffer even when it could bypass, and its slot goes to the
proposal. Its own read then takes the slot of a later word that writes the
first slice. Data heads always bypass when they can, so that buffered packets
do not hold their channel against other slices.

The hazard-queue reservations are a count of free entries per slice, in an
adaptive pool of ``HQ_DEPTH`` - 4 and an escape pool of 4. A snoop takes one to
bypass or to be read out of the RX buffer. The slice refunds it when the lookup
finds no hazard. A release grant refunds it at the PHY end.

The VN arbiter issues one grant per cycle among 32 (slice, class) requests. Each
has a message count for each vc, fed by ``ntc_tx``, and far-die credits per
(slice, class, vc). A grant needs a message and a credit. A data grant needs
three credits and holds its (slice, class, vc) for three cycles. Escape credits
are never spent on adaptive flits, and within a (slice, class) the vcs alternate,
so escape requests cannot be starved. This is the escape-channel argument of
the reference notes "Networks of Chiplets" (on Feng, Xiang and Ma, "A Scalable
Methodology for Designing Efficient Interconnection Network of Chiplets"),
section Background, Network on Chip: a deadlock-free baseline of escape
channels lets adaptive channels be added on top, as long as no escape resource
ever waits for an adaptive one. The escape pools of the hazard queue, the
escape ingress entries and the per-vc snoop order keep that condition in the
slices and at the mesh port. A request grant also needs one of the
slice's four pending-allocation credits, refunded by ``ntc_pend_refund``. For
each slice the arbiter counts the flits that the slice will hold in each read
cycle, from the announced writes and the grants already issued, and issues no
single grant that would raise the count above two, or that would leave two
held with a write in the next cycle. A data grant is refused when its reads
would leave two flits held, because the write after its last read is
announced too late for the arbiter to see. A slice may be granted in
back-to-back cycles.

Single-flit messages written into a slice in most cycles keep its held count
at one or two, so that rule alone could refuse the slice's data messages for
as long as the stream lasts. When the round robin passes a data request that
the rule refuses, the arbiter pauses that slice. Its single-flit requests
wait, and ``pause_valid`` tells ingress steering to start no message for it.
The writes already announced and the rest of a data packet already begun
land within a few cycles, and the held flits are written out. Once the data
request's reads fit, the pointer goes back to it, so that it takes the next
grant that the arbiter issues, and that grant ends the pause. One slice is
paused at a time.

After a reset, after ``link_active`` has been low, and after 16 cycles in
which no message was ready, the arbiter holds back its grants until 24 cycles
after the first cycle in which a message is ready. The TX buffers then hold a
backlog of ready messages, so that a word which one slice cannot take, because
its far-die credits are short or its holding registers are full, goes to
another slice's message, and under sustained traffic no transmit word is lost.
The hold-back ends at once when ingress steering has picked nothing for two
cycles (seen on ``ann_valid``), so sporadic traffic and short bursts pay no
latency. It adds up to 24 cycles to the first message of a restart while
ingress keeps picking, and under the sustained workload a message waits in the
backlog for a mean of 14 to 17 cycles from its notice to its grant (99th
percentile 59 to 77, run record Throughput: transmit cycle model, section
Change as built). The specification bounds the receive latency only.

Beside its counters, each channel keeps a registered flag that allows a grant,
and flags that mark a waiting message one credit short (for data also two
short). A credit return in the PHY receive register is decoded straight into
that channel's request, so the channel bids in the cycle in which its last
credit arrives instead of one cycle later, when the counter has taken it. This
keeps a cycle of slack in the far-die loop at the PHY latency limit. The decode and the pick stay at
the PHY end, next to the receive register.

TX assembly puts the far-die credit of a flit that bypasses or is read in the
same cycle into the first credit-return field of the outgoing flit, and fills
the free fields with the initial credits after link up. It sends an idle flit
when no grant arrives.

Ordering slice
~~~~~~~~~~~~~~

The RX buffer and the TX buffer are single-port ``fakeram7_64x256`` memories.
All RX-buffer accesses are decided by the PHY end. A TX-buffer read happens
when a grant arrives. A flit from the ingress bus is written in the cycle in
which it arrives, unless a read takes the SRAM in that cycle or an older flit
is still held. It then waits in one of two holding registers, each with a
valid bit, the 239 bits of the flit that the slice does not fill in itself
(the slice number and the cleared credit fields are put back at the write)
and its 6-bit address, and the oldest held flit is written in the next cycle
without a read. The arbiter never lets more than two flits be held. The two
registers add 492 flops to each slice, about 5% of its synthesized cell area
(4,779 against 4,546 um2), which takes the routed slice past its 52%
(Slice size in the flow guide).

A message in the TX buffer is ready for a grant once its last flit is in the
SRAM, and the slice then sends one ``ntc_tx`` pulse. A held flit therefore
delays its message's notice, and a grant never reads an entry before its
write. A request is ready only once it
also holds a way: the slice walks each request channel in order, and reserves a
free way (neither valid nor reserved) of the request's set for the oldest
request that has none. A request whose set has no free way stops the walk of its
channel until an answer frees a way. When the grant reads the request, its
reserved way becomes valid, takes the partial tag, and the SRAM word goes into a
four-entry pending-allocation buffer. A pending entry is written into the
scoreboard SRAM in the next cycle without a lookup. Lookups also compare against
the pending entries.

A far-die snoop that finds a valid same-set way with its partial tag in L1, or
an earlier snoop of its vc with the same set and partial tag in the hazard queue
or being written into it in L2, enters the hazard queue in L2, and its slot goes
out empty. Every queue entry compares its set and partial tag for this. Snoops
of the other vc are not compared, so an escape snoop never waits for an
adaptive one. It waits only for the
ways that are still valid in L2, so a stream of new local requests cannot starve
it. A retire clears that way from every entry waiting on it, and from the snoop
being written in L2. An entry with nothing left to wait for is ready, and the
slice sends one ``ntc_hq_ready`` pulse for it. A release grant takes the entry
of its vc that became ready first, in the order of the ``ntc_hq_ready`` pulses,
which a small FIFO per vc keeps. Each entry also keeps a link to the entry
before it on the same line and vc, and becomes ready only once that entry has
left, so two entries for the same line and vc leave in the order of their
lookups. A release grant takes its entry out of the queue in the cycle in which
the grant reaches the slice's RX-bus input register, two cycles before its flit
is inserted. The same-line compare of a later snoop therefore still matches an
entry that leaves in the cycle of the compare, because its flit has not left
yet. The order of ready notices within one cycle is free, so only the link and
the compare keep the order.

Scoreboard and hazard queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scoreboard has 128 sets of two ways. The hazard queue has ``HQ_DEPTH``
entries of about 128 bits in flops, each holding the snoop's vc, opcode,
``txn_id``, line and payload bits [165:128], the set and the two ways it waits
for, and the entry it follows on the same line.

Flush
~~~~~

When ``link_active`` falls, every slice stops writing its RX buffer and hazard
queue, finishes the flits already on the RX bus, and discards its hazard queue.
A snoop that would enter the hazard queue then is dropped and its slot refunded.
The slice stops ``ntc_tx``, ``ntc_hq_ready`` and ``ntc_hq_refund``, and keeps
sending the other notices and credit returns. The PHY end finishes a data packet
that it has started reading out of an RX buffer before it stops. Sixteen cycles
later, when no grant or lookup can be in flight, it empties its TX
and RX buffers, and walks the scoreboard. For each valid way it reads the SRAM
word, sends an ``ntc_err`` pulse, and on a grant of ``gsrc`` 2 inserts the error
response and frees the way. The walk checks one way per cycle, behind lookups
and pending writes, so it takes at least 256 cycles. Request notices resume
when it ends. The epoch toggles when ``link_active`` falls. The
inner end restores the TX-partition credits once the slices are empty. The PHY
end sets the far-die credits to zero and clears the credits it owes.

Link protocol
-------------

Both dies run the same protocol over the PHY, so this section also says what
the far die must do.

- A flit is sent in every cycle. With nothing to send, the transmitter sends an
  idle flit, which may still carry up to two credit returns.
- The sender holds credits for the receiver's RX-buffer entries, per (slice,
  channel). Every message flit spends one. It has none after reset or a link
  restart, and the receiver returns one for each of its eight entries per slice
  and channel once the link is up, two per flit. The request channels' initial
  credits are withheld until ``far_clear``.
- The receiver returns a credit when a flit bypasses its RX buffer (at steering)
  or is read out of it. Returns are queued per (slice, channel) and sent two per
  flit, oldest first in round-robin order.
- The three flits of a data message are sent in three consecutive cycles by
  this design's arbiter. A receiver must still accept flits of other channels
  between them.
- The far die's home answers every request from this die without waiting for a
  snoop that it has sent to this die.

PHY pins
--------

.. list-table:: ``comoe_phy`` pins
   :header-rows: 1

   * - Pin
     - Dir
     - Description
   * - ``clk``
     - in
     - the fabric clock; the PHY's serial clocks stay inside it
   * - ``rst_n``
     - in
     - low while the block is in reset, while ``CTRL.LINK_EN`` is 0, and while
       ``scan_en`` is high and for two cycles after it
   * - ``tx_data[255:0]``
     - in
     - one flit per cycle, delivered to the far die's ``rx_data`` L cycles later
   * - ``rx_data[255:0]``
     - out
     - one flit per cycle from the far die; the idle flit while ``link_up`` is
       low
   * - ``link_up``
     - out
     - high while the link is trained and both dies are out of reset
   * - ``reg_req``, ``reg_write``, ``reg_addr[11:0]``, ``reg_wdata[31:0]``
     - in
     - register access, held from the rise of ``reg_req`` until the cycle of
       ``reg_ack``
   * - ``reg_rdata[31:0]``, ``reg_ack``
     - out
     - ``reg_ack`` is high for one cycle to end the access, with read data in
       that cycle; the port answers within 16 cycles, also while ``rst_n`` is
       low
   * - ``VDDQ``, ``VSS``
     - supply
     - PHY supply and ground

The far-die credit loop takes 15 + 2L cycles for a PHY latency L, from
``tx_data`` to the far die's ``rx_data``: 10 from grant to the transmit pins, L
over the link, 2 to the far die's steering decision (its receive register and
lookahead register), which puts the credit into its TX word, 1 into the far
transmit register, L back, 1 into the PHY receive register, from which the
returned credit lets its channel bid, and 1 to the next grant. With eight
credits per slice and channel, four slices carry one flit per cycle only while
the loop is at most 32 cycles (L at most 8). A data message needs three credits
at once, so a slice can start its third message of a channel only after the
first credit of its first one has returned, which takes a loop of at most 24
cycles (L at most 4). A far die of this design returns the credit of a bypassing
flit 3 cycles after the flit reached its ``rx_data``.

Sizes and budgets
-----------------

Link rate
~~~~~~~~~

The PHY carries 32 lanes at 6.8 GT/s, which is 217.6 Gb/s. A 256-bit flit in
every cycle of 850 MHz is also 256 x 0.85 = 217.6 Gb/s, so the link carries
exactly one flit per cycle and has nothing to spare. The period is 1/850 MHz =
1.176 ns. Every flit loses 24 bits to its link header, so the message payload is
at most 232 bits per cycle.

RX latency
~~~~~~~~~~

.. list-table:: Uncontended RX latency, flit to slice k
   :header-rows: 1

   * - Stages
     - Cycles
   * - PHY receive register, lookahead register, RX steering register
     - 3
   * - RX-bus input registers of slices 7 down to k
     - 8 - k
   * - Lookup stages L1 and L2
     - 2
   * - Egress-bus input registers of slices k - 1 down to 0
     - k
   * - Mesh egress output register
     - 1
   * - Total
     - 14

The total does not depend on k. The limit is 16 cycles, which leaves 2 cycles.

Credit loops
~~~~~~~~~~~~

A round trip below counts from the register that spends a credit to the first
register that can spend it again. A loop that carries r flits per cycle needs at
least r times its round trip in credits. Where the loop reaches outside the
block, T is the extra delay of the other side in cycles, beyond the fastest
answer that the port protocol allows.

The far-die loop is counted stage by stage as follows.

.. list-table:: Far-die credit loop
   :header-rows: 1

   * - Stages
     - Cycles
   * - Grant register to the PHY transmit register (TX path)
     - 10
   * - Link to the far die's ``rx_data``
     - L
   * - Far PHY receive register and lookahead register, where a bypassing
       flit is steered and its credit put into the TX word
     - 2
   * - Far PHY transmit register
     - 1
   * - Link back
     - L
   * - PHY receive register, whose credit returns bid at once
     - 1
   * - Next grant register
     - 1
   * - Total
     - 15 + 2L

A flit read out of the far RX buffer puts its credit into the TX word of its
read grant's cycle, so a buffered flit's loop is longer by its wait in the
buffer. The read of a buffered data packet starts at the earliest in the cycle
after its tail is steered.

With four slices on one channel, each slice and channel carries a quarter of the
link. Eight credits then cover a round trip of 4 x 8 = 32 cycles, so single-flit
traffic runs at one flit per cycle for L up to 8 and at 32/(15 + 2L) above. A
data message takes three credits at its grant, so a slice holds at most two data
messages of a channel in flight, which is 6 flits per round trip. Four slices
then carry 24 flits per round trip, which is one flit per cycle only while
15 + 2L is at most 24 (L up to 4).

.. list-table:: Far-die loop against the PHY latency, four slices, one channel
   :header-rows: 1

   * - L
     - Round trip
     - Single-flit messages (flit per cycle)
     - Data messages (flit per cycle)
   * - 4
     - 23
     - 1.00
     - 1.00
   * - 5
     - 25
     - 1.00
     - 0.96
   * - 7
     - 29
     - 1.00
     - 0.83
   * - 8
     - 31
     - 1.00
     - 0.77
   * - 9
     - 33
     - 0.97
     - 0.73

The figures come from the reference model's ``rate`` command (``-L`` at each
latency, ``--slices 4``, ``--mix single`` and ``--mix data``). At both limits of
the PHY latency the round trip is one cycle shorter than the credits cover (31
cycles at L = 8, 23 at L = 4). That cycle absorbs a grant that comes one cycle
late while its channel waits for credits, and one more cycle of PHY latency
shows a loss.

These rates, and the goal of one flit per cycle each way, are sustained rates.
They are measured over a sustained window whose ends are set by the state of
the traffic, never by the figure:

- the traffic starts on a link at rest, with every initial credit handed over:
  the eight per slice and channel in each direction (256 link flits each way at
  two returns per flit) and the mesh stop's egress credits,
- the window opens in the first cycle in which both traffic sources' backlogs
  of new requests and snoops have reached their set level and every slice that
  the traffic uses has carried a message in each direction,
- the window closes when the sources stop offering traffic.

The time from the first offered message to the window's close is start-up, and
its rate is counted apart. The mesh port carries at most one flit per cycle in
each direction, as the link does, so under sustained traffic the TX buffers
build no backlog of their own. A transmit word in which the VN arbiter grants
nothing is lost for good, and so is a mesh egress slot that no source fills.
The delay from the pick to the earliest grant differs by slice (9 + k cycles),
by class (a request waits one more cycle for its way) and by the channel round
robin, which puts other flits between a data message's head and tail, so
without a backlog a message that is picked before another can still be
granted after it and leave a word empty. The arbiter's hold-back after link up
(PHY end) gives the transmit side that backlog, and the holding registers keep
a TX-buffer write from holding back a read (Ordering slice). With both, the
bench leaves no idle word in the workload window at L = 4 (seeds 1 to 8) and
at L = 8 reads 1.0000 at seeds 1, 2 and 4 and 0.9975 at seed 3. The data
stream at L = 4 keeps 13 to 21 idle words (0.9900 to 0.9940), bounded by the
write against the read of one slice's data packets, by the one cycle of slack
in the far-die loop and by the TX-partition room of data heads (run record
Throughput: transmit cycle model). A restart after a lull of 16 cycles or
more spends its first words on a new backlog, which falls in the restart's
start-up. The verification page gives the idle cycles of the sustained window
by cause.

.. list-table:: Credit loops
   :header-rows: 1

   * - Loop
     - Held at
     - Round trip (cycles)
     - Credits
     - Needed for one flit per cycle
   * - Far-die RX buffers
     - VN arbiter
     - 15 + 2L
     - 8 per slice and channel
     - L at most 4, or 8 for single-flit messages (above)
   * - Hazard-queue reservations
     - PHY end
     - 14 - k, at most 14 (slice 0)
     - ``HQ_DEPTH`` - 4 adaptive and 4 escape per slice
     - 14 per slice for one snoop per cycle into one slice, met by the
       adaptive pool at every allowed depth (at least 28)
   * - Mesh egress
     - egress scheduler
     - 16 + T
     - the mesh stop's, per channel
     - 16 + T per channel for single-flit messages, 18 + T for data messages
       on one channel
   * - Mesh ingress
     - mesh stop
     - 4 + T
     - 4 escape and 8 shared
     - 8 shared credits, met while T is at most 4
   * - TX partitions
     - ingress steering
     - 12 + k, or 14 + k for a data head (21 at slice 7), plus up to 2
       cycles in a holding register and the wait W in the backlog, since the
       inner end counts the credit back one cycle after the grant
     - 8 per slice and channel, of which 6 usable by data, since a data head
       waits for room for its whole packet
     - (12 + k + W)/4 for single flits, short of 8 at slice 7 once W
       exceeds 13 (mean W 14 to 17 under the sustained workload);
       (14 + k + W)/4 for data heads, short of 6 at slice 7 once W exceeds 3.
       Ingress then waits for room, which the backlog covers
   * - Pending allocations
     - VN arbiter
     - 7 + k, at most 14 (slice 7)
     - 4 per slice
     - 4 per slice for request grants at a quarter of the link, met (below)

The hazard-queue reservation is taken in the steering register (cycle 3) and
refunded when the lookup finds no hazard. The result is in L2 in cycle 13 - k,
the refund notice in cycle 14 - k, the PHY end register in cycle 15 - k and the
reservation count in cycle 16 - k, so the steering register can spend it again
in cycle 17 - k. A snoop that waits in the hazard queue keeps its reservation
until its release grant, so that part of the pool is sized by the hazards and
not by this loop.

The mesh egress credit is spent in the steering register (cycle 3) and the flit
leaves in cycle 14. The fastest mesh stop returns the credit in cycle 15. The
inner end registers it in cycle 16, the PHY end in cycle 17 and the egress
scheduler counts it in cycle 18, so the next steering register can spend it in
cycle 19. A data head reserves three credits at once, and its tail's credit
comes back two cycles after its head's, so a stream of data messages on one
channel needs two more credits than the round trip. The interface page asks
the mesh stop for at least 16 credits per channel, which covers single-flit
messages from a mesh stop that returns each credit in the cycle after the flit.

The mesh ingress loop is counted with the buffer entry freed when ingress
steering picks the flit. A flit offered in cycle 0 is written in cycle 1 and
picked in the same cycle, its credit is on ``mesh_in_crd_*`` in cycle 2, and
the fastest mesh stop counts it in cycle 3 and sends on it in cycle 4. Every
cycle that an entry is kept after its pick comes out of the margin of 4. One
escape credit per channel limits each escape channel to one flit per 4 + T
cycles, which is enough for progress but not for throughput.

The TX-partition credit is spent when ingress steering picks the flit (cycle t).
The flit is written into slice k's TX buffer in cycle t + 5 + k, its notice
reaches the arbiter's message count in cycle t + 8 + k, and the grant is
registered in cycle t + 9 + k. The inner end takes the credit back from the
grant nets, not from the slice's read of the entry. It registers the grant one
cycle after it is issued and counts the credit in the cycle after that
(t + 11 + k), so the next pick can spend it in cycle t + 12 + k. A data message
sends its notice when its tail is written, which adds at least 2 cycles for its
head's credit. The head's credit is then counted in cycle t + 13 + k and spent
again in cycle t + 14 + k, which is 20 and 21 cycles at slice 7. At a quarter
of the link, 21 cycles need 5.25 credits, within the 6 that data can use. A request's
notice waits one cycle more for its way reservation. A flit held in a holding
register delays the notice while it is held, and a message in the backlog
waits W cycles for its grant (a mean of 14 to 17 under the sustained
workload), both of which lengthen the loop. At slice 7 single flits then need
more than their 8 credits (9.5 with W = 17 and two cycles held), and data
heads more than their 6 once W exceeds 3, so ingress steering waits for room
there. That costs no transmit word while the backlog holds messages of other
slices, which it does in the workload at L = 4 (seeds 1 to 8 in the bench). A
stream of data messages builds no backlog, since its own credits limit it.

A request grant to slice k spends a pending-allocation credit in cycle g. The
slice reads the request in cycle g + 1 + k, the word enters the pending buffer
in cycle g + 3 + k and is written to the scoreboard SRAM in that cycle at the
earliest. The refund notice follows in cycle g + 4 + k, the PHY end register in
cycle g + 5 + k and the arbiter's count in cycle g + 6 + k, so the next grant
can spend it in cycle g + 7 + k. Two credits would allow only 2/(7 + k) request
grants per cycle to slice k, less than a quarter from slice 2 upward. Counted
cycle by cycle, a stream of requests alone would reach 0.90 flit per cycle over
slices 0 to 3 and 0.63 over slices 4 to 7 with two credits, and 0.91 over slices
4 to 7 with three. The pending buffer therefore has four entries and the arbiter
four credits per slice, which give 1.0 over any four slices. Lookups in every
cycle delay the writes further, but only while answers arrive for that slice in
every cycle, which at most 256 outstanding requests bound.

Memories
~~~~~~~~

.. list-table:: Memories of one slice
   :header-rows: 1

   * - Memory
     - Macro
     - Words x bits
     - Organization
     - Power (estimate)
   * - RX buffer
     - ``fakeram7_64x256``
     - 64 x 256
     - 8 channels x 8 flits, address ``{channel, index[2:0]}``
     - 3.5 mW
   * - TX buffer
     - ``fakeram7_64x256``
     - 64 x 256
     - 8 channels x 8 flits, address ``{channel, index[2:0]}``
     - 3.5 mW
   * - Scoreboard
     - ``fakeram_256x64``
     - 256 x 64
     - 128 sets x 2 ways, address ``{set[6:0], way}``
     - 1.5 mW

Each slice holds 3 x 16,384 = 49,152 bits of SRAM and draws 8.5 mW in it, so the
block has 24 SRAMs and 68 mW of SRAM power (97 mA at 0.7 V). The scoreboard word
uses 39 + 16 + 1 + 1 = 57 of its 64 bits. Beside the SRAM, the scoreboard keeps
256 valid bits, 256 reserved bits and 256 partial tags of 10 bits in flops, which
is 3,072 flops per slice. The SRAM power figures come from the typical-only views
and are estimates.

Hazard queue
~~~~~~~~~~~~

An entry holds the fields listed under "Scoreboard and hazard queue": vc (1),
opcode (4), ``txn_id`` (16), line (46, which includes the set), payload bits
[165:128] (38), one wait bit per way (2), the entry it follows with a valid bit
(7 for 48 or 64 entries, 6 for 32), and valid and ready bits (2). That is 116
bits (115 for 32 entries). Sizing uses 128 bits per entry, which leaves room for
the state that picks the oldest ready entry.

.. list-table:: Hazard-queue flops at 128 bits per entry
   :header-rows: 1

   * - ``HQ_DEPTH``
     - Adaptive pool
     - Flops per slice
     - Flops in 8 slices
     - Share of 174,000 cells
     - Scan-flop area per slice
   * - 32
     - 28
     - 4,096
     - 32,768
     - 19%
     - 1,493 um²
   * - 48
     - 44
     - 6,144
     - 49,152
     - 28%
     - 2,239 um²
   * - 64
     - 60
     - 8,192
     - 65,536
     - 38%
     - 2,986 um²

The area uses the scan flop ``SDFHx1_ASAP7_75t_R`` (1.35 x 0.27 um =
0.3645 um²), because every flop is on a chain. Each step of 16 entries adds
2,048 flops and 747 um² per slice, which is 1,436 um² of rows at 52% and 12 um
of slice height at a width of 120 um (96 um of strip).

Floorplan
~~~~~~~~~

.. list-table:: Heights along the strip, south to north
   :header-rows: 1

   * - Region
     - Height (um)
   * - Inner end
     - 25
   * - Slices 0 to 7, 8 x 105
     - 840
   * - Channels between the ten regions, 9 x 6
     - 54
   * - PHY end logic
     - 20
   * - PHY keep-out, south side
     - 8
   * - PHY, flush with the north edge
     - 45
   * - Total
     - 992

The strip is therefore about 120 x 1,000 um, with 8 um to spare, and its aspect
ratio is 1,000 / 120 = 8.3. Channels may grow to 10 um, which adds 36 um. The
least width is the PHY's 90 um plus its 8 um keep-out on the east and west
sides, 90 + 2 x 8 = 106 um. At 120 um the PHY has 15 um on each side.

.. list-table:: Slice of 120 x 105 um
   :header-rows: 1

   * - Item
     - Size
   * - RX SRAM, ``fakeram7_64x256`` (MY), west edge
     - 33.25 x 46.8 um, 1,556.1 um²
   * - Scoreboard SRAM, ``fakeram_256x64`` (MY), west edge below it
     - 16.72 x 42 um, 702.2 um²
   * - TX SRAM, ``fakeram7_64x256`` (R0), east edge
     - 33.25 x 46.8 um, 1,556.1 um²
   * - West column height, 46.8 + 42
     - 88.8 um of 105, 16.2 um left
   * - Corridor between the SRAM columns, 120 - 2 x 33.25
     - 53.5 um
   * - Slice area, SRAM area, area left for rows
     - 12,600, 3,814.4 and 8,785.6 um²
   * - Cell area at 52% utilization
     - 4,568 um², 0.228 um² per cell for 20,000 cells

The flops that this plan names in one slice at ``HQ_DEPTH`` 48 are the hazard
queue (6,144), the scoreboard flags and partial tags (3,072) and the four bus
stages (270 + 261 + 260 + 257 = 1,048), together 10,264. As scan flops they take
3,741 um², which is 82% of the cell area at 52%. The other 9,736 cells then have
827 um², which is 0.085 um² per cell. The slice height of 105 um is only right
for ``HQ_DEPTH`` 48 if the rest of the logic stays that small, so the first
placed slice decides the height, with 12 um per 16 entries as above. Halos
around the SRAMs are not counted here.

The first synthesis and placement replaced these first sizes. At ``HQ_DEPTH``
32, the smallest depth allowed, a slice synthesizes to about 25,600 cells and
the top's own logic to about 27,600. A slice of 119.988 x 121.77 um placed at
58.7% of its rows and could not route after its clock tree and hold repair. The
slice is therefore 142.02 x 121.77 um, which places at 44% of its core less the
SRAMs and comes to about 50% once the tree and the repairs are in. With ends of
47.5 and 38.9 um, channels of 5.94 um, the keep-out and the PHY, the strip is
142.02 x 1,155.14 um, an aspect ratio of 8.1 (runs slice-07 and top-04 in the
runs table). The flow guide derives the slice outline step by step.

Cell count as built
~~~~~~~~~~~~~~~~~~~

The planned size of about 174,000 placed cells does not hold. The routed
levels of the release-1.1 run (slice-14 and top-15) hold 359,570 cells (37,394
at the top and 40,272 in each slice), 2.07 times the plan, and the function
alone, scan flops with their logic, is 230,164 cells. The table sorts the
cells of each routed database by class (``scripts/cell_classes.py``); macros,
taps and fill are left out.

.. list-table:: Routed cells by class (release-1.1 run)
   :header-rows: 1

   * - Class
     - Slice
     - Top
     - Block (top + 8 slices)
   * - Scan and functional flops
     - 9,519
     - 7,461
     - 83,613
   * - Functional logic
     - 15,713
     - 20,847
     - 146,551
   * - Clock tree
     - 2,885
     - 1,873
     - 24,953
   * - Hold cells
     - 2,828
     - 2,220
     - 24,844
   * - Repair buffers and repeaters
     - 9,306
     - 4,414
     - 78,862
   * - Tie cells
     - 21
     - 579
     - 747
   * - Total
     - 40,272
     - 37,394
     - 359,570

The hazard queue is at its smallest allowed depth, so the function cannot
shrink without a change of the specification. The hold cells of the top were
out of line in top-14: 5,122 of its 6,008 scan hops between flops on one leaf
clock net carried a hold cell (7,894 hold cells), against 1 of 7,268 in the
slice, from the top's tree-stage hold margin of 25 ps. A trial at 10 ps left
none on those hops (runs/top-14-trial-hold-margin.rst), and the top now
repairs with 15 ps: in top-15 no such hop carries a hold cell (0 of 6,002),
the top has 2,220 hold cells, and hold at FF on the extracted wires is
+8.1 ps. The other classes were not traced to a cause of their own, and the
count stays a miss of the plan.

Static IR budget
~~~~~~~~~~~~~~~~

The drop inside a slice adds to the drop of the top's grid at the slice's supply
pins, so the 3% per rail is shared between the levels. VDDQ exists at the top
only, and is held to the top's share.

.. list-table:: Static IR drop per rail, at 0.7 V
   :header-rows: 1

   * - Rail
     - Whole path
     - Slice, to its M6 pins
     - Top, bumps to slice pins and cells
   * - VDD
     - 3.0%, 21 mV
     - 1.0%, 7 mV
     - 2.0%, 14 mV
   * - VSS
     - 3.0%, 21 mV
     - 1.0%, 7 mV
     - 2.0%, 14 mV, with the PHY's return
   * - VDDQ
     - 2.0%, 14 mV
     - none
     - 2.0%, 14 mV

The PHY draws 50 mW from VDDQ at 0.7 V, which is 71 mA, and returns it through
VSS at the PHY end. The 24 SRAMs draw 68 mW (97 mA) from VDD by their
typical-only views, an estimate.

Clocks, resets and modes
------------------------

``clk`` is the only clock: 1.176 ns in mode ``func`` and 10 ns in mode
``shift``. In ``shift``, ``scan_en`` and ``test_mode`` are 1; in ``func`` both
are 0. All flops use synchronous reset, except the reset synchronizer, which
asserts asynchronously from ``rst_n``, releases after two ``clk`` edges and is
bypassed by ``test_mode``. Every slice registers the synchronized reset once
more, and so do both ends, so all units leave reset in the same cycle. Clock
gates (``comoe_clock_gate``, the kit's ICG) gate the bus stages, the hazard
queue and the ingress buffer, with ``test_mode`` as the test enable.

Scan chains enter ``u_slice0`` straight from ``scan_in[7:0]``, run through each
slice from 0 to 7 on its own ``scan_in[7:0]`` and ``scan_out[7:0]`` ports, then
through the top's own flops of both ends (932 or 933 per chain in the tree
stage of the top-10 trial), and return to ``scan_out[7:0]``. The PHY stays off
the chains. In the RTL the scan outputs are
tied low, and chains are stitched after placement.

Clock tree
~~~~~~~~~~

The top's tree gives every slice and both ends the same wire and the same
buffers from the clock pin, so that the strip is balanced by its layout and not
by delay tuning. Its buffers can only stand in the channels and the two ends,
because the slices fill every row between them. The tree therefore works on
tree points, one in the middle of the channel below each slice pin. Point 0 is
in the top rows of the inner end, and point 8 is in the bottom rows of the PHY
end. With a slice pitch P (slice height plus channel), the points lie P apart.

The slices are clocked in pairs. The node of pair (2j, 2j+1) stands at point
2j, half a pitch east of the pins. It drives the tap of slice 2j across the
strip, to half a pitch west of the pins, and the tap of slice 2j+1 up the
strip, one point higher. Both branches are P long. Each tap then drives P/2
across its channel to the slice's ``clk`` pin. The four pair nodes stand at
points 0, 2, 4 and 6, so a binary tree with equal branches over them has its
root at point 3 and its two inner nodes at points 1 and 5. The trunk runs from
the clock pin to point 0 and up to point 3. A buffer stands at every point that
a branch passes, so no stage is longer than P.

.. list-table:: Clock path of every slice (P = 127.71 um in top-09, 131.22 um in the new outline)
   :header-rows: 1

   * - Stage
     - Buffers
     - Wire
   * - clock pin to point 0
     - 1
     - P/2 across and 44.9 um up
   * - point 0 to the root at point 3
     - 3
     - 3P on M7
   * - root to an inner node, inner node to a pair node
     - 3
     - 2P and P on M7
   * - pair node to the tap
     - 1
     - P on M6 (even slice) or M7 (odd slice)
   * - tap to the slice pin
     - 1
     - P/2 + 3 um on M6
   * - total
     - 9
     - 7.5 P + 113 um, 1,071 um in top-09 and 1,098 um in the new outline

The ends hang on the first and last pair nodes, on a third branch beside the
taps of slice 0 and slice 7, so they see the same nine buffers as a slice up to
their own tap. The other pair nodes carry a dummy tap on their third branch to
keep the load of every node alike. The inner end's tap drives its own tree from
the top rows of the inner end. The PHY end's tap drives one more stage, over
slice 7 to the PHY end, and the PHY's ``clk`` pin gets a root of its own there,
because the tree builder clocks a macro pin well ahead of the registers. Each
end's clock gates get a root of their own beside the root of its other
registers. The trunk and the branches carry a non-default rule of three times
the minimum spacing, and the balance below assumes that they run on M7 along
the strip and on M6 across it. A branch across the strip that is routed on M2
or M4 instead is slower by up to 50 ps at SS, so the route must keep them on
those layers.

A slice's registers are clocked later than its pin by its own tree. The slice's
Liberty views give this as ``min_clock_tree_path`` and ``max_clock_tree_path``
of its ``clk`` pin, written without the derates (the model sets them aside). Their midpoint is
290.2 ps at SS and 183.2 ps at FF for the slice of slice-11. Each end's own
tree is built of the same buffers (``BUFx4_ASAP7_75t_L`` to
``BUFx12_ASAP7_75t_L``) and gets ``BUFx4_ASAP7_75t_L`` delay buffers ahead of it
until its mean register arrival meets the slices' mean, averaged over SS and FF.

A stage of P takes about 57 ps at SS and 38.5 ps at FF on the placement
estimate, so a slice pin is clocked about 512 ps after the clock pin at SS and
347 ps at FF, and its registers about 802 ps and 530 ps. In the new outline
the longer pitch adds about 1 ps a stage. Two effects are left in the spread of
the group means:

- An even slice's tap branch runs on M6 and an odd slice's on M7. M6 has about
  5% less resistance and 20% more capacitance per micron, which puts the even
  slices about 4 ps later at SS and 2.4 ps at FF.
- Below their taps, the ends keep about 0.58 of their SS delay at FF and a slice
  about 0.64, because the ends' trees are short and buffer-dominated. With the
  ends set on the mean of both corners, they arrive up to about 8 ps late at SS
  and 8 ps early at FF, within half a delay-buffer step (about 9 ps at SS).

The expected spread of the group means is therefore about 17 ps at SS and 16 ps
at FF, against the specification's 30 ps. On-chip variation acts below the
node where two paths part. Slices 2j and 2j+1 part at their pair node (two
stages and their own trees), and the worst pairs, such as slices 3 and 4, part
at the root (five stages). At a 5% derate each way, the five stages cost about
28 ps of setup and hold at SS beyond what the slices' own trees cost.
