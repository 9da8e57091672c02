Comoe-D2D interface
===================

Comoe-D2D joins the mesh stop of one compute die to one neighbouring die over a
32-lane PHY. This page gives everything that you can see at the ports and
registers of ``comoe_d2d``: the flit format, each port and its protocol, the
registers, the behaviour at reset and link restart, and the outcome wherever two
requests can meet on one address or resource. All ports are synchronous to
``clk`` except ``rst_n``. Times are in cycles of ``clk`` (1.176 ns in mode
``func``).

Flit format
-----------

Every transfer on the link and at the mesh port is one 256-bit flit. Bits
[255:232] are the link header and bits [231:0] the body.

.. list-table:: Link header
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - [255:254]
     - ``kind``
     - 0 idle, 1 head, 2 body, 3 tail
   * - [253:252]
     - ``class``
     - 0 request, 1 snoop, 2 response, 3 data
   * - [251]
     - ``vc``
     - 0 adaptive, 1 escape
   * - [250:248]
     - ``slice``
     - target slice, 0 to 7
   * - [247:241]
     - credit return 0
     - [247] valid, [246:244] slice, [243:242] class, [241] vc
   * - [240:234]
     - credit return 1
     - same layout as credit return 0
   * - [233:232]
     - reserved
     - sent as 0, ignored on receipt

A channel is one (class, vc) pair, numbered ``{class, vc}`` from 0 (request
adaptive) to 7 (data escape). Request, snoop and response messages are a single
head flit. A data message is a head, a body and a tail flit, in that order.
Within one channel no other flit comes between the head and the tail of a data
message, on the link and at the mesh port. Flits of other channels may come
between them. A data message from the far die leaves at the mesh egress only
once its tail has been received, so a link restart never leaves a data message
without its tail at the mesh port. A block reset can end a data message at the
mesh egress after its head or body, and the mesh stop discards such a message
when ``mesh_ready`` falls. An idle flit (``kind`` 0) carries no message and has class,
vc and slice set to 0, but it may carry credit returns.

.. list-table:: Head body
   :header-rows: 1

   * - Bits
     - Field
     - Notes
   * - [231:228]
     - ``opcode``
     - bit 3 is set when a response or data message answers a snoop; opcode
       4'h7 on a response is the link's error response
   * - [227:212]
     - ``txn_id``
     - transaction id
   * - [211:166]
     - ``line``
     - 46-bit line address
   * - [165:0]
     - payload
     - carried unchanged, except on snoops (see below)

Body and tail flits carry 232 bits of payload. A snoop carries payload bits
[165:128] only. Bits [127:0] of a snoop from the far die are delivered as 0 at
the mesh egress, and a snoop from the mesh is sent on the link as it arrived.
The link does not interpret opcodes other than bit 3 and the error response.

Slice hash
~~~~~~~~~~

A line is owned by slice ``s = XOR over i of line[3i+2:3i]`` for i = 0 to 15,
where the missing high bits of the last group read as 0. Both dies hash alike.
Within its slice, the line falls in scoreboard set ``line[6:0]`` with partial tag
``line[16:7]``.

Ports
-----

