Galangal-SAS interface specification
====================================

Galangal-SAS is the link and port layer for ``LANES`` 24G SAS lanes (planned 8).
It takes frames from the transport layer on four 64-bit egress channels, slices
them into packets, and sends them over each lane's SerDes as 150-bit forward
error corrected blocks. In the other direction it decodes, checks and
reassembles frames, and hands them to the transport on four 64-bit ingress
channels. This document gives what is seen at the ports and registers of both
levels, ``sas_link`` (the block) and ``sas_lane`` (the lane partition), fully
enough to verify from.

All data ports are synchronous to ``core_clk`` and sampled on its rising edge.
The AHB-Lite port is synchronous to ``fab_clk``. Numbers are decimal unless
written ``0x``. A dword is 32 bits. In a 64-bit beat, dword 0 is bits [31:0]
and dword 1 is bits [63:32].

This specification matches the RTL at commit ``c27fff8``. A later change to
either is made in both, with its reason.

Block ports (``sas_link``)
--------------------------

``L`` is ``LANES``; ``c`` is a transport channel, 0 to 3.

.. list-table::
   :header-rows: 1
   :widths: 28 8 64

   * - Port
     - Dir
     - Meaning
   * - ``core_clk``
     - in
     - Core clock, 1.41 GHz (709 ps)
   * - ``fab_clk``
     - in
     - Fabric clock for AHB-Lite, 400 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - Core domain reset, active low, asynchronous assertion
   * - ``fab_rst_n``
     - in
     - Fabric domain reset, active low, asynchronous assertion
   * - ``scan_en``
     - in
     - Scan shift enable; 0 in functional operation
   * - ``scan_in[2L+1:0]``, ``scan_out[2L+1:0]``
     - in, out
     - Scan chains: ``2l`` and ``2l+1`` are lane ``l``'s, ``2L`` is the top's
       core-clock chain and ``2L+1`` its fabric-clock chain. Each chain ends
       on a flop that the reset of its domain puts in a fixed state, so every
       ``scan_out`` is known after reset in functional operation. Its value
       is free
   * - ``sd_tx_data[40L-1:0]``
     - out
     - Transmit words, lane ``l`` on bits ``[40l+39:40l]``
   * - ``sd_tx_strobe[L-1:0]``
     - in
     - The SerDes asks lane ``l`` for its next transmit word
   * - ``sd_rx_data[40L-1:0]``
     - in
     - Receive words
   * - ``sd_rx_strobe[L-1:0]``
     - in
     - ``sd_rx_data`` of lane ``l`` is new in this cycle
   * - ``tp_eg{c}_data[63:0]``
     - in
     - Egress beat
   * - ``tp_eg{c}_conn[3:0]``
     - in
     - Connection number of the beat
   * - ``tp_eg{c}_sof``, ``tp_eg{c}_eof``
     - in
     - First and last beat of a frame
   * - ``tp_eg{c}_half``
     - in
     - The beat carries one dword, in bits [31:0]; only with ``eof``
   * - ``tp_eg{c}_valid``
     - in
     - A beat is offered
   * - ``tp_eg{c}_ready``
     - out
     - The channel takes the beat in this cycle
   * - ``tp_eg{c}_credit[15:0]``
     - out
     - Bit ``n`` pulses once for each credit returned to connection ``n``
   * - ``tp_in{c}_data[63:0]``
     - out
     - Ingress beat
   * - ``tp_in{c}_conn[3:0]``
     - out
     - Connection number of the beat
   * - ``tp_in{c}_sof``, ``tp_in{c}_eof``, ``tp_in{c}_half``
     - out
     - As for egress
   * - ``tp_in{c}_err``
     - out
     - With ``eof``: the frame is bad (frame CRC wrong, or frame cut short)
   * - ``tp_in{c}_valid``
     - out
     - A beat is offered
   * - ``tp_in{c}_ready``
     - in
     - The transport takes the beat in this cycle
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``,
       ``ahb_hready``
     - in
     - AHB-Lite slave inputs
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - AHB-Lite slave outputs
   * - ``ahb_irq``
     - out
     - Interrupt, active high, level, in the ``fab_clk`` domain

Connections
-----------

