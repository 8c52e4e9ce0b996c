Swallowtail-TOE interface
=========================

The block takes TCP segments toward four protected resolvers on a 256-bit
AXI4-Stream, answers handshakes with SYN cookies and sends every valid DNS
query that arrives over an open connection as a UDP payload on a second
256-bit AXI4-Stream. TCP response descriptors go to the transmit rewriter and
admission messages go to the allow-list block. An AHB-Lite port on the fabric
clock holds the secrets, limits and counters. This note gives everything that
is seen at the ports and registers.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 943 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock, 2.5 ns, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - async
     - fabric reset, active low
   * - ``s_axis_tvalid``, ``s_axis_tready``
     - in, out
     - 1, 1
     - clk
     - ingress handshake
   * - ``s_axis_tdata``
     - in
     - 256
     - clk
     - frame bytes, byte ``i`` of the beat in bits ``8i+7:8i``
   * - ``s_axis_tkeep``
     - in
     - 32
     - clk
     - valid bytes, contiguous from lane 0. Every beat but the last carries
       32 bytes.
   * - ``s_axis_tlast``
     - in
     - 1
     - clk
     - last beat of the frame
   * - ``s_axis_tuser``
     - in
     - 200
     - clk
     - parsed header fields, read on the first beat only
   * - ``m_axis_tvalid``, ``m_axis_tready``
     - out, in
     - 1, 1
     - clk
     - query egress handshake
   * - ``m_axis_tdata``, ``m_axis_tkeep``, ``m_axis_tlast``
     - out
     - 256, 32, 1
     - clk
     - DNS message bytes from lane 0
   * - ``m_axis_tuser``
     - out
     - 128
     - clk
     - query descriptor, the same on every beat of a query
   * - ``rsp_valid``, ``rsp_ready``, ``rsp_data``
     - out, in, out
     - 1, 1, 128
     - clk
     - TCP response descriptors
   * - ``adm_valid``, ``adm_ready``, ``adm_data``
     - out, in, out
     - 1, 1, 64
     - clk
     - admission messages
   * - ``ahb_*``
     - 
     - 
     - hclk
     - AHB-Lite slave, 32-bit data, 12-bit address
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 17, 17
     - clk, hclk
     - scan shift; ``scan_en`` must be 0 in functional mode

Ingress
-------

Each frame carries Ethernet, IPv4 and TCP headers and is at least two beats.
The source may offer a new frame every second cycle at most. ``tuser`` is read
on the first beat:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - source (client) address
   * - 63:32
     - destination address
   * - 79:64
     - source port
   * - 95:80
     - destination port
   * - 127:96
     - sequence number
   * - 159:128
     - acknowledgment number
   * - 167:160
     - TCP flags (FIN 0, SYN 1, RST 2, PSH 3, ACK 4); PSH and bits 7:5 are
       ignored
   * - 175:168
     - TCP header offset in bytes from the frame start
   * - 183:176
     - payload offset in bytes from the frame start
   * - 199:184
     - TCP segment length in bytes, header included

The payload length is the segment length minus (payload offset minus TCP
header offset). The block does not read the TCP header, so a payload offset
inside it is taken as given, and the header bytes from that offset on are
payload, the first of them at the segment's sequence number. A frame whose
payload offset lies below the TCP header offset or beyond the segment's end
fails the checksum step below whatever its checksum, so it is dropped without
a descriptor and counted (``CHECKSUM_FAIL``). A frame is taken in this order:

#. A frame whose destination address and port match no enabled resolver is
   dropped and counted (``NOT_RESOLVER``).
#. The TCP checksum is computed over the pseudo-header (source and destination
   address, protocol 6, segment length) and the segment length's bytes from the
   TCP header offset. A frame that ends before them fails. A failing frame is
   dropped and counted (``CHECKSUM_FAIL``), and any change that it made is
   undone.
#. A SYN without ACK gets a SYN-ACK descriptor with a cookie.
#. A segment with ACK set and SYN clear is applied to its connection.
#. Anything else is dropped and counted (``UNKNOWN``).

``s_axis_tready`` is low while the core is in reset, during the clear of the
connection table after it, and while a queue behind the ingress is full. It
can fall in the middle of a frame.