Every port is driven as by ``BUFx4_ASAP7_75t_R`` and loaded with 3 fF.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - fabric clock, 850 MHz in ``func``, 100 MHz in ``shift``
   * - ``rst_n``
     - in
     - 1
     - block reset, asynchronous assertion, active low
   * - ``mesh_in_valid``
     - in
     - 1
     - a flit is offered on ``mesh_in_flit``
   * - ``mesh_in_flit``
     - in
     - 256
     - flit from the mesh stop
   * - ``mesh_in_crd_valid``
     - out
     - 1
     - one ingress credit is returned this cycle
   * - ``mesh_in_crd_chan``
     - out
     - 3
     - escape channel of the returned credit (1, 3, 5 or 7)
   * - ``mesh_in_crd_shared``
     - out
     - 1
     - the returned credit is one of the shared adaptive pool
   * - ``mesh_ready``
     - out
     - 1
     - high once the block is out of reset
   * - ``mesh_out_valid``
     - out
     - 1
     - a flit is sent on ``mesh_out_flit``
   * - ``mesh_out_flit``
     - out
     - 256
     - flit to the mesh stop
   * - ``mesh_out_crd_valid``
     - in
     - 1
     - the mesh stop returns one egress credit
   * - ``mesh_out_crd_chan``
     - in
     - 3
     - channel of the returned egress credit
   * - ``ahb_hsel`` ... ``ahb_hready``
     - in
     - 
     - AHB-Lite slave inputs: ``ahb_hsel``, ``ahb_haddr[15:0]``,
       ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``,
       ``ahb_hwdata[31:0]``, ``ahb_hready``
   * - ``ahb_hreadyout``, ``ahb_hrdata``, ``ahb_hresp``
     - out
     - 1, 32, 1
     - AHB-Lite slave outputs
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in ``func``
   * - ``test_mode``
     - in
     - 1
     - test mode, 0 in ``func``; bypasses the reset synchronizer
   * - ``scan_in``
     - in
     - 8
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan chain outputs
   * - ``VDD``, ``VSS``, ``VDDQ``
     - supply
     - 
     - core supply, ground, PHY supply (0.7 V, its own bumps)

The PHY (``comoe_phy``) sits inside the block. Its pins are not ports of
``comoe_d2d`` but its behaviour is seen through the link. The PHY is off the
scan chains, so while ``scan_en`` is high and for two cycles after it falls,
every PHY input is held low (its ``rst_n``, ``reg_req``, ``reg_write``,
``reg_addr`` and ``reg_wdata``, and the idle flit on ``tx_data``).

Mesh ingress
------------

The mesh stop sends a flit by holding ``mesh_in_valid`` high for one cycle with
the flit on ``mesh_in_flit``. There is no ready signal. The mesh stop may send a
flit only when it holds a credit for it:

- an adaptive flit (``vc`` 0) spends one credit of the shared pool,
- an escape flit spends one credit of its own channel.

The ingress buffer has 12 entries: one for each escape channel and eight shared
by the four adaptive channels. The block returns at most one credit per cycle
on ``mesh_in_crd_*``, escape credits ahead of shared ones. The initial credits
(the four escape credits, then eight shared ones) start in the cycle after
``mesh_ready`` rises. Every flit that leaves the ingress buffer, sent or
discarded, returns its credit in the cycle after ingress steering picks it, so
a flit offered in cycle 0 and picked at once has its credit on
``mesh_in_crd_*`` in cycle 2. A credit comes later only while initial credits
are still due. A flit that arrives without a credit, or while
``mesh_ready`` is low, is lost and its behaviour is undefined. The ``slice`` and
credit-return fields of ingress flits are ignored: the block computes the slice
of every head from its line, and body and tail flits follow their head.

After a block reset the mesh stop does not send the rest of a data message
whose head it sent before the reset.

Mesh egress
-----------

The block sends a flit by raising ``mesh_out_valid`` for one cycle. It sends on
channel ``c`` only while it holds an egress credit for ``c``, and it holds none
after reset. The mesh stop returns each free entry as one pulse of
``mesh_out_crd_valid`` with its channel on ``mesh_out_crd_chan``, at most one
per cycle. It must advertise at least 18 credits for every channel to sustain one
flit per cycle on one channel, because a data head takes the credits of its
whole packet at once. For single-flit messages 16 are enough, and at most 127
are allowed for any channel.
The ``slice`` field of an egress flit names the slice that
handled it and its credit-return fields are 0.

The egress credit loop is kept running across a link restart. The mesh stop
clears its count of this port's credits only while ``mesh_ready`` is low, and
then waits for the initial credits again.

Link behaviour seen at the mesh port
------------------------------------

Every message that arrives at the mesh ingress is sent over the link to the slice
of its line on the far die, and every message from the far die leaves at the mesh
egress, except as stated under errors and link restart below.