Each lane carries two connections (slots 0 and 1). Connection ``n`` is slot
``n mod 2`` of lane ``n / 2``, so there are ``2L`` connections, numbered 0 to
``2L-1``. A frame whose connection number is ``2L`` or more is handled as for a
disabled connection, with its credits returned on the channel that it came
on.

Each connection has a configuration entry (register ``CONN_CFG``): an enable,
its transport channel and its wide-port width. Beats of a connection on
another channel than its configured one are handled as for a disabled
connection.

Egress channels
---------------

A beat is transferred in a cycle in which ``tp_eg{c}_valid`` and
``tp_eg{c}_ready`` are both high. While ready is low the transport may change
or withdraw the beat that it offers. ``tp_eg{c}_ready`` is the state of a
two-entry input buffer: it is low while the buffer is full, while the core
domain is in reset, and for three cycles at a time while a channel or width
change is applied (see `Disabled connections`_). It is a registered output.

Frames are whole dwords, from 7 to 263 dwords. Every frame starts with a beat
that has ``sof`` and ends with a beat that has ``eof``. ``half`` may be set
only together with ``eof``. Beats
of one connection arrive in order on one channel; beats of different
connections may interleave on a channel in any order.

Credit
~~~~~~

A connection's transmit buffer has 16 packet slots of 16 dwords. A frame takes
one slot for each started group of 16 dwords: a frame of ``N`` dwords takes
``ceil(N/16)`` slots. The transport holds credits for each enabled connection,
16 after reset, and spends one credit before it sends the first beat of each
slot, that is at ``sof`` and at every eighth beat after it within the frame.
It may send beats only against credit. The block returns one credit on bit
``n`` of ``tp_eg{c}_credit`` for every slot of connection ``n`` that is freed,
where ``c`` is the connection's channel. Several bits may pulse in one cycle; a
bit pulses at most once a cycle.

A slot is freed when the far end acknowledges its packet, when it is discarded
by a flush (see `Link reset and flush`_), or when a beat is discarded because
the connection is disabled. The block never returns more credits to a
connection than the transport has spent.

While ``tp_eg{c}_ready`` is low because of a core reset, the transport drops
its credits and any open frame on that channel. When ready rises, it holds 16
credits for each connection that is enabled for the channel.

Disabled connections
~~~~~~~~~~~~~~~~~~~~

A frame that starts (``sof``) while its connection is disabled is taken and
discarded whole, and a credit is returned for each slot that it would have
taken (at ``sof`` and at every eighth beat, including a frame that ends early),
on the channel applied to the connection.
A frame that started while its connection was enabled is delivered whole, even
if the connection is disabled before its ``eof``.

A beat that has no ``sof`` while its connection has no open frame is dropped
without a credit.

A connection is idle when no frame is open in either direction at the block's
ports, no beat of it waits in the top, and all credits have come home (16 held
by the transport). Its channel and width are applied in the core only while it
is disabled and idle; a change made at another time waits until then. While a
requested channel or width differs from the applied one, the connection is
handled as disabled, so that it drains; a connection that a requested wider
group takes over is disabled at once for the same reason. ``CONN_STATUS``
shows the applied values, with the enable clear for a connection that a group
has taken over or whose channel or width change waits.

A change is applied in a cycle in which no egress port takes a beat. Once a
connection with a change waiting is found disabled and idle, ``tp_eg{c}_ready``
goes low on all four channels for three cycles, starting two cycles later, and
the change is applied in the first of them if the connection is still idle;
otherwise the pause passes without it. Every frame therefore starts either
before the change, and its credits come back on the channel applied until then,
or after the pause, and it is then handled by the new values, with its credits
on the new channel. A transport that keeps offering frames of the connection
can hold the change off, so it should send none from its request of the change
until ``CONN_STATUS`` shows the new values.

Arbitration
~~~~~~~~~~~

Each lane takes at most one egress beat a cycle. Where two or more channels
offer beats for the same lane in one cycle, a round-robin arbiter for the lane
takes one, and the others stay in their input buffers. The order of beats of
different channels into one lane is therefore free, but every beat is
delivered. Beats of one connection keep their order.

Ingress channels
----------------

A beat is transferred in a cycle in which ``tp_in{c}_valid`` and
``tp_in{c}_ready`` are both high. While valid is high and ready low, the beat
is held unchanged. Frames of different connections on one channel interleave
beat by beat, in round-robin order among the connections that have a beat
waiting, so that a slow frame does not block the channel. Beats of one
connection number are in order and frames of one connection number never
interleave.