Connections
-----------

A connection is found by a keyed Toeplitz hash of the client address, the
resolver address, the client port and the resolver port (96 input bits in that
order, most significant bit first, against the 128-bit flow key). The hash's
bits 10:0 are the connection index and bits 26:11 the flow tag. Two flows with
one index and different tags share the slot: the second is dropped and
counted (``COLLISION``) while the first holds it. Two flows whose hashes agree
in bits 26:0 are one flow to the block: the second's segments are applied to
the first's connection.

The cookie is SipHash-2-4 over 16 message bytes, the client address, the
resolver address, the client port, the resolver port and the client's initial
sequence number, each most significant byte first. The 128-bit secret gives
the key bytes least significant byte first (key byte ``i`` is secret bits
``8i+7:8i``). The cookie's bit 31 is the key select bit that was used and bits
30:0 are bits 30:0 of the hash. The ACK that completes the handshake carries
the sequence number ``ISN + 1`` and acknowledgment number ``cookie + 1``. It is
checked with the secret that the cookie's bit 31 selects, so cookies issued
before a change of key select stay valid until that secret is rewritten.

An ACK that finds a free slot opens the connection at once, so data that it
carries and data that follows are accepted before the cookie is checked. A
failing cookie frees the slot again, drops every segment accepted on it, and
is counted (``COOKIE_FAIL``). A passing one is counted (``OPENED``).

Each connection has a 256-byte receive window that starts at its first
unconsumed byte:

- Bytes in order are accepted up to the window's right edge. Bytes beyond it
  are dropped, and the segment is acknowledged.
- A segment that starts above ``rcv_nxt`` inside the window is held as a hole.
  Up to ``HOLES_PER_CONN`` (4) ranges are held per connection, from a pool of
  512. A segment that finds no hole slot or no pool descriptor is dropped and
  acknowledged (``OUTSIDE``). Held ranges are merged once the bytes before
  them arrive. Ranges reached at once are merged in an order that the block
  chooses.
- A segment that brings nothing new is acknowledged again.
- At most 128 connections hold buffered bytes at once. A data segment of
  another connection is dropped without an acknowledgment and counted
  (``NO_EXTENT``), and the client resends it. A handshake ACK that carries
  data and finds no free extent does not open the connection either. An
  extent is free for another connection once the update that consumes its
  last byte or frees its connection is applied, or, after an RST at
  ``rcv_nxt`` or a FIN that freed its connection when its header was
  applied, once the extractor has ended the connection's walks and taken
  up the close. A data segment that comes
  before then is dropped as ``NO_EXTENT``. The ports show neither point, so
  a data segment that arrives while the extent of a closed connection is
  the only one about to come free may be accepted or dropped as
  ``NO_EXTENT``; the order is free.
- A checksum failure of a segment other than an RST rolls the connection
  back to the state before the failed segment and drops every later segment of that connection that is still
  waiting for its verdict, and every held range. None of them was
  acknowledged, so the client resends them. A later segment whose update is
  applied after the rollback is applied to the rolled-back connection and
  counted as such. A failure that is decided after its connection was freed
  changes nothing, even when the same flow has opened the slot again.
- An RST at exactly ``rcv_nxt`` frees the connection without a reply when
  its header is applied, so the flow's next segment finds the slot free.
  The close needs no update of the connection beyond the RST's own, so
  RSTs at ``rcv_nxt``, back to back or among other segments, count toward
  the full rate (Queries) like any segment that is not walked. An RST
  that fails its checksum is discarded and counted
  (``CHECKSUM_FAIL``), and the connection stays as it was. Other RSTs are
  ignored.
- A FIN at ``rcv_nxt`` (after its data) is answered with FIN-ACK once the
  complete queries before it have reached the egress register, and the
  connection is freed. The FIN frees the connection when its header is
  applied, as an RST does, so the flow's next segment finds the slot free,
  and its data is still walked and its queries sent. Such FINs count toward
  the full rate (Queries) like any segment with the same walk. The
  connection is freed later, when the update that closes it is applied,
  for a FIN that opens a free slot and for a FIN with data while the
  connection holds a range. For a FIN with data in a frame of more than two
  beats or with a pause between its beats, and for any FIN near a checksum
  failure of another segment, the connection is freed at the header or by
  the later update, and the order is free. A FIN whose data runs past the
  window is not taken, and the client resends it. A FIN that fails its
  checksum is rolled back like other segments, and the connection stays
  open.