- A request from the mesh (this die's requester) is renamed on the link to the
  transaction id ``{4'b0, slice[2:0], set[6:0], way, epoch}``. The far die's home
  must answer it with exactly one response or data message carrying that id. The
  block restores the original ``txn_id`` before the answer leaves at the mesh
  egress. The answer's ``opcode`` bit 3 must be 0.
- Snoops, answers to snoops and requests from the far die pass unchanged, with
  their ``txn_id`` untouched.
- At most two requests per scoreboard set and slice are outstanding on the link.
  A third request to the same set waits at the head of its channel until an
  answer frees a way. Other channels, and requests of the same channel for
  other slices, do not wait for it, as long as the ingress buffer has room.

The far die's home must answer every request from this die without waiting for a
snoop that it has sent to this die, for example with a retry response on a
conflict. Without this, a snoop that waits behind a local request can deadlock
the link.

Uncontended, a flit received on the PHY's receive pins leaves at the mesh
egress 14 cycles later, whichever slice and channel it uses. This holds for a
data message whose head, body and tail are received in three consecutive
cycles, as this design sends them. A data message received with other flits
between its own waits in the receive buffer for its tail. Its head then leaves
15 cycles after the tail is received, and the body and tail follow in the next
two cycles.

Ordering
~~~~~~~~

- Within one channel of one slice, flits leave at the mesh egress in the order in
  which they arrived over the link, and reach the far die in the order in which
  they arrived at the mesh ingress. The one exception is a snoop held by the
  hazard rule below, which later snoops for other lines may overtake.
- A snoop from the far die for line X that arrives while a request of this die
  for line X is outstanding (granted onto the link and not yet answered at the
  mesh egress) leaves at the mesh egress after that request's answer. It waits
  only for requests that were outstanding at its lookup, which is when it
  arrives, or, if it was held in the receive buffer for want of a mesh credit or
  a hazard-queue reservation, when it is read out. Snoops for the same line on
  the same vc leave in the order of their lookups: a snoop that finds an earlier
  snoop of its vc for its line in the hazard queue, or being written into it,
  queues behind it. Across the two vcs the order is free, so that an escape
  snoop never waits for an adaptive one. The match uses the set and the
  partial tag, so a snoop for another line with the same set and partial tag may
  also wait. This is allowed.
- The order between different lines, between different slices, and between any
  other pair of classes is free.

Errors
~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
     - Counted in
   * - A head from the far die whose ``slice`` differs from the hash of its line
     - delivered by the slice in the header
     - ``ERR_HASH``
   * - An answer whose id carries the other epoch
     - dropped
     - ``ERR_STALE``
   * - An answer whose id names a free scoreboard way, or another slice
     - dropped
     - ``ERR_UNEXPECTED``

A dropped data answer is dropped whole, with its body and tail. An answer with
the other epoch counts in ``ERR_STALE`` whatever its way, and one whose id names
another slice counts in ``ERR_UNEXPECTED`` whatever its epoch.

Link restart
~~~~~~~~~~~~

The link is up while the PHY's ``link_up`` is high. It falls when either die is
reset, when ``CTRL.LINK_EN`` is cleared on either die, or when the PHY loses the
link. When it falls:

- Every request of this die that is outstanding on the link is answered at the
  mesh egress with an error response: class response, the request's vc, opcode
  4'h7, its original ``txn_id`` and its line.
- Messages still queued in the block (ingress buffer, transmit and receive
  buffers, hazard queue) are discarded, and each discarded flit is counted in
  ``LINK_DROPS``. Requests
  among them get no answer, and the mesh side must time them out.
- A data message from the far die whose tail had not been received is
  discarded whole with its flits counted in ``LINK_DROPS``, and none of them
  leaves at the mesh egress. If it answered a request of this die, that request
  gets the error response above as its only answer.
- While the link is down, flits that arrive at the mesh ingress are discarded and
  counted in ``LINK_DROPS``, and their credits are returned as usual.
- The epoch toggles, so an answer to a request from before the restart is
  dropped and counted in ``ERR_STALE``.

When the link comes up again, both dies return all their receive-buffer credits.
A die withholds the credits of its request channels until its own mesh has
answered every request from the far die that it delivered before the restart.
Those late answers are discarded at the mesh ingress instead of being sent.
Status bit ``FAR_CLEAR`` shows when none is left.

After the link comes up, after a block reset, and after 16 cycles in which no
message waited to be sent, the block holds back its first transmit flit for up
to 24 cycles after the first message is ready, so that it starts with a
backlog. It stops holding back as soon as the mesh ingress takes nothing for
two cycles, so a lone message or a short burst leaves without that delay.

Block reset
~~~~~~~~~~~

The block enters reset at the first rising edge of ``clk`` after ``rst_n``
falls and stays in reset until ``mesh_ready`` rises, at the fourth rising edge
after ``rst_n`` rises (the second with ``test_mode`` high). With ``test_mode``
low, a pulse of ``rst_n`` between two edges resets the block too. From the edge
that starts the reset:

- ``mesh_ready`` is low, the mesh ingress accepts no flit, and the block sends no
  flit and returns no credit,
- a NONSEQ or SEQ transfer to the slave waits with ``ahb_hreadyout`` low and is
  answered once reset ends (the AHB slave leaves reset one edge before
  ``mesh_ready`` rises). This holds for a transfer whose data phase has begun
  and for one whose address phase is taken in reset. IDLE and BUSY transfers
  get a zero wait state OKAY, and an ERROR response that has begun ends in its
  second cycle. ``ahb_hready`` must be driven high while the bus is idle, as
  AHB-Lite requires,
- a PHY window access that has started goes on through the reset and is held
  at the PHY's register port until the PHY answers, and its transfer is
  answered with that result, so the PHY sees each access once,
- the PHY is held in reset, so ``link_up`` falls on both dies.

At power-up every register of the block is unknown. ``rst_n`` must then be low
for at least one rising edge of ``clk``, with ``ahb_hready`` high in the first
cycle of reset. From the third rising edge in reset, ``reg_req`` is high only
for an access that a transfer asked for. Before it the PHY can see a request of
unknown content, which is dropped without waiting for ``reg_ack``. Because the
PHY may still answer such a request within 16 cycles, the block starts no PHY
window access until the 15th rising edge after ``mesh_ready`` rises, after
every reset, and for 16 cycles after a scan shift. A window transfer whose
address phase comes earlier waits until then.

A scan shift leaves chain data in every register, so the block must be reset
after it before it carries traffic. While ``scan_en`` is high and in the cycle
after it falls, the AHB slave gives a zero wait state OKAY. A transfer that was
waiting ends then without effect, a PHY window access in progress is dropped,
and only an address phase taken in the cycle after the shift is kept.

A reset loses all traffic in flight, and the mesh side must time out its own
requests. If the far home never answers a request that this die delivered before
a restart, ``FAR_CLEAR`` stays low and the far die gets no request credits until
the next reset of this die. A reset of the far die alone is seen here as a link restart.

AHB-Lite slave
--------------

The slave takes 32-bit transfers (``ahb_hsize`` 3'b010) at word-aligned
addresses. Register accesses complete with no wait state. A PHY-window access
takes five wait states more than the PHY takes to answer (at most 16 cycles
from ``reg_req`` to ``reg_ack``), so at most 21, except shortly after a reset
(Block reset).
Any other size, an unaligned address or an
address outside the map gets a two-cycle ERROR response.

.. list-table:: Register map
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x0000
     - ``ID``
     - RO
     - 0x0D2D0001
     - block identifier
   * - 0x0004
     - ``CTRL``
     - RW
     - 0x00000001
     - bit 0 ``LINK_EN``: 0 holds the PHY in reset
   * - 0x0008
     - ``STATUS``
     - RO
     - 0x00000004
     - bit 0 ``LINK_UP``, bit 1 ``EPOCH``, bit 2 ``FAR_CLEAR``, bit 3 ``FLUSHING``.
       ``FLUSHING`` rises three cycles after ``LINK_UP`` falls and is high for
       32 cycles, while the block discards what it held.
   * - 0x000C
     - ``ERR_HASH``
     - RO, write clears
     - 0
     - heads received with a wrong slice, 16 bits, saturating
   * - 0x0010
     - ``ERR_STALE``
     - RO, write clears
     - 0
     - answers dropped for their epoch, 16 bits, saturating
   * - 0x0014
     - ``ERR_UNEXPECTED``
     - RO, write clears
     - 0
     - answers dropped with no matching request, 16 bits, saturating
   * - 0x0018
     - ``LINK_DROPS``
     - RO, write clears
     - 0
     - flits discarded by link restarts, 16 bits, saturating
   * - 0x001C
     - ``LINK_RESTARTS``
     - RO, write clears
     - 0
     - falls of ``link_up``, 16 bits, saturating
   * - 0x1000 to 0x1FFF
     - PHY window
     - RW
     - 
     - the PHY's register port, at address ``haddr[11:0]``

Unused bits read as 0. A read of the PHY window returns the PHY's
``reg_rdata``, and a write passes ``ahb_hwdata``. A write to ``ID`` or
``STATUS`` is ignored and gets OKAY. A transfer that gets ERROR has no effect.

Where AHB meets link traffic, the order is free: register reads see counters as
they stand in the cycle of the data phase. A write that clears a counter in the
same cycle as an increment leaves it at 0.

Where two requests meet
-----------------------

.. list-table::
   :header-rows: 1

   * - Meeting
     - Outcome
   * - Far-die snoop and outstanding local request, same line
     - the snoop leaves after the request's answer
   * - Far-die snoop and local request still queued (not granted), same line
     - order free; the snoop does not wait
   * - Answer to a local request and far-die snoop for the same line, arriving
       in either order
     - the answer leaves first if the request was outstanding when the snoop
       arrived
   * - Three local requests to one scoreboard set of one slice
     - two are sent; the third waits at the head of its channel until an answer
       frees a way; the other vc of the same class is not held up
   * - Two requests to the last free way, on the adaptive and the escape
       channel
     - the first to reach the head of its channel takes the way, the other
       waits
   * - Credit returns from the far die and egress traffic
     - credits are counted in the cycle they arrive; order free
   * - AHB access and link traffic
     - order free
   * - Reset and traffic
     - traffic in flight is lost; see block reset and link restart

Throughput
----------

With line addresses spread evenly over four or more slices, the link carries one
flit per cycle in each direction, and the mesh egress delivers one flit per
cycle, provided that the PHY's latency L from transmit pins to the far die's
receive pins is at most 4 cycles and the far die returns each credit 3 cycles
after the flit reached its ``rx_data``. For traffic of single-flit messages, L =
8 is enough. A stream of data messages alone, each answering a far-die read,
reaches 0.979 to 0.988 flit per cycle out at L = 4, depending on the order in
which the mesh stop's answers arrive over the slices (testbench run
``data_stream`` at seeds 1 to 8 with a random start, on the RTL of top-21). It falls below 0.99 when
two answers for one slice arrive much closer together than one in four, because
each slice and channel holds only two data messages at a time in its TX
partition and on the far die.

A far snoop that waits behind a local request to the same set and partial tag
(see Ordering) loses its egress slot. While the far die sends a flit in every
word, the receive buffers then keep a backlog, and a later word that must
write the slice holding the only waiting flit loses a slot as well. In the
sustained workload at L = 4 this gave 0.997 flit per cycle in at seed 1 and
1.0 at seeds 2 to 8 (testbench run ``workload``, RTL of top-21).

The block puts the credit of a received flit on ``tx_data`` 3 cycles after
the flit was on ``rx_data``, or later by the time that the flit waits in its
receive buffer. Each slice and channel has eight receive-buffer entries on the
far die, and the far-die credit loop takes 15 + 2L cycles.

When each message's slice is drawn at random, a slice can be sent data messages
faster than its eight credits per channel return. Its flits then hold the
shared mesh ingress entries and the rate out falls. At L = 4, with half of all
answers data, the rate out is 0.99 to 1.0, and for data messages alone it is
0.68 to 0.74. The receive side stays at one flit per cycle.

These are sustained rates. They hold over a window that starts once both dies
have handed over all their initial credits and the mesh stop its egress
credits, the traffic sources' backlogs have reached their level and every slice
in use has carried a message in each direction, and that ends when the sources
stop. Start-up, while credits are handed over and the first messages cross the
link, carries less.