A frame is forwarded as its packets arrive (cut-through), whether or not its
connection is enabled, on the channel applied to the connection (for a wide
port, the leader's). Its channel and tag are fixed when its first beat leaves
the lane. Its last beat has
``eof``, with ``err`` high if the frame CRC is wrong or the frame was cut short
by a flush. A frame cut short ends with an extra beat that has ``eof``, ``err``
and ``half`` set and data zero.

Wide ports
~~~~~~~~~~

``CONN_CFG.width`` groups ``W`` = 1, 2, 4 or 8 adjacent lanes, starting at a
lane that is a multiple of ``W``. The connection of slot ``s`` of the group's
first lane is the group's leader, and the same slot of the other member lanes
is taken over by it: those member connections are treated as disabled whatever
their own entries say, and the leader's channel and enable apply to the group.
With ``W`` = 1 a connection stands alone. A width that reaches past the last
lane is treated as 1.

- Egress: at each ``sof`` of the leader, the frame is steered to the member
  lane that has the most free slots, the lowest lane on a tie, and all of the
  frame goes to that lane. If the chosen lane has no free slot when the frame
  needs one, the channel stalls (``tp_eg{c}_ready`` low) until one is freed.
  Steering does not skip a member lane held in ``LINK_RESET``, whose flush
  discards every frame steered to it, so a wide port must be disabled before
  one of its lanes is held in link reset.
- Credit: the leader's credits are pooled, 16 for each member lane, and every
  freed slot of any member returns a credit on the leader's bit.
- Ingress: frames that arrive on any member lane are delivered with the
  leader's connection number. Each frame is delivered whole before another
  frame of the same group starts; frames of other connections still
  interleave with it beat by beat.
- Order: frames of a wide port keep their order only within a member lane. The
  transport must not rely on order across member lanes.

SerDes ports
------------

Transmit
~~~~~~~~

After reset the first transmitted word starts with bit 0 of a block A, and
the lane sends idle blocks until it has something to send. ``sd_tx_strobe[l]``
asks lane ``l`` for a word. The lane loads the next word
into its output register at the end of a cycle with the strobe high, and the
SerDes takes ``sd_tx_data`` at the end of the following cycle. Strobes may come
in consecutive cycles; back-to-back strobes give back-to-back words, each word
once. Strobes come on average at most once in two cycles; at the 24G line rate
the pattern is 75 strobes in 188 cycles. Bit 0 of a word is sent first.

Receive
~~~~~~~

``sd_rx_data`` is new in a cycle with ``sd_rx_strobe`` high, and is read in that
cycle. The receive path never stalls and never drops a word, at the same
average rate as the transmit side. It takes bursts of up to 80 back-to-back
strobes, provided that each burst is followed by at least as many cycles
without a strobe.

Line format
-----------

The line carries 150-bit blocks. Each block has a 2-bit sync header, 128
scrambled payload bits and 20 parity bits. Two consecutive blocks (A and B) form
one Reed-Solomon codeword.

Block
~~~~~

Bits are listed in the order in which they are sent.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Bits
     - Field
     - Meaning
   * - 0 to 1
     - sync header
     - ``h0 h1`` = ``1 0``: control block, which starts a packet or is idle;
       ``0 1``: data block, which continues a packet; ``0 0`` and ``1 1`` are
       invalid
   * - 2 to 129
     - payload
     - Four dwords, dword 0 first, each dword bit 0 first, scrambled
   * - 130 to 149
     - parity
     - Block A: codeword parity bits 0 to 19; block B: bits 20 to 39

An idle block is a control block whose payload, before scrambling, is all zero.
A control block whose first dword is a packet header (its type is not zero)
starts a packet.

Scrambler
~~~~~~~~~

The payload is scrambled by the self-synchronous scrambler with polynomial
``x^58 + x^39 + 1``: each scrambled bit is ``s(n) = d(n) xor s(n-39) xor
s(n-58)``, over the payload bits only, in the order sent. The sync header and
parity bits are not scrambled. The scrambler state is all ones after reset.

Reed-Solomon code
~~~~~~~~~~~~~~~~~

The code is RS(30,26) over GF(2^10) with field polynomial ``x^10 + x^3 + 1``,
``alpha`` = ``x``, and generator ``g(x) = (x + alpha^0)(x + alpha^1)(x +
alpha^2)(x + alpha^3)``. It is systematic and corrects up to two symbol errors.

The 260 message bits are block A's header and payload (its bits 0 to 129) then
block B's (bits 0 to 129), after scrambling. Symbol ``k`` (``k`` = 0 to 25) is
message bits ``10k`` to ``10k+9``, with the first of them as the symbol's bit 0.
Message symbol ``k`` is the coefficient of ``x^(29-k)``. The parity is
``m(x) x^4 mod g(x)``; its coefficient of ``x^(3-j)`` is parity symbol ``j``,
which is parity bits ``10j`` to ``10j+9``, bit 0 first.

Block lock and pair phase
~~~~~~~~~~~~~~~~~~~~~~~~~

The receiver finds the block boundary by bit slip. While unlocked, each
invalid sync header moves the boundary by one bit. Lock is gained after 64
valid headers in a row, and lost when 16 of the last 64 headers were invalid.

After lock the receiver does not know which block is A. It pairs blocks in one
phase and checks each codeword's syndromes. A codeword with nonzero syndromes
moves the pairing by one block; two codewords in a row with zero syndromes fix
the phase. After 32 uncorrectable codewords in a row the phase is searched
again in the same way, from the block after the next codeword decoded, while
lock holds. Blocks received while the phase is not fixed are discarded, as bad
blocks.

A codeword with one or two symbol errors is corrected and counted. A codeword
that cannot be corrected marks both of its blocks bad. Bad blocks reach the
packet layer marked as such. The two codewords that fix the phase are passed on
as bad, and no block is passed on while lock is lost.

Packets
-------

A packet starts at the first dword of a control block. A dword of type zero is
fill.

Packet header
~~~~~~~~~~~~~

Bits [31:30] of a header give its type: ``01`` DATA, ``10`` STATUS, ``11`` INIT;
``00`` is fill. A header of any other form is not produced; a receiver that
finds a reserved bit set discards the packet.

DATA header:

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 31:30
     - type
     - ``01``
   * - 29
     - conn
     - Slot of the connection, 0 or 1
   * - 28:24
     - seq
     - Sequence number of this packet, modulo 32
   * - 23:19
     - ack
     - For the reverse direction of this slot: the next sequence number that
       the sender expects to receive
   * - 18:14
     - credit
     - For the reverse direction of this slot: slots that the sender's receive
       buffer has freed since the link was initialized, modulo 32
   * - 13
     - sof
     - The packet holds the first dword of a frame
   * - 12
     - eof
     - The packet holds the last dword of a frame
   * - 11:8
     - count
     - Valid payload dwords minus 1 (0 to 15); 15 unless ``eof``
   * - 7:0
     - reserved
     - Zero

STATUS and INIT header:

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 31:30
     - type
     - ``10`` STATUS, ``11`` INIT
   * - 29:25
     - ack0
     - Slot 0: next sequence number expected
   * - 24:20
     - credit0
     - Slot 0: receive slots freed, modulo 32
   * - 19:15
     - ack1
     - Slot 1
   * - 14:10
     - credit1
     - Slot 1
   * - 9
     - nak0
     - STATUS: slot 0 asks for a resend from ``ack0``
   * - 8
     - nak1
     - STATUS: slot 1 asks for a resend from ``ack1``
   * - 7
     - init_seen
     - INIT: the sender has received an INIT since it entered INIT
   * - 6
     - ready
     - INIT: the sender's link is ready
   * - 5
     - fresh
     - INIT: the sender's link state starts from zero (after a reset or a
       flush)
   * - 4:0
     - reserved
     - Zero