- A connection with no segment for ``AGE_LIMIT`` epochs is freed silently and
  counted (``AGED``). Epochs count only cycles in which no output is held off.
  The epoch count starts from 0 in the first cycle after the core reset, and
  every segment records the epoch in which its update is applied. A
  connection can be freed up to one sweep pass after it reaches the limit.
  Under one flow at the full header rate a pass takes 9,728 cycles (38 a
  row) when it frees nothing, and about 20,736 cycles (81 a row) when it
  frees every connection of the table. A connection stays old for at least
  31 minus ``AGE_LIMIT`` epochs before its age wraps, which is 19 epochs
  (19,456 cycles at the shortest epoch) at ``AGE_LIMIT`` 12. Where a pass
  takes longer, a connection can be missed once its age has wrapped, and it
  is then freed only after its age has reached the limit again, 32 epochs
  after it first did.

Queries
-------

The stream holds DNS messages, each behind a 2-byte big-endian length. A
segment can hold several queries, and a query can span several segments. A
query is valid when its length lies from 17 to ``MAX_QUERY_LENGTH`` and its
header has QR 0, opcode 0, QDCOUNT 1, ANCOUNT 0, NSCOUNT 0 and ARCOUNT at most
1. Each valid query is sent on ``m_axis`` without its length prefix and
counted (``QUERIES``). The first valid query of a connection also sends an
admission message (``ADMITTED``). After ``QUERIES_PER_CONNECTION`` queries the
connection is answered with FIN-ACK and freed (``CLOSED``), and bytes after
the last query are discarded. A connection that has already sent as many
queries as a newly lowered limit, or more, sends no further query, and its
next segment that is walked (below) closes it the same way.

An invalid query is counted (``INVALID_QUERY``), answered with RST and the
connection freed (``RESETS``). No query after it is sent, even one that the
same segment carries. In this revision a length prefix whose first byte ends
the received data is answered with RST and the connection freed
(``RESETS``), without an ``INVALID_QUERY`` count. This happens when, after
all complete queries of a segment are sent, exactly one byte remains.

From the last beat of a segment that completes a query to the first beat of
the first query that it completes on ``m_axis`` takes at most 28 cycles when
no output is held off, no other walk is in work and the writer holds none of
the buffer banks that the query's first read needs. A writer that holds them
can add up to three cycles. A query whose bytes become whole only when a
held range (an earlier out-of-order segment) is merged is an exception in
this revision: its first beat takes at most 42 cycles when that range is
the only one held, and at most 46, 63, 79 or 93 cycles when one, two, three
or four held ranges must be merged in turn. Later queries of the same segment
follow in stream order as the walk reaches them. No bound is given for
them. For example, up to three one-beat queries that lie, with their
prefixes, in the 64 bytes that the first one's visit reads (below) leave on
consecutive cycles, and the next query six or seven cycles later. The beats
of a longer query can leave with gaps of a few cycles between them
(``m_axis_tvalid`` low), never with another query's beat between them.

Queries of one connection leave in stream order. Whole queries of different
connections can leave in any order, since the extractor walks up to five
segments at once.

The block takes one beat a cycle and one segment every two cycles for
traffic that meets all of the conditions below. Other traffic is served at
the rate at which the extractor can walk it, and the block holds
``s_axis_tready`` low as needed.