In an INIT the ack and credit fields carry the sender's current totals, and
``nak0`` and ``nak1`` are zero.

Packet layout
~~~~~~~~~~~~~

A DATA packet is five blocks, 20 dwords: the header, 16 payload dwords, a
CRC dword, and two dwords that hold a STATUS packet or two fill dwords. Payload
dwords past ``count`` are zero. The first block is a control block and the
other four are data blocks.

A STATUS or INIT packet is two dwords, the header and its CRC. Sent alone, it
fills a control block with two fill dwords after it. A receiver takes a STATUS
or INIT from the spare dwords of a DATA packet as if it had come alone, and
ignores any other header there.

The packet CRC is CRC-32 with polynomial ``0x04C11DB7``, initial value
``0xFFFFFFFF`` and final inversion, over the dwords before it (header and 16
payload dwords, or the header alone), each dword taken from bit 31 down to bit
0. The frame CRC is the same function, taken over every dword of a frame but
the last, which holds it. The transport supplies it, and the block checks it
and passes it on.

Link protocol
-------------

Sequence and acknowledgement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each slot of a lane is an independent connection in each direction. The sender
numbers its packets from 0 (modulo 32) and keeps each one in its transmit
buffer until it is acknowledged. At most 16 packets are outstanding. The
receiver accepts only the packet that carries the expected sequence number and
a good CRC, and only while the link is ready and a receive slot is free:

- ``seq`` equal to expected: accepted; expected advances.
- ``seq`` 1 to 15 ahead of expected: discarded; a NAK is sent for expected,
  once for each value of expected.
- ``seq`` 1 to 16 behind expected: a duplicate; discarded, and a STATUS is
  sent.
- Bad CRC, bad block, or ``seq`` equal to expected with no free receive slot:
  discarded, nothing else; the sequence gap that follows draws the NAK.

The ack and credit fields of every DATA, STATUS and INIT header are running
totals. An ack value ``a`` acknowledges every packet before ``a``; one that is
not between the oldest unacknowledged packet and the next new packet is
ignored. A NAK with ``ack`` value ``a`` acknowledges up to ``a`` and rewinds
the sender to resend from ``a`` (go-back-N). A NAK that names the next new
packet resends nothing, and counts as a replay started.
A NAK and a new packet can meet
at the scheduler in one cycle: the NAK wins, and the new packet is sent after
the resent ones. The scheduler makes no pick in the cycle after a grant, and
does not pick a slot in the cycle after an ack, a NAK or a timer expiry moved
its send pointer.

Credit
~~~~~~

A receive buffer has 16 slots for each connection. A sender may send a new
(never sent) packet only while ``16 + credit - new`` modulo 32 is at least 1,
where ``credit`` is the latest received total and ``new`` is the number of new
packets sent since the link was initialized, modulo 32. Resent packets need no
credit. A receive slot is freed when its last beat leaves the lane. Up to five
beats of the same lane and slot can then still wait in the top.

Timers
~~~~~~

- Replay: for each connection, while packets are outstanding, a counter runs
  and restarts whenever the oldest unacknowledged packet changes. When it
  reaches ``REPLAY_TIMEOUT`` cycles the sender resends from the oldest
  unacknowledged packet. A timer expiry and an ACK can meet in one cycle: the
  ACK is applied first and the expiry is dropped, since the timer restarts.
- STATUS: while the link is ready, a STATUS with both slots' totals is sent at
  least every 256 cycles, whether anything is outstanding or not, and also
  whenever a total or a NAK has changed since the last STATUS. A STATUS goes in
  the spare dwords of a DATA packet when one is being sent, else alone.
- INIT: while not ready, an INIT is sent every 64 cycles.

Link states
~~~~~~~~~~~

A lane's link is ``INIT`` or ``READY``. Its link state is at zero after a
reset or a flush, and leaves zero when the lane sends or accepts its first
DATA packet.

- ``INIT`` is entered after reset, on loss of block lock, on a flush, and
  when ``LINK_RESET`` is cleared. In ``INIT`` the lane sends INIT packets and
  no DATA, and discards received DATA and STATUS packets. Its INITs have
  ``fresh`` set while its state is at zero.
- While ``LINK_RESET`` is set the lane is held in flush. It sends idle blocks
  and no packet, and receives nothing, since its block lock is dropped.
- In ``INIT``, ``init_seen`` is set by a received INIT whose ``fresh`` flag
  equals the lane's own zero state, and cleared by one whose flag does not.
  The lane enters ``READY`` on such a matching INIT that has ``init_seen``
  set, and then resends from its oldest unacknowledged packet.
- A ``READY`` lane sends its INITs with ``init_seen`` set. It sends DATA only
  after it has heard that the far end is ready: an INIT with ``ready`` set, a
  STATUS or a DATA. Every INIT that it receives sets or clears this by its
  ``ready`` flag.