A segment is walked when it completes a query, or when it brings a length
prefix that no earlier walk of its connection has read. A write of
``MAX_QUERY_LENGTH`` makes the block forget the lengths that it has read, so
the next segment of a connection that holds two or more unconsumed bytes is
then walked whatever it carries (a range held above ``rcv_nxt``, a duplicate
or a pure ACK), and the walk reads the prefix again. A walk reads the
received bytes in visits. A visit reads 64 bytes of the stream from a
multiple of 32: the 32-byte block that holds the first byte of a query beat
and the block after it, where beat ``j`` of a query whose first byte (after
the prefix) is stream byte ``q`` starts at ``q + 32j``. Stream byte ``q`` is
the byte's TCP sequence number. A later query is
replayed, with no visit of its own, from the visit that sends the last beat
of the query before it, when that visit's 64 bytes hold its prefix and
every byte of it and the visit's replays (below) cover each of its beats.
A replayed query takes one replay for each beat. When the 64 bytes hold a
later query's prefix but not every byte of it, a replay reads the prefix
and the query's visits are issued with its length known. The walk also
reads the prefix after its last query when both of its bytes are received,
in a replay when they lie in the visit's 64 bytes and otherwise in a visit.
Each walk is counted as follows:

.. list-table:: Cost of a walk
   :header-rows: 1

   * - Part of the walk
     - Request cycles
     - Walk time in cycles
   * - first visit
     - 1.4
     - 9
   * - each replay, at most two a visit and only for the visit that sends
       the last beat of the query before it: one when a further prefix is
       received within the visit's 64 bytes after that query, and a second
       when at least 38 received bytes follow the query there, a query
       whose length the walk has not yet read counting as 17 bytes
     - 1
     - 1
   * - the first visit of a later query that is not replayed
     - 1.4
     - 6
   * - the second visit of a query longer than 32 bytes whose length is not
       known when its first visit is issued, that is, whose prefix that
       visit reads (a first query or a later one)
     - 6.4
     - 6
   * - each other visit for a further beat of a query
     - 1.4
     - 1

The length of a query is known when its first visit is issued if an
earlier walk of the connection read its prefix, or if a replay of the walk
read it. The conditions are:

- over any 10 consecutive segments, the request cycles of their walks add
  up to at most 0.8 times their beats, and the walk times to at most 4.5
  times their beats;
- every segment of a connection, walked or not, arrives at least two
  cycles more than one walk time (that of the walk before it) after the
  previous walked segment of its connection, and any two segments of one
  connection arrive at least eight cycles apart;
- the header ops spread over the connection table's banks, as the keyed
  hash spreads them;
- no output is held off.

For example, four connections in turn that send three-beat segments, each
with two 17-byte queries, meet them when every first prefix starts in
stream lanes 0 to 26, 30 or 31 (its stream byte modulo 32): a walk costs
2.4 request cycles and 10 cycles of walk time, and each connection sends
every 12 cycles. From lanes 27 to 29 a replay reads only the second prefix
and the second query takes a visit of its own, 3.8 request cycles and a
walk time of 16, and the rate is not held. Neither is it for three-beat
segments that each carry one whole 40-byte query, at 7.8 request cycles a
segment, nor for a connection that sends
three 17-byte queries in the 64 bytes of one visit every 12 cycles, whose
two replays give a walk time of 11. Four-beat segments with a 17-byte
query from lane 0 and a 33-byte one behind it, and nothing after it, get
one replay, so the 33-byte query takes two visits of its own: 5.2 request
cycles in four beats. A keepalive sent eight cycles after a walked segment
of its connection does not meet the spacing either. One connection alone
is served at the walk rate. New connections that each send a two-beat
segment whose prefix no walk has read, one every two cycles, cost 1.4
request cycles and 9 cycles of walk time a segment and meet the
conditions, with no walk slot to spare when most visits wait for the
writer.

Query egress
------------

Beats carry the message bytes from lane 0 of the first beat on, ``tkeep``
contiguous from lane 0 and ``tlast`` on the last beat. A message of length
``L`` takes ``ceil(L / 32)`` beats.

.. list-table:: ``m_axis_tuser``
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - client address
   * - 63:32
     - resolver address
   * - 79:64
     - client port
   * - 95:80
     - resolver port
   * - 103:96
     - query length in bytes
   * - 105:104
     - resolver index
   * - 116:106
     - connection index
   * - 127:117
     - zero

Response descriptors
--------------------