- A lane in any state that receives an INIT with ``ready`` clear answers with
  an INIT at the next packet boundary. An INIT with ``ready`` set is not
  answered, so two ready lanes do not exchange INITs without end.
- A received INIT is handled in this order: flush, totals, handshake. A lane
  that is not at zero flushes on an INIT with ``fresh`` set if it is in
  ``INIT``, or if it is ``READY`` and the INIT has ``init_seen`` clear. A
  ``READY`` lane takes the ack and credit totals of an INIT only when neither
  the INIT nor the lane is at zero. A lane in ``INIT`` takes no ack or credit
  totals from a received INIT.

A relock therefore keeps sequence numbers and credit totals: the unacknowledged
packets are resent and the receiver discards those that it already has. Only a
reset or a flush restarts them at zero. These rules rest on one timing
assumption, which the design meets: block lock (64 blocks, about 600 core
cycles) takes longer than a round trip on the line.

Link reset and flush
~~~~~~~~~~~~~~~~~~~~

A flush returns a lane's link state to zero: for each slot, every packet in the
transmit buffer is discarded and its credit returned to the transport; a frame
that the transport has open is discarded up to its ``eof``, with a credit for
each slot that it would have taken; the receive buffer is emptied and a frame
open at the ingress port is ended with an ``err`` beat; sequence numbers,
acknowledgements and credit totals restart at zero.

A lane flushes when ``LINK_RESET[l]`` is set, which holds it in flush until it
is cleared and also drops its block lock, so that nothing sent before the link
reset is received after it, and when an INIT makes it flush as above. A core reset clears everything without returning credits, since
the transport drops its credits in reset.

A DATA packet on the line when the lane flushes is cut short, and idle blocks
or an INIT follow it.

Clocks, resets and reset behaviour
----------------------------------

``core_rst_n`` and ``fab_rst_n`` each pass through a synchronizer in their own
domain (assert at once, release after two clock edges) and then a registered
tree, one register stage for each lane.

Core reset alone
~~~~~~~~~~~~~~~~

The lanes and the port map are cleared and link traffic is dropped.
``tp_eg{c}_ready`` is low from the reset until the core has taken the whole
configuration table from the registers after the reset ends; ingress
``valid`` is low. The AHB registers keep their values. While the core is in
reset, AHB reads of core-side registers (``LINK_STATUS``, ``CONN_STATUS``,
counters) return zero at once.

Fabric reset alone
~~~~~~~~~~~~~~~~~~

The registers return to their defaults: every connection disabled. The core
takes the defaults through the configuration crossing, and traffic stops in
the disabled-connection order above. An address phase that the slave samples
while its registers are still in reset, including the first cycle after
``fab_rst_n`` rises, is held: ``ahb_hreadyout`` is low in its data phase until
the registers leave reset, and the access is then completed. The hold lasts at
most three cycles, which covers the release of the reset; an access made
earlier in a longer reset ends with OKAY and no effect after four wait states.
Outside such a data phase ``ahb_hreadyout`` is high, in reset too. An AHB-Lite
transfer under way when ``fab_rst_n`` falls may end in any way.

Either reset pin must stay low for at least four ``fab_clk`` cycles (10 ns).
After a core reset the lanes start their links only once the core has taken
the table, since ``LINK_RESET`` reaches them through it. A lane that leaves
``READY`` because of a core reset does not set ``IRQ_STATUS``.

AHB-Lite registers
------------------

Registers are 32 bits wide at word addresses, and ``haddr[1:0]`` is ignored.
Only word accesses
(``hsize`` = 2) are supported; another size gets an ERROR response (two
cycles) and no effect. Unmapped addresses read zero and ignore writes, with an
OKAY response. Bits outside the listed fields read zero and ignore writes.
Writes to read-only registers are ignored. Reads of core-side
registers take a handshake with the core and insert wait states.

.. list-table::
   :header-rows: 1
   :widths: 14 18 10 58

   * - Address
     - Name
     - Access
     - Fields
   * - ``0x000``
     - ``ID``
     - RO
     - [31:16] ``0x5A53``; [15:8] ``LANES``; [7:0] version 1
   * - ``0x004``
     - ``LINK_RESET``
     - RW
     - [L-1:0] hold lane ``l`` in link reset and flush; default 0
   * - ``0x008``
     - ``REPLAY_TIMEOUT``
     - RW
     - [11:0] replay timer in core cycles; default ``0x3FF``
   * - ``0x00C``
     - ``IRQ_STATUS``
     - W1C
     - [L-1:0] lane ``l`` left ``READY``; write 1 to clear
   * - ``0x010``
     - ``IRQ_ENABLE``
     - RW
     - [L-1:0] enables; ``ahb_irq`` = OR of status AND enable; default 0
   * - ``0x014``
     - ``LINK_STATUS``
     - RO, core
     - [L-1:0] block lock; [L+15:16] link ready
   * - ``0x040 + 4n``
     - ``CONN_CFG[n]``
     - RW
     - [0] enable; [5:4] channel; [9:8] width (0: 1 lane, 1: 2, 2: 4, 3: 8);
       default 0
   * - ``0x080 + 4n``
     - ``CONN_STATUS[n]``
     - RO, core
     - [0] enable as applied; [1] idle; [5:4] channel as applied; [9:8] width
       as applied
   * - ``0x100 + 32l + 4k``
     - lane counters
     - RO, core
     - ``k`` = 0: codewords corrected; 1: codewords uncorrectable; 2: packet CRC
       errors, of packets whose blocks were all good; 3: NAKs sent, one for
       each slot that a STATUS asks to resend; 4: replays started (NAK or
       timer); 5: frames with a bad frame CRC. 32 bits, wrapping, cleared by a
       core reset

A packet with a bad block is discarded without a count. An uncorrectable
codeword can also spoil the first 58 payload bits after it through the
descrambler, so the packet that starts next may be lost too, and it is then
counted only if its header still reads as a packet header.

A lane event and a write of 1 to the same ``IRQ_STATUS`` bit in one cycle leave
the bit set. A register write and a counter update can meet: counters are read-only, so a
write has no effect on them, and a read returns the count as sampled by the
core at the read's handshake. A write to ``CONN_CFG`` is applied by the core
at the next configuration transfer, within about 30 core cycles; the order of
two writes' effects is that of the writes.

Lane partition ports (``sas_lane``)
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - Port
     - Dir
     - Meaning
   * - ``core_clk``, ``rst_n``
     - in
     - Clock, and synchronous reset from the top's tree
   * - ``scan_en``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, out
     - Scan; chains are stitched in layout, and each ends on a flop that
       ``rst_n`` puts in a fixed state
   * - ``sd_tx_data[39:0]``, ``sd_tx_strobe``, ``sd_rx_data[39:0]``,
       ``sd_rx_strobe``
     - out, in
     - As at the top, one lane wide; every one is a register at the lane's
       edge
   * - ``eg_data[63:0]``, ``eg_slot``, ``eg_sof``, ``eg_eof``, ``eg_half``,
       ``eg_valid``
     - in
     - Egress beat from the top's arbiter, at most one a cycle; the lane
       always takes it
   * - ``eg_credit[1:0]``
     - out
     - Pulse for each slot freed, by slot
   * - ``in_data[63:0]``, ``in_slot``, ``in_sof``, ``in_eof``, ``in_err``,
       ``in_half``, ``in_valid``
     - out
     - Ingress beat to the top, registered
   * - ``in_ready[1:0]``
     - in
     - The top can take beats of this slot; see below
   * - ``cfg_link_reset``
     - in
     - ``LINK_RESET`` bit of this lane
   * - ``cfg_replay_timeout[11:0]``
     - in
     - ``REPLAY_TIMEOUT``
   * - ``st_lock``, ``st_ready``
     - out
     - Block lock and link ready, levels
   * - ``st_cw_corrected``, ``st_cw_bad``, ``st_pkt_crc``, ``st_nak``,
       ``st_replay``, ``st_frame_err``
     - out
     - One-cycle event pulses for the counters (the order of the counter
       table)

``in_ready[s]`` is a register at the top. The lane samples it, and sends a beat
of slot ``s`` in cycle ``t+1`` only if it saw ``in_ready[s]`` high at the end of
cycle ``t``. The top must take every beat that it receives, so it lowers
``in_ready[s]`` while fewer than three entries of its slot buffer are free.

A disabled connection is handled entirely by the top; the lane does not see
the enable.