.. list-table:: ``rsp_data``
   :header-rows: 1

   * - Bits
     - Field
   * - 1:0
     - kind: 0 SYN-ACK, 1 ACK, 2 FIN-ACK, 3 RST
   * - 3:2
     - resolver index
   * - 12:4
     - advertised window in bytes, 0 to 256
   * - 15:13
     - zero
   * - 31:16
     - client port
   * - 63:32
     - client address
   * - 95:64
     - acknowledgment number
   * - 127:96
     - our sequence number

The transmit rewriter holds the resolver addresses and ports by index.

.. list-table:: Descriptor contents
   :header-rows: 1

   * - Kind
     - Sent for
     - Sequence
     - Acknowledgment
     - Window
   * - SYN-ACK
     - a SYN with a good checksum
     - cookie
     - SYN's sequence + 1
     - 256
   * - ACK
     - a passing segment with payload or FIN, or a probe below ``rcv_nxt``,
       kept open, or a merge of held ranges whose walk sends a query
     - the segment's acknowledgment number, for a merge that of a segment
       applied from the one that reached the range until the merge
     - ``rcv_nxt`` after the segment or the merge
     - 256 minus the bytes still held after the queries it completed
   * - FIN-ACK
     - the last allowed query, or a FIN
     - the segment's acknowledgment number
     - ``rcv_nxt``, plus 1 for a FIN. When the last allowed query and a FIN
       at ``rcv_nxt`` come in one segment it is ``rcv_nxt + 1``.
     - 256 minus held
   * - RST
     - an invalid query or a split prefix
     - the segment's acknowledgment number
     - ``rcv_nxt``
     - 0

The descriptors of one connection leave in the order of its segments. A
closing descriptor can leave before the beats of the queries ahead of it have
left ``m_axis``. A keepalive or window probe (no payload and no FIN, with a
sequence number below ``rcv_nxt``) is acknowledged like a duplicate. A segment
dropped without an acknowledgment (no extent, checksum, collision, unknown)
gets no descriptor.

Admission messages
------------------

.. list-table:: ``adm_data``
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - client address
   * - 33:32
     - resolver index
   * - 35:34
     - reason, 1 for a first valid query
   * - 46:36
     - connection index
   * - 63:47
     - zero

Registers
---------

The port takes single 32-bit transfers (``HSIZE`` 2, aligned address).
``HBURST``, ``HPROT``, ``HMASTLOCK`` and bit 0 of ``HTRANS`` are ignored, so
SEQ is taken as NONSEQ. Every transfer to a
register crosses to the core clock and back, so its data phase has wait
states. Other sizes and unaligned addresses get an ERROR response. Unmapped
addresses read 0, ignore writes and answer OKAY.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ``ID``
     - RO
     - 0x544F4501
     - block identity
   * - 0x004
     - ``CONTROL``
     - RW
     - 0
     - bit 0 key select for new cookies
   * - 0x008
     - ``STATUS``
     - RO
     - 
     - bit 0 set once the table clear has ended
   * - 0x010 to 0x01C
     - ``COOKIE_SECRET0``
     - WO
     - 0
     - secret 0, word ``n`` at 0x010 + 4n holds bits ``32n+31:32n``
   * - 0x020 to 0x02C
     - ``COOKIE_SECRET1``
     - WO
     - 0
     - secret 1, same layout
   * - 0x030 to 0x03C
     - ``FLOW_KEY``
     - RW
     - 0
     - Toeplitz key, word 0 holds bits 31:0; key bit 127 is the first
   * - 0x040 + 8r
     - ``RESOLVER_ADDRESS``\ r
     - RW
     - 0
     - resolver ``r`` (0 to 3) address
   * - 0x044 + 8r
     - ``RESOLVER_PORT``\ r
     - RW
     - 0
     - bits 15:0 port, bit 31 enable. Two enabled resolvers with one
       address and port match at the lower index.
   * - 0x060
     - ``MAX_QUERY_LENGTH``
     - RW
     - 254
     - bits 7:0, held from 17 to 254
   * - 0x064
     - ``QUERIES_PER_CONNECTION``
     - RW
     - 4
     - bits 3:0, held from 1 to 15
   * - 0x068
     - ``AGE_LIMIT``
     - RW
     - 4
     - bits 3:0, epochs, held from 2 to 12
   * - 0x06C
     - ``EPOCH_CYCLES``
     - RW
     - 65535
     - bits 15:0, core cycles per epoch, held from 1024
   * - 0x080
     - ``COUNTER_CLEAR``
     - WO
     - 
     - writing 1 to bit ``i`` clears counter ``i``
   * - 0x100 + 4i
     - ``COUNTER``\ i
     - RO
     - 0
     - 32-bit event counts, wrapping

Only the listed field bits of a register are stored, and a field value
outside its held range is stored as the nearest limit (0x100 written to
``MAX_QUERY_LENGTH`` stores 17). Secrets read as 0. ``STATUS`` bit 0 reads 1
whenever a transfer can reach it, since register transfers get ERROR until the
clear has ended. Input bit ``j`` of the hash counts from the client address's most
significant bit (bit 0) to the resolver port's least significant bit (bit 95),
and output bit ``i`` of the hash is
the XOR over ``j`` of input bit ``j`` AND key bit ``96 + i - j``, which is
the usual Toeplitz window of 32 key bits starting at key bit ``127 - j``.

Counters 6 to 9 count only segments whose checksum passed, when their
verdict is released.

.. list-table:: Counters
   :header-rows: 1

   * - i
     - Name
     - Counts
   * - 0
     - ``SEGMENTS``
     - frames taken
   * - 1
     - ``NOT_RESOLVER``
     - frames for no enabled resolver
   * - 2
     - ``CHECKSUM_FAIL``
     - frames with a bad checksum
   * - 3
     - ``SYN``
     - SYN-ACK descriptors
   * - 4
     - ``COOKIE_FAIL``
     - handshake ACKs with a bad cookie
   * - 5
     - ``OPENED``
     - connections opened
   * - 6
     - ``UNKNOWN``
     - segments with no connection and no handshake, and frames with
       neither SYN nor ACK
   * - 7
     - ``COLLISION``
     - segments whose slot held another flow
   * - 8
     - ``NO_EXTENT``
     - data segments dropped for want of buffer
   * - 9
     - ``OUTSIDE``
     - segments beyond the window or without a hole slot, RSTs not at
       ``rcv_nxt``, and empty segments above ``rcv_nxt``
   * - 10
     - ``QUERIES``
     - queries sent
   * - 11
     - ``INVALID_QUERY``
     - queries that failed the header check
   * - 12
     - ``RESETS``
     - RST descriptors
   * - 13
     - ``CLOSED``
     - FIN-ACK descriptors
   * - 14
     - ``AGED``
     - connections freed by aging
   * - 15
     - ``ADMITTED``
     - admission messages

Resets
------

Both clocks must run during either reset, and each reset must stay asserted
for at least 16 ``hclk`` cycles (40 ns, 43 ``clk`` cycles). ``hclk`` may stop
while neither reset is asserted and no transfer is in flight. Each reset pin
is sampled by its own clock. The fabric reset takes effect three ``hclk``
edges after ``hresetn`` falls and ends three edges after it rises. The core
reset takes four ``clk`` edges each way, because every core unit registers its
own copy of the synchronized reset. Below, a reset's start and end are those
edges.

- ``rst_n`` resets the core: every connection, queue and register returns to
  its reset value. The port registers clear one edge after the units'
  copies, so within five ``clk`` edges of its assertion ``s_axis_tready``,
  ``m_axis_tvalid``, ``rsp_valid`` and ``adm_valid`` are low, and they stay
  low through the reset and the table clear after it.
  ``s_axis_tready`` rises with the 261st ``clk`` edge after ``rst_n`` rises,
  the 256-cycle clear included. The first beat offered in that cycle is
  taken.
- ``hresetn`` resets the AHB side and the bridge. ``ahb_hreadyout`` is high
  and ``ahb_hresp`` OKAY from the fourth ``hclk`` edge after ``hresetn`` falls
  until the reset ends. Before that edge an ERROR response in progress, or a
  random power-up state, can still show. The core and its registers keep
  their state. The first transfer whose address phase follows the reset's
  end is served normally. A transfer between the pin's release and the
  reset's end may be ignored (OKAY, reads 0, writes nothing).
- Either reset clears both halves of the bridge, so a transfer in flight is
  performed at most once and never replayed.
- From the moment that the AHB side sees the core reset, two or three
  ``hclk`` edges after its start, until the core is out of reset, the clear
  has ended and the bridge is idle, every transfer to a register gets an
  ERROR response and writes nothing. The AHB side sees the core's reset and
  clear state through two-stage synchronizers, and a transfer is judged at
  the ``hclk`` edge that ends its address phase. A transfer whose address
  phase ends at any of the first three ``hclk`` edges after
  ``s_axis_tready`` rises can therefore still get ERROR. A transfer already
  accepted and still waiting for the core gets ERROR once the AHB side sees
  a core reset.

Requests that meet
------------------

- Segments of one connection are applied in arrival order, and each sees the
  changes of the one before it.
- A segment's update and an internal update of the same connection (merge,
  rollback, consumption, aging) are applied one after the other in an order
  that the block chooses. The outcome is the same either way, with seven
  exceptions:

  - Aging a connection and a new segment of it can meet. Aging wins if it is
    applied first, and the segment then reopens the slot as a handshake.
  - A segment that carries bytes beyond the last advertised right edge can
    meet a consumption of its connection. Those bytes are accepted up to the
    edge that the consumption moves if it is applied first, and dropped
    beyond the old edge otherwise.
  - A segment that needs a hole slot while all ``HOLES_PER_CONN`` ranges are
    held can meet the merge that frees one. It is held if the merge is
    applied first, and otherwise dropped and counted (``OUTSIDE``) with an
    ACK of the old ``rcv_nxt``. For example, with four 5-byte ranges held at
    offsets 42 to 77, bytes 32 to 41 and then 47 to 51 sent back to back give
    an ACK of 52 or of 42.
  - A segment that follows one whose bytes reach a held range can be
    acknowledged before or after that range's merge, and a checksum failure
    of the segment behind it can drop that range or come after its merge.
    For example, with bytes 40 to 49 held, bytes 0 to 44 and then 250 to 299
    sent back to back give the second an ACK of 45 (window 211) or of 50
    (window 206).
  - A segment that arrives while a close of its connection is in work (a FIN
    at ``rcv_nxt`` that is closed by a later update, or the walk that sends
    the last allowed query or finds an invalid query or a split prefix) is
    discarded without output if it is applied before the close, and meets a
    free slot otherwise. A segment behind a passing FIN at ``rcv_nxt`` that
    frees its connection when its header is applied always meets a free
    slot, also before the FIN-ACK has left.
  - An RST at the ``rcv_nxt`` that an earlier segment of the connection
    advanced can meet the rollback of that segment's checksum failure. If
    the RST is applied first, it frees the connection and the rollback
    changes nothing. Otherwise the RST is no longer at ``rcv_nxt`` and is
    ignored (``OUTSIDE``). A FIN at that ``rcv_nxt`` gets no FIN-ACK, since
    the failure drops it, and the connection stays open as the rollback left
    it, because no FIN frees its connection while a checksum failure waits
    for its rollback.
  - An RST whose sequence number becomes ``rcv_nxt`` only when a held range
    is merged can meet that merge. It frees the connection if the merge is
    applied first, and is ignored (``OUTSIDE``) otherwise. An RST at
    ``rcv_nxt`` can also meet the aging of its connection. If aging is
    applied first, the RST finds a free slot and is counted (``UNKNOWN``).

- No bound is given for how long a merge waits behind segments of its own
  connection.
- The writer and the extractor can address one buffer bank in the same
  cycle. The writer goes first, read or write, unless the extractor's read
  has waited three cycles, which then goes first. The extractor
  reads only acknowledged bytes, which the writer never changes, so the
  outcome is the same in either order.
- An AHB transfer during a core reset gets ERROR, as above.
- A counter event in the cycle of its clear is lost.
- A register written while traffic flows takes effect for segments whose first
  beat arrives after the write's data phase ends. For segments already inside
  the block the old or the new value can apply. A change of ``MAX_QUERY_LENGTH``
  also applies to a length prefix already read. A length outside the new
  range is an invalid query, found at any later segment of the connection up
  to the one that completes the query.
