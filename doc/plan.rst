Swallowtail-TOE block plan
==========================

The block terminates DNS-over-TCP connections for one pair of 400G ports. A
client that was sent a truncated UDP answer retries over TCP. We answer its SYN
with a SYN cookie, open a connection when the cookie returns on the ACK,
reassemble the byte stream, walk the 2-byte length prefixes, check each DNS
header and send every valid query east as a UDP payload toward the protected
resolver. The first valid query of a connection admits its source to the
allow-list. What is seen at the ports and registers is specified in the
interface notes. This note is the microarchitecture, the floorplan and the
clocking that the RTL and the flow follow.

The block is flat, in ASAP7, on one 943 ps core clock (``clk``) with an
AHB-Lite port on a 400 MHz fabric clock (``hclk``).

Units and data flow
-------------------

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Contents
   * - ``ingress``
     - ``toe_ingress``
     - beat registers, frame parse, checksum, resolver match, keyed Toeplitz
       hash, header-op issue, payload delay line, two-stage rotator, writer
   * - ``cookie``
     - ``toe_cookie``
     - SipHash-2-4 with five round units used twice, SYN checksum verdict
       queue, SYN-ACK descriptors, cookie verdicts
   * - ``connection_table``
     - ``toe_table``
     - eight CT banks, write buffers, forwarding, op scheduler, initial clear,
       aging sweep and epoch counter
   * - ``reasm``
     - ``toe_reasm``
     - verdict queue with rollback, hole engine, hole pool and its free bitmap,
       extent allocator over the free-cell bitmap, RB banks and their arbiter
   * - ``extract``
     - ``toe_extract``
     - event queue, connection tracking table, prefix walk, DNS header check,
       egress rotator, ACK, FIN-ACK and RST decisions, admission messages
   * - ``resp``
     - ``toe_resp``
     - response and admission queues and their arbiter
   * - ``ctrl``
     - ``toe_ctrl``
     - AHB-Lite slave, clock-domain bridge, registers and counters

The records that pass between units are declared once in ``toe_pkg``. Every
unit-to-unit stream is valid/ready unless stated otherwise, and every stream
keeps its order.

A frame enters at the west edge. On its first beat the ingress registers the
``tuser`` fields, starts the flow hash and places the segment in its segment
queue. Two cycles later the header op is offered to the table. The cookie
unit takes the queued header ops and SYNs in frame order. A SYN is sent to
it once its last beat has been taken, before its checksum verdict is known,
and the verdict follows on a stream of its own (Ingress queues). The table
takes header ops on even cycles only. It returns a write plan to the writer
and a header result to the reassembly unit and to the extractor, both in the
cycle that the op leaves the second stage. The payload waits in the delay line until its plan
is known and is then rotated to its stream position and written. Three
ordered verdict streams reach the verdict queue, one entry per header op
each: the checksum verdict, the cookie verdict and the writer's report that
the segment's last cell is written. An entry leaves the queue as an event
when its checksum verdict and report are in, and its cookie verdict too if
it opened its CB, and every older entry has left. A failing entry issues a
rollback op first.

Ingress queues
--------------

The ingress keeps one segment queue of four places for SYN frames and header
ops in frame order. The table takes header ops from it and skips SYNs, and
the cookie unit takes both, because every header op gets a cookie verdict in
case it opens its CB. The cookie unit takes one op every two cycles, which is
also the fastest segment rate, so a cycle that its side of the queue loses is
never made up while segments keep coming at that rate.

- A SYN goes to the cookie unit once it is at the head of the cookie side
  and its last beat has been taken, without waiting for its checksum. Its
  checksum verdict waits in the cookie unit's SYN verdict queue, and the
  SYN-ACK descriptor leaves the exit only with a passing verdict. The queue
  holds a verdict for every SYN between the ingress segment queue and the
  ring's exit. With ``rsp_ready`` held low that is 13 SYNs: four in the
  segment queue, three in request registers (the ingress's and the cookie
  unit's request and skid registers), five in the round ring and one at the
  exit. The queue is a head register, which pairs with the SYN at the exit,
  and an array of 16 entries with 4-bit pointers, of which 15 can be used.
  That gives 16 places against the 13 needed, so three are spare. The queue
  never fills, so it has no ready toward the ingress. A failing SYN's cookie
  is dropped at the exit. The verdict is known a few cycles after the SYN's
  last beat and the cookie takes at least ten rounds, so the exit never
  waits for it, however long the frame is and whatever gaps its source
  leaves between beats. A SYN sent at its first beat could reach the exit
  before the last beat of a long or paused frame, with no verdict to pair. A
  two-beat SYN has its last beat by the time it reaches the head, and the
  next frame's first beat cannot come earlier, so the rule costs no cycle of
  the cookie side. In ``eb8e11e`` a SYN waits at the head of the cookie side
  for its checksum, which cost 7 and 3 beats in the workload's measured
  window (seeds 1 and 2).
- The payload delay line has 15 places. A payload beat waits about 10
  cycles for its plan: the header op leaves two cycles after the first
  beat, the table takes five, and the plan register, cursor, issue and
  fetch follow. So about 10 beats wait for every payload beat that arrives
  per cycle, and four more places are kept for the beat that may be taken,
  the one after it and two that the writer has popped but not yet read.
  The table takes header ops in even cycles only, so a segment whose first
  beat falls in an odd cycle waits one cycle more, and every payload beat
  of it waits 11 cycles. The line therefore needs 4 + 10 p places at p
  payload beats a cycle, and one more for that wait. Segments of an even
  length keep the parity of their first beat, so a stream of them that
  starts in an odd cycle pays the wait on every segment. Long segments at
  one beat a cycle bring p close to 1, which gives the 15 places. The
  count is an upper bound: 12, 14 and 15 places for three-, eight- and
  twelve-beat segments, whose payload fills two of three, seven of eight
  and eleven of twelve beats.
- The ingress unit bench measures the need at ``c55869f`` with every plan
  returned five cycles after acceptance and extractor reads in 5% of the
  cycles, as the smallest line (``PAYLOAD_DEPTH`` lowered in a copy of
  ``toe_ingress``) that keeps 1,000 beats per 1,000 cycles at one beat a
  cycle. Three-beat segments (case ``payload_line``) need 11 places,
  eight-beat ones (``payload_line_long``) 12 and twelve-beat ones
  (``payload_line_even`` and ``payload_line_odd``) 13 in either parity.
  The 15 places keep two spare over the longest segments, about 850 cells
  at run 19's growth of the ingress (2,594 cells for six more places and
  the SYN rule).
- A header op held at issue (Table pipeline) leaves the table two cycles
  later for each header slot in which it is held, and its payload beats wait
  as long. The two spare places cover one held slot. With every plan
  returned seven cycles after acceptance (a copy of the bench at
  ``c55869f``), the line of 15 places still keeps 1,000 beats per 1,000
  cycles in all four cases, and at nine cycles it falls to 889 for
  eight-beat and 923 for twelve-beat segments. A hold of two slots or more
  therefore lowers ``s_axis_tready`` at one beat a cycle. Holds already cost
  header slots and are rare. The workload's steady part (p = 0.5) agrees
  with the count: the traced line holds five waiting beats there. In
  ``eb8e11e`` the line has nine places, five was the most that kept
  ``s_axis_tready`` high, and each writer cycle lost to the extractor's
  guaranteed read cost a beat (5 and 1 in the measured window).
- The ingress keeps the checksum verdicts of header ops, and only of them,
  in a ring of eight in frame order. A verdict leaves for the verdict queue
  once its op has been accepted by the table, so the pairing of verdicts
  and entries is unchanged. Each header op carries its ring slot
  (``verdict_slot``), and the ring itself is wired to the table. An RST and
  a FIN at ``rcv_nxt`` free their CB in the header op (Closes by RST, Closes
  by FIN), and a free decided before the checksum could not be undone once
  the flow has opened the slot again, so the table reads their verdict from
  the ring in its first stage. A failed RST changes nothing, and a failed
  FIN is applied without the free and rolled back like any other segment.
  A beat reaches the parser one cycle after
  the port takes it. The verdict can be read from the third cycle after the
  frame's last beat reaches the parser, and the first stage comes two cycles
  after issue, so an RST may issue from the first cycle after that beat. The
  ingress sets ``header_frame_open`` when it loads an op whose own frame's
  last beat has not reached the parser, and clears it with that beat
  (``frame_end``). The table copies the flag at the take into a register
  beside its entry register, clears it on ``frame_end`` and holds an RST or
  a FIN without data at issue while it is set, so the hold starts from a
  local register. The take also registers whether the op is of these two
  kinds. The issue copies into every header op whether the flag was clear
  (``frame_ended``). Only the
  newest frame can still be open, so no other frame's beats can set or
  clear the flag. A two-beat RST without a pause reaches the table after
  its last beat, like any other op, and is never held.
  A longer RST is held only while its own beats arrive, and the next frame's
  op cannot come before then, so an RST costs the header path no more than
  another segment of its length. The same holds for a FIN without data. A
  FIN with data is never held, because the delay line keeps its payload
  only for the plan's usual latency (below). It frees its CB only when its
  frame had ended at issue, as that of a two-beat frame without a pause
  always has, so that the verdict its first stage reads is its own. A slot is written again only eight header
  ops later, and at most six later ops can have their verdicts written
  before the read (four queue entries, the op register and the table
  entry), so the slot still holds the RST's own verdict when it is read.
  The cookie side never waits for the table, so the cookie verdict of an op
  held at issue, or not yet accepted, can reach the verdict queue before the
  op's entry. Cookie verdicts wait in a stream of 32 of their own, apart from
  the queue's places, so early verdicts take no place.
- The delay line keeps no payload of an RST, and the writer takes an RST as
  a segment without payload, whatever its length. No RST writes bytes, and
  an RST longer than the line would otherwise hold its own last beat out
  behind its op.

Header op semantics
-------------------

The table applies each op to the control block (CB) that its index selects,
after every earlier op (forwarding makes this exact, see below). The right
edge of the window is the first unconsumed byte plus 256, where the first
unconsumed byte is ``rcv_nxt - held``. The ingress sends a header op only for a
segment that matches a resolver, has ACK set and has SYN clear.

.. list-table::
   :header-rows: 1

   * - CB found
     - Segment
     - Result kind and action
   * - free
     - RST
     - ``SEG_UNKNOWN``, nothing changes
   * - free
     - any other
     - open with the segment's tag, ``rcv_nxt`` set to
       the segment's sequence number, held 0, epoch now; then treated as in
       order below; ``opened`` set, ``tracked`` set
   * - not free, other tag
     - any
     - ``SEG_COLLISION``, nothing changes
   * - open, same tag
     - RST at exactly ``rcv_nxt``
     - ``SEG_IN_ORDER`` with ``rst`` set; the CB is freed in this op with
       its holes, and its extent stays taken until the extractor releases
       it (Closes by RST)
   * - open, same tag
     - RST elsewhere
     - ``SEG_OUTSIDE``, no ACK is ever sent for an RST
   * - open, same tag
     - FIN that starts at exactly ``rcv_nxt``, checksum passed, no failed
       verdict pending; with payload also its frame ended at issue, its end
       within the right edge and no range held
     - ``SEG_IN_ORDER`` with ``fin`` and ``fin_close`` set; the payload is
       written as in order, and the CB is freed in this op like an RST's
       (Closes by FIN)
   * - open, same tag
     - end at or below ``rcv_nxt``, with payload
     - ``SEG_DUPLICATE``, acknowledged again
   * - open, same tag
     - below ``rcv_nxt``, no payload and no FIN (keepalive or window probe)
     - ``SEG_IN_ORDER`` with ``carried`` set, so it is acknowledged like a
       duplicate; nothing but the epoch changes
   * - open, same tag
     - starts at or below ``rcv_nxt`` and ends above it
     - ``SEG_IN_ORDER``: the bytes from ``rcv_nxt`` up to the right edge are
       written, ``rcv_nxt`` and held advance by their count; an extent is
       taken first if the CB has none, and without one the segment is
       ``SEG_NO_EXTENT`` and changes nothing
   * - open, same tag
     - starts above ``rcv_nxt`` and below the right edge
     - ``SEG_HOLE`` when a hole slot and a pool descriptor are free: the
       range up to the right edge is written and listed; otherwise
       ``SEG_OUTSIDE``; extent as above
   * - open, same tag
     - starts at or beyond the right edge
     - ``SEG_OUTSIDE``, dropped and acknowledged

A pure ACK (no payload, no FIN) in order changes nothing but the epoch. A FIN
counts only when the segment's end equals ``rcv_nxt`` after its data, which
sets ``fin`` in the result. A FIN at ``rcv_nxt`` that does not free its CB
is applied like any other segment with ``fin`` set. It closes later by a
delta, or its rollback follows. A FIN that opens a free CB never frees it in
the same op, so a failed cookie frees the CB and its extent by the
rollback, and a passing one closes by a delta. A segment with payload or FIN, or a pure ACK below ``rcv_nxt`` (a keepalive or window probe), sets ``carried``.
Every op on a found CB writes the current epoch. ``tracked`` is set for every
result of kind ``SEG_IN_ORDER``, ``SEG_HOLE``, ``SEG_DUPLICATE`` and
``SEG_OUTSIDE`` on a found CB, and for an open, except for an RST whose
checksum failed (Closes by RST).

The write plan gives the extent, the stream position of the first written
byte modulo 256, the payload bytes to skip and the byte count. Writes never
touch bytes below the speculative ``rcv_nxt`` or beyond the right edge.

Internal ops
------------

Internal ops take the odd cycles and any even cycle without a header op. Each
carries the tag of the snapshot that it came from, and an op whose CB is free
or shows another tag does nothing but report ``applied`` low. The sweep's
``OP_AGE`` carries no tag, because it frees whatever CB is still old when it
applies.

A snapshot shows the written CB's incarnation count above its flow tag, a
23-bit connection tag, and internal ops, verdict entries and extractor
entries carry that tag. An open writes the flow tag of its op and keeps the
count, which the free before it advanced, so a ``drop_open`` rollback finds
the CB that its open wrote. The wider tag cost about 1,000 cells at
synthesis (154,525 in run 23, 155,545 in run 24). The count advances whenever the CB is freed, so an op of an
earlier connection on the slot misses it even after the same flow or
another flow of the index has opened it again. Header ops compare the flow
tag alone. The snapshot of
an RST that freed its CB shows the incarnation before the free, so the ops
that follow from it carry the tag of the connection that it ended.

The count holds while fewer than 128 frees of the slot fall between the
snapshot that an op carries and the op's second stage. Every free after the
first needs an open, which only a header op makes, and a free by RST needs
a header op of its own as well, because an RST never opens. Header ops take
even cycles only, so one flow frees its slot by RST at most once in four
cycles. The other frees are slower. A rollback with ``drop_open`` frees only
from the head of the verdict queue, one rollback at a time, once the open's
cookie verdict is in. Aging needs a full epoch of 1,024 cycles or more with
the outputs moving, and every op below lands well within that while they
move, so aging can only be the first free. We bound each source in turn:

- Rollback. The failing entry keeps its verdict-queue place until the
  rollback result returns, and every later header result of the slot queues
  behind it. The queue has 16 places, counted from acceptance, and
  ``header_space`` stops the ingress before it fills, so at most 15 header ops
  of the slot pass the table after the failing one. That allows 8 frees (the
  connection's own RST or FIN, then seven open and close pairs).
- Delta. Every header result of the slot after the walked event is still
  held when the delta lands: in the verdict queue (16), the event queue (5),
  the one walk of the connection that can be in work before its write-back,
  or the descriptor queue behind the delta's place (5), since the place of
  an ACK, retire or silent close of the connection leaves only after the
  places ahead of it. That is 27
  header ops whatever the outputs do, and at most 28 frees even if every open
  is freed by its own ``drop_open`` rollback.
- Merge. The triggering entry has at most 15 later header results behind it
  when it leaves the queue, as for a rollback. The hole engine then reads up
  to four descriptors in at most 12 cycles (a descriptor write delays a
  read by a cycle) and issues its merges one at a time. The last one waits
  behind a rollback already loaded and three merges of its job, each granted
  within 83 cycles of reaching the table's entry register (Table pipeline),
  and reaches the second stage 3 cycles after its grant. That is at most
  12 + 5 x 84 + 3 = 435 cycles, or 218 header slots, so 233 header ops of
  the slot. With the first connection closed by a delta meanwhile, they make 116
  open and close pairs and 117 frees in all.

The merge sets the bound at 117 frees, and 7 bits (128) is the narrowest
count above it. The margin of 11 frees is small, but the bound itself is
loose. It takes five of the sources model's worst waits in a row, with every
header slot of the bank going to the one flow, although a wait at the limit
holds the header ops of that bank. It also rests on the model's waits, which
are not shown for a third row of a bank or for ops of other banks.

.. list-table::
   :header-rows: 1

   * - Op
     - Source
     - Action in the second stage
   * - ``OP_ROLLBACK``
     - reassembly, for a failed entry
     - ``rcv_nxt`` returns to the value that the failed op read, held drops by
       the difference, every hole of the connection is freed; with
       ``drop_open`` the CB is freed
   * - ``OP_MERGE``
     - hole engine
     - if the pool index is still listed: it is removed and freed, and if the
       range end lies above ``rcv_nxt``, ``rcv_nxt`` and held advance to it
   * - ``OP_DELTA``
     - extractor
     - held drops by the consumed bytes, queries served and admitted are
       updated, and ``CLOSE_FIN`` or ``CLOSE_RESET`` frees the CB
   * - ``OP_AGE``
     - aging sweep, inside the table
     - frees the CB if its epoch is still older than the age limit

Whenever held reaches zero with no hole listed, or an internal op frees the
CB, the extent is released in the same second stage and reported in the
internal result. Freed pool indices are reported the same way. The
reassembly unit returns both to its bitmaps.

We free every hole on a rollback, not only those the failed bytes overlap. A
failed in-order segment can overwrite held bytes of a later range, and the
client resends anything that was never acknowledged. We also restore
``rcv_nxt`` whatever the failed segment's kind, because a failure voids the
later entries of the connection, which may have advanced it.

Closes by RST
-------------

An RST at ``rcv_nxt`` frees its CB in the header op, so the flow's next
segment finds the CB free and opens it as a handshake, also in the next
header slot through the result register or behind an internal op through
the bypass. The table reads the RST's checksum verdict from the ingress
ring in its first stage (Ingress queues). A failed RST, at ``rcv_nxt`` or
elsewhere, writes nothing, not even the epoch, is not tracked, gets no
rollback and reports ``rst``, ``fin`` and ``carried`` low, so the
connection goes on as if it never came. Its CB passes through the result
register and the bypass unchanged, like that of any op that writes
nothing, so an op right behind it sees the CB as it was. A passing
RST frees the CB and sends nothing. Its result sets ``rst`` alone, never
``fin`` or ``carried``, and the extractor keys the silent close on ``rst``. The written CB keeps its other fields. An open writes every field
but the incarnation and the hole slots, whose count it sets to zero, so
nothing of the old connection carries over to the next one. The header result marks the
listed pool indices in ``holes_freed_valid`` over the snapshot's hole slots,
and the reassembly unit frees them at once. The extent stays taken, with
``extent_valid`` and ``extent`` kept in the RST's snapshot, until the
extractor dispatches the RST's event (the silent close). The silent close
sends the table no op. The extractor registers the snapshot's extent at the
dispatch and drives it to the reassembly unit in the next cycle
(``close_extent_valid``, ``close_extent``), which adds it to the extent
allocator's release mask beside the release of an internal result. The
two never name the same extent, because only the silent close releases an
extent that an RST left taken. In the same cycle the tracking table forgets
the extent's known query length. A block without an extent releases
nothing. A close by RST therefore costs the table no slot beyond the RST's
own header op, and back-to-back RSTs at ``rcv_nxt`` keep the full header
rate.

The extent waits because walks of the old connection can still read it. The
RST's event is dispatched only when no walk of its tracking entry is in
work, and cells of a walk that has ended are dropped (Extractor), so from
the dispatch on no read of the old connection is used. The allocator's
bitmap, group summary and search are registered, so it offers the released
extent to a header op four cycles after the release at the earliest, and a
new owner writes it later still. Every close by a delta rests on the same
order. The pool indices need
no wait. Only the hole engine reads the old connection's descriptors, and
each merge that it issues carries the old tag, misses the freed or reopened
CB and frees nothing, so a descriptor that another connection has taken
meanwhile is read to no effect.

Each extent and descriptor comes back exactly once. An op of the old
connection that landed before the RST has already changed the CB that the
RST's snapshot shows. Every op that lands after it misses the CB, as far as
the incarnation count reaches (Internal ops): a rollback of a failed entry,
a merge, a consumption or a close in work. So the header result is the only release
of the indices that it marks, and the silent close the only release of the
extent. The RST's event therefore releases the extent whether it passed
or was voided by an earlier failure, and also when a close of the
connection is in work. A failure of an earlier segment decided after the
RST's op changes nothing, so such an RST still ends the connection. Aging reads no free CB, and a reopened CB ages with the new
connection's own extent and descriptors.

Closes by FIN
-------------

A FIN at ``rcv_nxt`` frees its CB in the header op, as an RST does, so that
its close sends the table no op and a run of such FINs keeps the full
header rate. A FIN with payload writes it first. The op takes an extent if
the CB has none, advances ``rcv_nxt`` and the held count as an in-order
segment does and then frees the CB, so the snapshot shows the bytes and the
extractor walks them. The table reads the FIN's checksum verdict from the
ring like an RST's (Ingress queues). A passing FIN sets ``fin_close``
beside ``fin`` and ``carried``. It frees the CB with its holes and keeps
the extent taken, and its snapshot shows the incarnation that it ended, as
an RST's does.

A FIN at ``rcv_nxt`` keeps its CB open, and is applied like any other
segment with ``fin`` set, in these cases:

- Its own checksum failed. It is rolled back, and the connection stays
  open.
- A failed checksum verdict of any header op waits for its rollback. The
  failed segment may be the one that advanced ``rcv_nxt`` to the FIN, and
  a free before the rollback would leave the client's resent bytes and FIN
  a free slot (design review row 122). The FIN closes by a delta, which
  misses the CB if the rollback voids the FIN.
- It carries payload and its frame had not ended at issue, or the CB holds
  a range. It closes by a delta. A FIN whose payload runs past the right
  edge is not counted at all, since its end is not reached, and the client
  sends it again.

The pending failures are counted twice. The ingress counts failed verdicts
from their ring write until they leave for the verdict queue, and the
verdict queue counts them until the failed entry leaves, which it does only
after its rollback has returned from the second stage. Each count is
registered as a flag, the table ORs the two (``failure_pending``), and the
first stage registers the OR beside its ring read. A failed verdict is
written to the ring at least one cycle before the verdict of any later
op, so the ingress flag covers it from the cycle in which the later op's
own verdict can first be read. At the hand-over the ingress flag falls one
cycle after the verdict queue's count rises, so the two flags overlap. The
rate cost is small. A FIN is kept open only while a failure is in flight,
and it then closes by a delta as before.

The extractor takes the event like that of any FIN, except that it sends no
delta:

- A FIN that is not walked writes its entry's closing flag at dispatch and
  takes a place in the descriptor queue already marked returned, so its
  FIN-ACK (``rcv_nxt + 1``, window 256 minus the bytes held) still leaves
  after the connection's earlier descriptors. It returns the snapshot's
  extent to the allocator at the dispatch, through the path of Closes by
  RST. One byte of a prefix left held gives an RST instead, in the same
  way.
- A FIN that is walked (its bytes complete a query or bring a prefix that
  no walk has read, or it finds an unread prefix, as after a write of
  ``MAX_QUERY_LENGTH``) sends its queries, sends no delta for their
  consumption and returns the extent at its write-back, after which it
  reads nothing more. Its write-back takes its descriptor place already
  marked returned, so no delta of another walk is counted as its own. Its
  finish fills the FIN-ACK, or the RST of an invalid query, without a
  delta. A dispatch that returns an extent is
  never made in a cycle in which a walk is ready to write back, so the two
  returns never meet.
- A FIN event voided by an earlier failure, or one that meets a close of
  the connection in work, is a silent close. It sends nothing and returns
  the extent.

From the FIN's header op on the CB is free, also while the FIN-ACK is still
on its way. A retransmitted FIN or a handshake ACK of the flow opens the
slot again when its cookie checks, a data segment opens it and then fails
its cookie, and an RST is counted as ``UNKNOWN``. Every update of the old
connection decided later (a rollback of an earlier segment, a merge, a
consumption or a walk's close) carries the old tag and misses the CB, so the
FIN's event is the only release of the extent and its header result the
only release of the holes, as for an RST. The only failure of an earlier
segment that can be decided after the FIN's op is the cookie of the
handshake ACK that opened the connection. It voids the FIN, which gets no
FIN-ACK and returns the extent as a silent close, and the slot stays free,
as the failed open's rollback would leave it.

A FIN with payload whose frame has not ended when its op issues (longer
than two beats, or paused) keeps its close by delta, since its verdict is
not yet in the ring (Ingress queues). A three-beat FIN whose op waits a
cycle for its slot has ended by then and frees its CB. FINs longer than two
beats take at least three cycles each, which leaves a header slot in three
for their deltas. A split prefix left by a
data segment keeps its ``CLOSE_RESET`` delta for the same reason, and one
left by a merge keeps it because no header op carries the merge. The other
closes come from walks.

Table pipeline
--------------

Each CB is 128 bits. The bank is ``index[2:0]`` and the row ``index[10:3]``.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
   * - state (free, open, closing)
     - 3
   * - flow tag
     - 16
   * - ``rcv_nxt``
     - 32
   * - held bytes
     - 9
   * - extent and its valid bit
     - 8
   * - hole count
     - 3
   * - hole slots, 9-bit pool indices
     - 9 x ``HOLES_PER_CONN``
   * - last-activity epoch
     - 5
   * - queries served
     - 4
   * - admitted
     - 1
   * - incarnation count
     - 7
   * - spare
     - 4 at 4 holes

The fixed fields take 88 bits and each hole slot 9, so 4 holes use 124 bits
and 5 would need 133. ``HOLES_PER_CONN`` therefore stops at 4. The 4 spare
bits cannot hold the prefix byte of ECO A, which stays in the extent
(design review row 8).

An op is issued in cycle 0 into the bank wrappers' input registers. The macro
reads at the end of cycle 1. Cycle 2 is the first stage: the read data, the
bank mux, the tag compare, and the forward from the write buffers. Cycle 3 is
the second stage: the sequence compare, the state transition, the write plan
and the result. The second stage is computed twice side by side, once on the
forwarded CB and once on a copy of the result register kept beside it, and a
bypass mux at its end picks the second when the op one cycle ahead had the
same index. The sequence compares for the bypassed CB are made a cycle early,
so the two-cycle loop holds only the next-state logic and that mux. They are
made for three values of ``rcv_nxt`` (that of the CB the op ahead took, either
forwarded or bypassed, and the op's own value), because the op ahead can have
taken the bypass itself. The
window (256 minus held) is formed at each bank read and by each update, and
travels with the CB, so neither copy subtracts held. Results
wait in each bank's two-entry write buffer and drain on a cycle in which the
bank is not read. Two buffered writes of the same row are combined.

- The first stage forwards from the write buffer and from the result
  register, and the result register wins because it is newer.
- A header op whose row is in the write buffer, the result register or the
  read stage does not read the bank, which frees the bank for a drain. It
  takes the CB from the buffer or the result register in its issue cycle,
  because the entry can drain before the op reaches the first stage. An op
  still in the pipeline hands it the CB later through the forward or the
  bypass.
- In an odd cycle an internal op is admitted to a bank when no op of that
  bank is in any stage of the pipeline, or when the only one is in the second
  stage or the result register and the bank's write buffer is empty, so the
  buffer never overflows. With an op in the read or first stage the buffer
  can overflow, as the pipeline model shows (below). An even cycle without a
  header op takes any bank for an internal op. Sweep reads follow their own
  rule (Epochs and aging).
- An internal op other than a merge is also admitted in an odd cycle when the
  op issued one cycle earlier has the same index and nothing of another row
  of that bank is in the pipeline or the buffer. It takes the CB by the
  bypass and reads nothing, and its result can only take the buffer entry of
  its own row. One flow at the full header rate therefore keeps every header
  slot while its deltas follow its header ops. A merge is left out because
  its sequence compare cannot be made a cycle early behind a header op.
- The scheduler keeps one wait count. It follows one waiting op and restarts
  only when that op is admitted, and then follows the op still waiting, a
  delta first, then a reassembly op, then an aging op. Once the followed op
  has waited 16 cycles, a header op of its bank is held in the header input
  register until the followed op is admitted, which takes the next header
  slot unless an aging op or, by turns, the other source takes it first. No
  header op is accepted while the input register holds one. A header op of
  another bank issues as before, since it cannot keep the followed op's bank
  busy, and that bank drains once no header op of it issues. The hold is
  decided in the issue cycle from the table's own registers (the wait count,
  the followed op's bank and the input register's bank), so ``header_ready``
  sees only the register that holds the op. Another op issuing in the held
  slot leaves the followed op waiting and does not count. A wait count for
  every source lengthened the issue path by about 60 ps in one synthesis run
  and is not in the design.
- In ``eb8e11e`` the limit is 8 cycles and a waiting op refuses header ops
  of every bank in the cycle before the slot, which cost 3 and 2 beats in
  the workload's measured window. There the count stood at 7 in 9 and 6
  cycles (seeds 1 and 2, traced), and each further cycle of waiting is about
  0.6 times as common as the one before, so a limit of 16 leaves about one
  wait in ten windows at the limit, and only a header op of that bank in
  the next two slots then costs a slot.
- The bound that the count gives a source also depends on the sweep, which
  holds the count, and on the op followed ahead of it, so each source has a
  bound of its own. A wait is counted in the source's own register (the
  aging op's is the sweep's proposal register) over the cycles before the
  one that grants it. At the limits of ``eb8e11e`` (8 cycles, and 16 for a
  late sweep) the bounds are 38 cycles for a reassembly op, 32 for a delta
  and 24 for an aging op, and the table unit bench holds every case to them.
  The first two are the longest waits that the sources model finds against
  any traffic on one bank, and an aging op waits at most 20 cycles there. At
  the limits of this revision (16, and 32 for a late sweep) the sources
  model gives 83 cycles for a reassembly op, 69 for a delta and 40 for an
  aging op (Protocol models), and the table unit bench holds every case to
  them. Its case ``reassembly_worst`` replays the model's worst trace at
  these limits (100 steps), and the table grants the merge after 83
  cycles, as the model does. The model has two rows of the bank, no ops of other banks
  and no epochs, so the bounds are not shown for a third row of a bank or
  for ops of other banks in the same cycles (Verification, Table pipeline
  model). Over seeds 1 to 100 the bench's random cases waited at most 23
  cycles for a reassembly op (case ``behind_header``), 24 for a delta
  (``random``) and 14 for an aging op (``sweep_four_flows``).

A header op waits one cycle in an input register before it is issued, so the
plan and results leave the table 5 cycles after the header op was accepted
at the earliest. An op held at issue, by the wait limit or by a late sweep
(Epochs and aging), leaves two cycles later for each header slot in which it
is held. The hold at the wait limit ends when the followed op is granted,
which can take more than one slot, because an aging op or, by turns, the
other source can take the held slot first. Over seeds 1 to 8 the table unit
bench at ``c55869f`` (a copy that counts the held slots of each op) holds
an op for up to two slots at the wait limit (cases ``delta_waits``,
``hold_same_block`` and ``allocation``) and up to three for a late sweep
(``behind_header``, ``buffer_full``, ``sweep_four_flows`` and
``sweep_late``), so its results leave 5, 7, 9 or 11 cycles after
acceptance. The payload line covers one held slot (Ingress queues).
Delta and reassembly ops also wait in input registers of their own and
compete for issue from there, so their internal results leave 5 cycles after
they were accepted at the earliest. An aging op is issued from the sweep's
proposal register, and its result leaves 4 cycles after its issue.
``header_ready`` is low while ``header_space`` is low, during the
initial clear and in odd cycles. The 2,048 CBs are cleared in 256 cycles after
each core reset, and ``clear_done`` rises when the clear ends. One op leaves
the second stage per cycle, so ``result_valid`` and ``internal_valid`` are
never high together.

The second stage measures about 640 ps of logic for the unit alone with ideal
wires and fan-out charged, against the 550 ps first planned.

Epochs and aging
----------------

The epoch is a 5-bit counter that advances every ``epoch_cycles`` cycles in
which no output is held off (valid high and ready low on ``m_axis``, ``rsp``
or ``adm``). A connection with an event waiting behind backpressure therefore
never reaches the age limit while it waits. The held-off state is registered
beside each port and combined in the next cycle, so the counter sees it two
cycles late. That only shifts which cycles are counted, since the epoch is
merely frozen while an output is held off.

In a cycle in which no op issues, the sweep reads its current row in every
bank whose ops in flight and buffered CBs all belong to one row. The buffer
then holds at most that row, so the drain lost to the read cannot overflow
it. If that row is the sweep's own, the macro holds an older copy, which can
only look older, and ``OP_AGE`` checks the CB again. Each CB is checked at its
bank, and the first that is not free and whose epoch lies ``age_limit`` or
more behind the current one is proposed for ``OP_AGE``. Any other old CB of
that read is marked unread, so it is read again in the same row. The sweep
reads nothing while the proposal register is full, and it moves to the next
row only once all eight banks of the row are read and none of them showed an
old CB that was not proposed.

The sweep has no slots of its own, so a row that has waited 32 cycles holds
off internal ops until a cycle without an op comes. While a bank that it
still needs holds two rows, or while its aging op waits, it also holds back
header ops of the banks that it still needs and of the bank of its waiting
aging op, in the same way as a waiting internal op does (Table pipeline).
The aging op's bank is held even when the row has already been read there,
so that the held slot goes to the aging op, which the sweep waits for. The
hold is decided from the sweep's own registers (``sweep_late``,
``sweep_mixed``, ``sweep_done``, ``age_valid`` and ``age_index``). Header
ops of other banks go on. In ``eb8e11e`` the limit is 16 and a late sweep
refuses every header op, which cost a beat in the workload's measured window
(seed 1). The aging op goes ahead of the other internal ops, because the
sweep stops until it issues. In the table unit bench at ``c55869f`` (seeds 1
to 8) one flow at the full header rate keeps 5,498 or 5,499 of 5,500 header
slots (case ``sweep_one_flow``), and four flows in different rows of one
bank keep 5,109 to 5,161 of 6,000, 85% to 86% (``sweep_four_flows``, deltas
offered in 30% of the cycles).

The minimum epoch length is 1,024 cycles and the minimum age limit 2, so a CB
with a segment in flight is never aged while the outputs keep moving. The
epoch has one bit more than the 4-bit age limit, so a CB is aged while its
age lies between the limit and 31. The age limit is held at 12 or below,
which leaves 19 epochs (19,456 cycles at least) for the sweep to reach every
CB. A 4-bit epoch left three epochs, and a pass that read one CB at a time
took about 16,000 cycles. Internal ops do not refresh the epoch. Nothing
writes the closing state in this revision, and the table treats it as open.

The row times below come from the table unit bench at ``c55869f``, seeds 1
to 8, counted in a copy of the bench from one move of the sweep to the next.
In each case the sweep ages the bench's 12 idle CBs, eight in row 32 and
four in row 33.

.. list-table:: Sweep row times under load, cycles
   :header-rows: 1

   * - Case and load
     - Other rows
     - Row 32 and row 33
     - Pass
   * - ``aging_full_load``: a header op in every slot, reassembly ops
       offered in 10% and deltas in 25% of the cycles
     - up to 42, 10.8 to 11.1 on average over all rows
     - 55 to 71 and 56 to 72
     - about 2,800
   * - ``sweep_four_flows``: four flows in different rows of one bank,
       deltas in 30% of the cycles
     - up to 42, 21.6 to 23.9 on average over all rows
     - 40 to 48 and 32 to 41
     - 5,500 to 6,100
   * - ``sweep_one_flow``: one flow at the full header rate with a delta
       always waiting
     - 38
     - 69 to 81 and 50 to 56
     - 9,728 with no old CB

``sweep_one_flow`` sets the margin. While the flow runs no cycle is free of
an op, because its header ops take the odd cycles and its deltas follow them
in the even ones, so every row waits the 32 cycles of the sweep limit and is
read in the free cycle that the late sweep makes. A pass of 256 rows at 38
cycles takes 9,728 cycles, 50% of the 19,456. Each CB that a row ages adds
up to about 5.4 cycles at this load, 43 for the eight of row 32 at its worst
(81 against 38), because the sweep reads nothing until the aging op has
issued and then needs another free cycle to read the bank again. The other
9,728 cycles of the margin therefore cover about 1,800 aging ops in one pass
at that cost, and the whole table only at 4.75 cycles an op or less. A pass
that ages every CB of the table at the worst cost takes about 256 x 81 =
20,736 cycles, which is over the margin. A CB that became old just after the
sweep left its row is then 32.25 epochs old at the shortest epoch when its
row is read again, its age has wrapped, and it is aged only once it is 12
epochs old again. The bench does not build that case.

Reassembly buffer
-----------------

The buffer is 1,024 cells of 32 bytes in four 256-bit banks, each two
256x128 macros side by side (``low`` holds bytes 0 to 15 of the cell). A
connection with data owns one extent of eight cells. Its byte at stream
position ``p`` (modulo 256) lies in cell ``k = p[7:5]``, lane ``p[4:0]``. The
cell's bank is ``(k[1:0] + extent[1:0]) mod 4`` and its row within the bank is
``{extent, k[2]}``. Allocation takes the eight cells of an extent at once and
releases them together, so the free-cell bitmap is kept as one flop per
extent (128 flops) rather than one per cell, which would hold eight equal
copies. The allocator keeps a free extent ready for the table's second
stage, and the hole pool allocator does the same with a free pool index.
Each allocator registers the table's take before it acts on it. The taken
index is withdrawn (``extent_available`` or ``hole_available`` low) in the
cycle after the take, and the next ready index is offered two cycles after
the take, in time for the next header op. Only header ops take, so takes
are always at least two cycles apart.

Each bank has two requesters: the writer, which reads partial cells and
writes merged ones, and the extractor, which reads. The writer goes first.
An extractor request that has waited three cycles wins the next cycle over
a read or a write, so the extractor gets one access in four on each bank at
least, and a writer request waits at most one cycle. The wait is kept in a
register per bank, so each grant is two gates on the requests, which must
come from flops in the requesting units. The extractor requests up to
three banks at once (Extractor), and each bank grants on its own. A grant in
cycle 0 returns read data from a register in ``reasm`` in cycle 3, with a
valid bit to the requester that was granted.

The writer keeps its most recent cells, so a merge that follows a write of
the same cell takes the written data and never a stale read.

The writer must go first because its last-cell report releases the verdict
queue's head. In the workload (traced, below) its requests are refused in 9
and 14 cycles of the 4,000-cycle window, and each report comes 13 to 20
cycles after the header op's acceptance, 13.8 on average. In ``582d15f`` a
write gave way to a visit unless it had been refused in the cycle before.
That shortened the visits' waits, but the writer was refused in 274 and 304
cycles, reports came up to 29 cycles after the acceptance (18% of them
after more than 16), and the verdict queue filled (design review row 85).

Cells wait for their bank in a write queue of a head register and six
entries, with one more place in the merge register, so 8 cells can be in
flight from issue to write. The head takes the oldest entry whose bank is
not the bank that the cursor reads next. It takes the oldest of all when
the queue is full, when a merged cell is held, after two passed-over cycles
or while the cursor waits on a hazard. So cells can reach memory out of
order, and three rules keep that invisible:

- Two copies of one cell are written in the order they were made.
- A partial cell is read only when no copy of it is queued or in flight,
  except the cell just before it, which the merge takes from the writer.
- A segment's report leaves only when every cell older than its last cell
  is written, so the event never finds an older cell of its payload still
  queued.

Verdict queue and events
------------------------

The verdict queue has 16 places, one per header result and per merge event.
Every entry is placed at the tail in the cycle in which its result leaves
the table, so the queue keeps the table's result order, as the extractor's
order queue does. A header op is counted as a used place from its
acceptance. ``header_space`` is high while at least 6 places are free, which
covers the ops in the table pipeline and one merge. An entry records the
header result and the segment's information. It leaves the queue, oldest
first, when its checksum verdict and the writer's report are in, and for an
entry that opened the CB also its cookie verdict (a merge event needs none
of them). The entry passes when the checksum passed and, for an entry that
opened the CB, the cookie passed. Cookie verdicts arrive in header-op order,
so the queue counts the verdicts owed to entries that have already left and
drops each one as it arrives. A verdict is owed only while its header op's
cookie op is still in the ingress segment queue (four places) or inside the
cookie unit (about ten), so at most 16 are owed, and the count
(``cookie_owed``) has five bits. In ``eb8e11e`` every entry waits for its
cookie verdict, which comes last. In the workload's steady part the queue
then holds 7 to 9 entries and ``header_space`` falls at 11 (at cycle 5043 of
seed 1, ten checksum verdicts were in against one cookie verdict), which
cost 1 and 2 beats in the measured window.

- A passing entry becomes an event. An entry that opened the CB needs no op
  of its own, because the table opens the CB in the open state at once and
  a failed cookie frees it through the rollback with ``drop_open``.
- A failing entry of a tracked connection first issues ``OP_ROLLBACK`` with
  the ``rcv_nxt`` that its op read. When the rollback result returns, every
  other entry still in the queue whose snapshot tag equals the rollback's
  (same index and incarnation) is voided. Entries of a connection that
  reopened the slot meanwhile carry another tag and stand. The failing
  entry and every voided one leave as events with ``pass`` low.
- A failing entry of an untracked result leaves as an event with ``pass``
  low.

So every header result and every merge event becomes exactly one event, in
queue order. A rollback is ordered only against merges of its own
connection, because a stale merge can only meet a pool index that its own
connection freed and took again. When a failing entry is at the head, the
hole engine drops the merges of that connection not yet issued (the rollback
frees their pool indices and would void their events), lets a merge already
issued reach the table and return first, and goes on with merges of other
connections as places free, so these never hold the rollback back. A voided
entry issues no rollback of its own, because the rollback of the older
failure undid its change. The hole pool descriptors
taken by voided entries are freed by that rollback too.

After a passing event that advanced ``rcv_nxt`` or came from a merge, the hole
engine reads the connection's listed descriptors (from the event's snapshot,
reading the pool) and compares them with the committed ``rcv_nxt`` of that
event. For each range that starts at or below it, the engine reserves a
verdict-queue place and issues ``OP_MERGE``. A merge result with ``merged``
set is appended to the verdict queue as an already passing entry.

Extractor
---------

Events reach the event queue (5 places) in commit order. The tracking table
has 32 entries, one for every connection that has a header result or merge
event between the table and the end of its event, or a delta in flight. It is
looked up by connection index.

- A header result with ``tracked`` set, or a merge result with ``merged``
  set, finds the connection's entry or allocates one, and counts one pending
  event in it. A new entry takes its first unconsumed byte, queries served and
  admitted from the result's snapshot, and the known query length of its
  extent (below).
- Every event of a tracked connection lowers the pending count.
- An entry is freed when its pending count is zero and no delta of it is in
  flight.

Sizing follows from that: at most 16 entries in the verdict queue, 5 in the
event queue, 5 walks and the 6 places of the descriptor queue, 32 in all.
Every delta in flight holds one of those places until its result returns,
so no connection is held by a delta alone. A silent close and the close of
a FIN that freed its CB send no delta, but take a place as well, which leaves
once the places ahead of it have left.
An allocation and a walk's write-back take different entries, so both are
written in the same cycle. A write-back writes only the walk's fields (first
unconsumed byte, known length, queries served, admitted, closing), and it is
made as soon as the walk's outcome is known, before its finish (below). The
walk's event keeps its pending count until its descriptor leaves, or until
its finish when it has neither a descriptor nor a delta, never only until
the write-back. The pending count is formed once a cycle from the result's
increment and the releases, so a header result of the walk's own connection
can be counted in the same cycle, and the entry is freed on the new count.

A walk that stops before a query is complete also keeps the query's end,
with the first unconsumed byte that it belongs to, in a store of one entry
per extent. A connection that holds part of a query always owns an extent,
so the store covers every such connection, while the tracking entry is freed
as soon as no event of the connection is pending. A new tracking entry whose
first unconsumed byte matches the store starts with the known length, and
its event's walk issues all the query's visits at once. The store is
written in the cycle after a walk's write-back. An extent release, reported
in an internal result or made by the extractor for a close by RST, clears
the store entry, and a clear wins over a write in the same cycle. The
RST's event is dispatched no earlier than the write-back of the
connection's last walk, so its clear always follows that walk's write, and
a new owner of the extent never sees an old length. A change of ``MAX_QUERY_LENGTH`` empties the store,
because a length found under the old limit can be invalid under the new one.

Events find their tracking entry through a 16-place order queue filled by
the results, since every tracked result becomes exactly one event in order.
An event with ``opened`` set starts its entry afresh from its snapshot, which
covers a connection reopened on the same index while the old entry is still
closing.

Events leave the queue in order, one a cycle. An event that cannot complete a
query needs no read of the buffer: when the query's length is known and its
last byte lies beyond the event's ``rcv_nxt``, or when no byte is held, the
event is acknowledged or retired at once. An event whose connection holds
exactly one byte, the first of a prefix, resets the connection like the
split prefix below. Every other passing event starts a walk.

For a walk the extractor reads the committed bytes from the first unconsumed
one to the event's ``rcv_nxt``. A complete query (prefix and the length that
it gives) is checked and sent. The header check passes when QR is 0, the
opcode is 0, QDCOUNT is 1, ANCOUNT and NSCOUNT are 0, ARCOUNT is at most 1
and the length lies from 17 to the configured maximum. After a walk that
consumed bytes or closes the connection, the extractor issues one
``OP_DELTA`` with the bytes consumed and the queries sent, then sends one ACK
descriptor once the delta has left the second stage, with the committed
``rcv_nxt`` and a window of 256 minus the bytes still held. A walk that
consumed nothing and does not close issues no delta, so its ACK leaves at
once unless a descriptor of its connection is waiting.
An ACK leaves only after every earlier delta of its connection has returned
from the second stage. While a descriptor of its connection is still waiting
for its delta, an event queues behind that descriptor instead of stalling the
event queue, so the descriptors of one connection leave in event order and
other connections' events go on. An ACK that finds the response register
taken also joins that queue, already marked as returned. The window is
always 256 minus the distance from the event's ``rcv_nxt`` to the tracking
entry's first unconsumed byte after the walk, never the snapshot's held
count. The first valid query of a
connection sends an admission message and sets ``admitted``. The message
leaves through an output register with one spare register behind it, so a
finishing walk waits only while the spare is taken and never for
``adm_ready``, which comes from the far side of the die.

Up to five walks are in work at once, each in its own slot with the event's
context. A slot is free for a new walk in the cycle in which its walk
finishes. A new walk and the next pass of a walk already in a slot share the
pass setup, and the pass goes first, so a walk is dispatched only in a cycle
in which no slot sets up a pass, even with a slot free (``walk_free =
free_any & !setup_from_slot``). A walk reads the buffer in visits, and a
visit sends at most one query beat. Beat ``k`` of a query that starts at
stream byte ``q`` holds bytes ``q + 32k`` to ``q + 32k + 31``, and its visit
reads the cell of its first byte and the cell after it, even when the beat
starts in lane 0, because a replay can use it. Cells beyond the held bytes
are not requested. The two cells are consecutive, so they lie in different
banks. Each bank grants its cell on its own, and a cell that comes back
first waits in its half of the window register until the other arrives.

The rotator has three stages. The window register holds the cells as read.
The coarse stage shifts them by whole eight-byte steps and picks the two
bytes in front of the beat, which are the query's prefix in the first visit
of a query, into a length register. The fine stage shifts by single bytes,
checks the DNS header and loads the output register. So the length and
whether the query is complete are registers when the first beat is sent, and
a query of one beat leaves with the visit that read its prefix. When that
prefix starts in lane 30 or 31 of a cell, the first visit also reads those
two lanes of the cell before (a third bank), since the beat then starts in
the next cell.

The rules that keep walks apart and in order are these:

- A walk takes its queries one after another. When the query ahead ends in
  the beat that the coarse stage has just taken, the next query's prefix
  lies in the same cells, within the held bytes, and an empty request cycle
  was kept for it (below), the window register keeps its cells for one more
  cycle and the coarse stage takes them again at that prefix (a replay).
  It reads the length, and the query is sent from those cells if it lies
  whole in them and an empty request cycle was kept for each of its beats.
  Any other query gets a pass, one visit for each of its beats, issued back
  to back. The query ahead ends in the beat when its length is at most 32
  times the beats taken of it, a compare of the length register with the
  beat's position. A longer query therefore sends all its beats before a
  later prefix is looked at, and that prefix is replayed from the cells of
  the query's last visit.
- The visit that sends the last beat of a query is followed by one empty
  request cycle when its cells hold another prefix after that query, and by
  a second when they hold at least 38 bytes after it (two prefixes, each
  with 17 bytes behind it), so that no cell arrives while the window
  register is in use. The first replay then reads the next prefix even when
  its query is not held whole, and the walk ends there or knows the query's
  length for its pass. The other visits of a pass keep none and stay back to
  back. A query whose length the walk has not read counts as 17 bytes, so
  the first visit of a query of unknown length is taken to be its last. When
  the length register then shows a longer query, no replay is made, and the
  empty cycles lie among the five in which the ring head waits for that
  register (below). A replay that turns out not to be needed leaves its
  empty cycle unused as well.
- A walk starts another query, in a replay or in a pass, only while the
  connection's query count leaves room for it: the queries served before
  the walk, with every query of the walk that the coarse stage has taken,
  must be fewer than ``QUERIES_PER_CONNECTION``. The check cannot wait for
  the slot, because a replayed query is loaded into the output register in
  the cycle in which the end of the query ahead of it reaches the slot.
- For the same reason each walk slot has a failed flag (``failed``, five
  flops), which only the fine stage sets. It is set when the fine stage
  takes a first beat of the slot's walk that fails the header check, which
  also stops the walk, and it is cleared only when a new walk is dispatched
  into the slot. While it is set, no beat of the slot is sent or changes the
  walk, no replay or rewind is made from its beats and no pass of the walk
  is set up. The further beats of a query of known length follow its first
  beat back to back and reach the fine stage before the failed check reaches
  the slot, and a replay decided in the cycle in which the failing beat is
  in the fine stage reaches the coarse register a cycle later, so the flag
  must drop both. The flag belongs to the walk, so beats of other walks
  between them are never dropped by it. The walk ends at the failed check,
  and the replayed query is neither sent nor counted. The walk writes back
  only once no pass of it is left in the ring and none of its beats is in
  the coarse register or the end record, so no beat of a failed walk is left
  when its slot takes a new walk.
- Passes wait in a ring in the order they were started and issue their
  visits in that order, so the beats of one query reach the fine stage back
  to back and the queries of different walks never interleave on ``m_axis``.
  A pass whose query length is known (from the tracking entry or from a
  replay) issues all its visits at once. A pass whose length is not known
  issues its first visit only and keeps the head of the ring until the
  length register is loaded. A query of one beat, or one that is not
  complete or not valid, then leaves the ring with that visit. A longer
  query takes its further visits at once, and every visit issued behind its
  first one is dropped before it reaches the coarse stage and issued again
  after them (a rewind), so its first beat leaves at once and no other beat
  comes between its beats.
- The rewind is decided and completed in one cycle, the first in which the
  coarse register holds the first beat with its new length
  (``coarse_fresh``), whether or not the egress takes the beat then. In that
  cycle the request register is loaded with the query's second visit and the
  window register does not step. At its end the window register, the replay
  steps it still reserves, the empty request cycles still to keep and the
  record of every cell granted so far are cleared, and the issue pointer is
  set behind the rewound visit. A cell whose grant record is cleared still
  comes back from the buffer a fixed time after its grant, but it loads
  nothing, so a cell of a dropped visit is ignored however late its bank
  granted it. A visit is requested only after every bank of the visit before
  it has granted, so the cells of the second visit issued after the first
  one reach the window register in the rewind cycle at the earliest, and no
  rewound cell reaches the coarse stage. A rewound prefix is therefore never
  taken, counted against the query limit or written into the length
  register. Only the first beat of a query loads the length register.
- A read that finds the rotator held is issued again together with every
  later read, so a held egress delays the walks and loses nothing. While the
  egress is held, the rotator keeps its window and its beat whether or not
  they belong to a query, and no read is issued while the egress is held
  with the output register full. Cells of a walk that has ended are dropped,
  and a walk with a query ends only after the query's last beat has left the
  fine stage, so a read issued again always belongs to a walk whose extent
  is still held.
- The end of a sent query or a failed header check reaches the walk's slot
  a cycle after the fine stage. A walk ends at a failed header check, at
  the query limit, when fewer than two bytes remain after its last sent
  query, or when the prefix after that query has been read (in a replay or
  in a visit) and gives a query that is not complete or not valid. No walk
  ends on the strength of a prefix that it has not read, so the cases of
  design review rows 54 and 55 cannot arise.
- A walk writes back its tracking entry as soon as its outcome is known: in
  the cycle in which the end of its last query reaches its slot, or in which
  it decides to end without another query. In the same cycle a walk that
  will send a descriptor or issue a delta takes its place in the descriptor
  queue, and the place counts its delta as in flight. The finish (delta,
  descriptor, admission) follows later and fills the place in. A write-back
  that finds the finish register idle and no finish waiting goes straight
  into it and finishes in the next cycle. Otherwise it joins the finish
  order. A walk that finds no free place waits to write back. The write-back
  is made in the cycle in which the end reaches the slot and is not
  registered first, because a registered write-back leaves row 56 no
  connection margin (Extractor rate).
- The tracking table takes one write of a walk's fields a cycle, beside an
  allocation. Ends reach the slots from the fine stage, one a cycle. Walks
  that wait for a place write back oldest first, one a cycle, and a walk
  whose end reaches its slot while another waits writes back after it. An
  event that writes its entry at dispatch (a silent close, a split prefix or
  a FIN without a walk) is not dispatched in a cycle in which a walk is
  ready to write back and stays in the class register for the next cycle.
  The write-back goes first because it carries the connection margin. A walk
  that takes no query (its connection's served queries already reach a
  lowered ``QUERIES_PER_CONNECTION``, its known length lies outside the
  configured range, or an opened event holds fewer than two bytes) is
  dispatched like any walk, even in a write-back cycle, and is stopped at
  once. It writes back through the write-back order in ``d + 1`` at the
  earliest, not at dispatch. So two entry writes never meet, and the
  descriptor queue takes at most one place a cycle, in write-back order.
- A walk never starts while another walk of the same connection is in work
  and has not written back, and any other event of that connection waits at
  the head of the queue until then. After the write-back, an ACK or retire
  of the connection finds the walk's place and queues behind it like any
  event behind a waiting descriptor, so its descriptor leaves after the
  walk's and the window that it advertises is not ahead of the walk's delta.
  The entry stays held by the walk's event and its place. The events of one
  connection are therefore walked strictly in order, each from the state
  that the walk before it left.
- A returning delta belongs to the oldest place that waits for one, so
  deltas are pushed in the order of their places. Walks therefore finish one
  a cycle in the order of their write-backs, and an event that pushes a
  delta at dispatch (a split prefix or a FIN with data, without a walk)
  waits while a place taken at a write-back has no delta yet. Deltas wait in
  two slots for the table, and a finish or event that needs a delta waits
  while both are full. Descriptors wait for their deltas in a queue of six
  places, and a write-back or event that needs a place waits while it is
  full.

A length prefix outside 17 to the configured maximum is an invalid query as
soon as the prefix is read, because a longer query could never complete in a
256-byte window. A merge event that lets the walk consume bytes is
acknowledged like any other event. A walk of a connection whose served
queries already reach ``QUERIES_PER_CONNECTION`` (the limit was lowered
below them) starts no query and closes the connection with FIN-ACK.

A connection closes when:

- an invalid query is found: RST, ``CLOSE_RESET``;
- exactly one byte of a prefix remains after the walk: RST, ``CLOSE_RESET``
  (ECO A changes this);
- the configured number of queries has been sent, or had been sent before
  the walk: FIN-ACK, ``CLOSE_FIN``;
- the event carried an in-order FIN that kept its CB open: FIN-ACK after
  the walk, ``CLOSE_FIN``;
- the event carried an in-order FIN that freed the CB in its header op:
  FIN-ACK after the walk (or RST for a split prefix or an invalid query),
  no delta is issued, and the extractor returns the extent to the allocator
  itself (Closes by FIN);
- the event carried an accepted RST, which freed the CB in its header op:
  nothing is sent, no delta is issued, and the extractor returns the extent
  to the allocator itself (Closes by RST).

A closing connection sends no ACK of its own for that event, and later
events of it send nothing.

Floorplan and budgets
---------------------

The floorplan follows the data flow: ingress and the writer in the southwest,
the cookie and the table's update point in the middle under the macro array,
the extractor and the egress in the southeast, the control unit and the
admission queue in the north channel. The core area is the standard cell
area plus the 23,876 um2 of the 18 macros, over 46%, in a rectangle 1.4 times
as tall as it is wide.

.. list-table:: Outline at RTL freeze, commit eb8e11e (148,679 cells after synthesis, floorplan of run 14)
   :header-rows: 1

   * - Quantity
     - Value
   * - Standard cell area
     - 21,636 um2
   * - Core
     - 265.842 x 372.060 um (98,909 um2)
   * - Die, four rows of margin
     - 268.002 x 374.220 um (100,292 um2)
   * - Macro columns
     - 8 x 16.72 um = 133.8 um
   * - Channel between column pairs
     - (265.8 - 133.8) / 5 = 26.4 um, at least 15 um
   * - Macro rows
     - two of 84 um under a 20 um control channel

The RTL is frozen at eb8e11e, and the outline with it: the floorplan
script takes the core size above from the flow settings instead of
deriving it from the cell area. A later RTL change needs a reason from a
report, a review finding or a failing test, and the floorplan check then
shows how far the utilization has moved from 46%.

Since the freeze the RTL has changed once and changed back. Commit
``6760652`` shortened the extractor's passes, because both workload runs of
the testbench fail on their rate. It added about 1,100 cells to the
extractor, as synthesized alone, and took the second workload run from 982
to 990 beats per 1000 cycles, but the first stayed at 983. Its review found
a lost query (design review rows 54 and 55), so ``3660f99`` took it out,
and the RTL is again that of ``eb8e11e``.

This revision of the plan changes rules for the same reason and for design
review row 56: the ingress queues, the table's wait limit and late sweep,
the verdict queue's cookie verdicts, and the extractor's visits, replays,
write-back and queue sizes (Extractor rate, below). Their RTL is in. The
reassembly banks' arbiter was changed as well and is back to the frozen
rule, and two extractor rules follow from a trace of the testbench
(Extractor rate). They add about 4,200 logic cells, estimated as follows:

- about 1,020 in the extractor: its new rotator path 1,930 more than the
  old one and the next-prefix capture 2,430 fewer (both synthesized
  alone), about 1,400 for the new control, about 170 for the query-count
  check of a replay, the replay bit and the failed flags, the rewind
  ahead of the coarse stage, the places taken at the write-back and the
  finish order, about 50 for a write-back straight into an idle finish
  register and a slot free in its finish cycle (not synthesized), and
  about 90 fewer for an event queue of 5 and a descriptor queue of 6
  places (6 and 5 synthesized gave 59 fewer than 8 and 3);
- about 3,070 in the ingress: six more payload places at 504 cells each
  (ten places against nine, synthesized with the ingress, 115 um2 a place)
  and about 50 for the SYN verdicts and the hold of a SYN until its last
  beat;
- about 120 in the table and the reassembly unit, now that the
  arbiter's four ``write_refused`` registers and their gates (about 20
  cells) are out again.

The frozen RTL has 143,934 logic cells, buffers and ties aside, so the
revision comes to about 148,100 against the size bar of 150,000, a margin of
about 1,900. The payload places are mostly flops, so the cell area grows by
about 840 um2 and the utilization of the fixed core from 46.0% to about
46.9%.

Synthesized from a clean clone of ``c55869f`` (run 19), the revised RTL has
148,234 logic cells (154,431 in all), a margin of 1,766 under the size bar,
and the utilization at the floorplan is 47.2%. The units compare with the
estimate as follows (all cells of each unit after synthesis):

.. list-table:: Unit sizes after synthesis, run 19, cells
   :header-rows: 1

   * - Unit
     - ``eb8e11e``
     - ``c55869f``
     - Change
     - Estimated
   * - ``ingress``
     - 29,112
     - 31,706
     - +2,594
     - +3,070
   * - ``cookie``
     - 23,367
     - 23,133
     - -234
     - 0
   * - ``connection_table``
     - 22,818
     - 23,111
     - +293
     - +120 with ``reasm``
   * - ``reasm``
     - 22,686
     - 22,490
     - -196
     -
   * - ``extract``
     - 41,698
     - 43,900
     - +2,202
     - +1,020
   * - ``resp``
     - 5,109
     - 5,109
     - 0
     - 0
   * - ``ctrl``
     - 4,923
     - 4,923
     - 0
     - 0
   * - top
     - 59
     - 59
     - 0
     - 0
   * - total
     - 149,772
     - 154,431
     - +4,659
     - +4,210

The extractor came to about 1,200 cells more than estimated, the ingress to
about 480 fewer and the cookie, table and reassembly units together to
about 260 fewer, so the logic cells grew by 4,300 against about 4,200
estimated. The cookie unit took the SYN verdict queue (16 one-bit entries
and a head register) and still came out 234 cells smaller.

Each cycle of 943 ps keeps 30 ps of setup uncertainty and about 5% of derate,
so about 870 ps remain for clock-to-output, logic, wire and setup. We hold
logic inside a unit to about 620 ps with ideal wires, which leaves about
250 ps for the wires of a placed path, and a signal between units leaves a
flop and enters a flop with a few gates on either side. The SRAM read is
budgeted at 240 ps (the typical 218 ps clock-to-output with 10% derate), and
the table's first stage then has about 350 ps for the bank tree, the tag
compare and about 150 um of wire.

Each table bank serves a header op with one read and one write every two
cycles, and the odd cycles carry the internal ops and the sweep. In the
workload's steady part the writer holds 1.15 reassembly banks a cycle and
the extractor's reads 0.33 on ``eb8e11e`` (traced), 37% of the four ports.
Visits of two cells at about 0.4 a cycle raise the extractor's share to
about 0.8, so the banks are busy in about half of all cycles, and the
extractor is granted at least one access in four cycles on each bank.

Extractor rate
~~~~~~~~~~~~~~

The throughput target needs every header slot, so at one beat a cycle no
cycle of the ingress may be lost. The frozen extractor does not reach it.
On both workload runs of the testbench the opening's 112 walks (two 18- or
17-byte queries in one three-beat handshake ACK) each take five visits,
three for the first pass and two for the second, and hold a slot for 26.6
cycles on average (20 to 33 on seed 1, 26.4 and 21 to 40 on seed 2), 560
visits in all. On seed 1 the five slots are all busy in 449 of the 624
cycles from the first opening walk's dispatch (cycle 1124) to the last
one's, and the event queue is full in 450 of them. These figures come from
a traced copy of ``eb8e11e`` over the 4,000-cycle window, which also
accounts for every lost beat:

.. list-table:: Lost beats of the frozen RTL in the measured window
   :header-rows: 1

   * - Cause
     - Seed 1
     - Seed 2
     - Removed by
   * - backlog of the opening walks (event queue full, verdict queue full)
     - 51
     - 52
     - visits of two cells, replays, early write-back
   * - verdict queue full behind a full extractor later on
     - 0
     - 10
     - as above, and six descriptor places
   * - ingress queue full on the cookie side behind a SYN waiting for its
       checksum
     - 7
     - 3
     - SYN sent before its checksum is known
   * - payload line full after the writer lost a bank to the extractor's
       guaranteed read
     - 5
     - 1
     - 15 payload places
   * - header ops refused at the table's wait limit
     - 3
     - 2
     - limit of 16, only the followed op's bank held back
   * - header op refused by a late sweep
     - 1
     - 0
     - sweep limit of 32, only the banks it needs held back
   * - verdict queue full while its head waits for a cookie verdict
     - 1
     - 2
     - an entry that did not open its CB leaves without it
   * - total
     - 68
     - 70
     -

The revision's RTL as first built (``f40fadb``) still loses beats: 964 and
972 beats per 1000 cycles on the two workload runs (482 and 486 segments)
and 996 on row 56's traffic. A private trace of the testbench on the
branch, over the same window and not a committed run, finds every lost
beat:

.. list-table:: Lost beats of the revision's first RTL in the measured window
   :header-rows: 1

   * - Cause
     - Seed 1
     - Seed 2
     - Row 56
     - Removed by
   * - verdict queue full (11 places used), its head waiting for a late
       writer report
     - 100 to 104
     - 70 to 76
     - 0
     - writer first at the banks (A)
   * - event queue full behind five busy walk slots
     - 38
     - 35
     - 0
     - slot free in its finish cycle (B), next prefix read by a replay (C)
   * - payload line full while the writer waits for its banks
     - 0
     - 0
     - 8
     - writer first at the banks (A)

The wait limit, the sweep, the cookie side, the descriptor places, the
delta slots and the wait for owed deltas never refused first. Three changes
remove the losses:

- A. A writer request goes first at its bank, and an extractor request
  that has waited three cycles wins (Reassembly buffer).
- B. A walk's write-back goes straight into the finish register when that
  is idle, and a slot counts as free in its own finish cycle, so a walk
  holds its slot two cycles less (Walk slots, below).
- C. The visit that sends the last beat of a query keeps an empty request
  cycle whenever another prefix lies in its cells, not only when 17 bytes
  of that query follow it, so the replay reads the prefix and no pass is
  needed for it.

.. list-table:: Workload runs with the changes, beats and segments per 1000 cycles (traced copies)
   :header-rows: 1

   * - Changes
     - Seed 1
     - Seed 2
     - Row 56 (beats)
   * - none
     - 964 / 482
     - 972 / 486
     - 996
   * - A
     - 979 / 489
     - 982 / 491
     - 989
   * - A, B
     - 991 / 495
     - 990 / 495
     - 1000
   * - A, C
     - 990 / 495
     - 990 / 495
     - 997
   * - B, C
     - 988 / 494
     - 985 / 493
     - 984
   * - A, B, C
     - 1000 / 500
     - 1000 / 500
     - 1000

With all three the other eleven runs pass as well, and the worst latency
stays at 27 cycles. What is left is a thin margin. ``header_space`` is low
in 8 and 4 cycles of the window and the verdict queue reaches 11 used places
once. No walk slot is free for a dispatch in 192 and 187 cycles (every
slot's state is busy in 360 and 348, counting slots in their finish cycle),
about half of them in the opening below. Walks hold their slot 10.5 and 10.6
cycles on average against 15.2 and 15.4 before, and the slots are in use
2.1 and 2.2 on average against 3.05 and 3.06.

We size the extractor for the two cases that carry the most queries for
their beats: the workload's opening and design review row 56, four
connections in turn sending three-beat segments that each carry two
17-byte queries (one segment every three cycles, each connection every 12
cycles). Under the frozen rules row 56 needs five visits a segment, 1.67 a
cycle, against a reader that makes at most one, so no number of walk slots
holds it. With visits of one cell it would need at least 3.1 a segment even
with no visit wasted, because a 17-byte query and its prefix straddle a
cell boundary at 18 of the 32 start lanes.

Cycles below are counted from the dispatch ``d`` of a walk. The event's
tracking entry is looked up in the cycle before ``d``, while the event is at
the head of the event queue, and the class register holds the result in
``d``, the cycle in which the walk takes its slot and its first visit is
loaded into the request register. A tracking write in cycle ``w`` makes a
class of the same entry stale, and the lookup is made again in ``w + 1``,
so an event waiting behind a walk of its connection is dispatched in
``w + 2`` at the earliest. The first visit is granted in ``d + 1``, its
cells are in the data register in ``reasm`` in ``d + 4``, in the window
register in ``d + 5`` and through the coarse stage and the length register
in ``d + 6``, and the first query beat is in the output register in
``d + 7``. The end of that query reaches the slot in ``d + 8``, and each
replay follows a cycle behind.

- Reader. A two-query segment needs one visit and the empty request cycle
  kept for its replay when its first prefix starts in lanes 0 to 26, 30 or
  31, because the second query then lies whole in the two cells. From lanes
  27 to 29 fewer than 17 bytes of the second query lie in the cells, but its
  prefix does, so the empty cycle is kept, the replay reads the prefix, and
  the second query takes a pass of its own of known length: two visits and
  the empty cycle, 3.8 request cycles. Without the empty cycle (before C)
  the pass read the prefix itself, at 2.8 request cycles, and this one case
  is one cycle worse. Two 18-byte queries do the same from lanes 25 to 29. A
  visit waits while the writer holds one of its banks, since the writer goes
  first. In the trace of the revision with the three changes, visits wait
  0.82 and 0.88 cycles on average in the opening's prefix-only walks
  (below), most of them behind a writer read, and 0.39 and 0.48 in the
  steady part (seeds 1 and 2), against 0.13 and 0.52 cycles for the frozen
  one-cell visits. A segment of the opening's handshake ACKs then takes
  about 2.4 to 2.5 of the reader's 3 cycles. In the workload's steady part
  the walks need about one visit for each query beat at 0.16 queries a
  cycle (10-byte segments, queries of 17 to 40 bytes), since a replay now
  reads nearly every next prefix: 0.24 visits a cycle in the trace with the
  three changes, against 0.33 before C and 0.41 visits and 0.21 wait cycles
  a cycle on the frozen RTL.
- Walk slots. A walk with ``r`` replays and no further visit writes back in
  ``d + 8 + r``, when the end of its last query reaches the slot (or its
  last replay has read a prefix that ends it). With the finish register idle
  it finishes in ``d + 9 + r``, and its slot takes a new walk in that cycle,
  so the slot is held ``9 + r`` cycles. Row 56's two-query walk has one
  replay, writes back in ``d + 9`` and frees its slot in ``d + 10``. Before
  B the write-back waited a cycle in the finish order and the slot was free
  a cycle after the finish, ``d + 11 + r``. Freeing the slot in its finish
  cycle puts the finish condition, about four gates from registers, in front
  of the walk dispatch in the class stage, a path of 941 ps in the
  extractor's unit synthesis, and adds a path from the write-back select
  into the finish registers. A walk whose second query takes a visit of its
  own requests it once the coarse stage has taken the query before it (in
  ``d + 7``, or ``d + 8`` behind a replay), and takes 5 or 6 cycles more.
  The same two-query walk took 20 cycles on the frozen RTL with one bank
  wait (cycles 1124 to 1144 of seed 1). At one walk every three cycles, 10
  cycles a walk are 3.3 of the 5 slots. The opening's prefix-only walks, one
  every two cycles, need 4.5 slots at 9 cycles a walk and all five with a
  bank wait each.
- Connections. A write-back in ``d + 8 + r`` lets the connection's next
  event be dispatched in ``d + 10 + r``, a cycle after the slot is free. For
  row 56 that is ``d + 11``, 11 cycles of the 12 that row 56 gives each
  connection, and a walk with two replays allows the next dispatch only in
  ``d + 12``. The interface therefore counts a walk time of 9 cycles and one
  more for each replay (below), and asks a connection to send two cycles
  more than the walk time apart, so that it always keeps one cycle. That
  cycle covers a single bank wait of the walk ahead, and a longer one delays
  every later event, because events leave in order. A write-back that was
  registered first would take that cycle as well, and the cycle model below
  then loses 24 to 50 beats in 1000. A walk whose second query takes a visit
  of its own writes back 5 or 6 cycles later, so the connection's next event
  can come only 16 or 17 cycles after the walk ahead started. On the frozen
  RTL the next event waited for the walk's finish, 22 to 27 cycles in row
  56. Taking the descriptor place at the write-back adds no cycle while a
  place is free. An event that is not walked (an ACK or a retire) waits at
  the head of the event queue for the same write-back, so the spacing
  applies to every segment that follows a walked one, and events behind the
  waiting one wait with it.
- Descriptor places. A place is held from the write-back, through the finish
  a cycle later (or later behind a waiting finish), until the delta has
  returned and the descriptor has left. From the finish that took 10.4
  cycles on average in the steady workload (1.46 of 3 places in use at 0.140
  deltas a cycle, full in 698 of 3,841 cycles), so a place is held about
  11.4 cycles, 3.8 places at one delta every three cycles. The cycle model
  below holds it for the two cycles of the earlier finish, so its figures
  for the places are on the safe side. With five places a write-back waits
  for a place in 11% to 15% of the walks of the cycle model below and row 56
  is at its edge, so the queue has six, with which 1% to 2% wait. The event
  queue gives up three places to keep the tracking table at 32 entries
  (16 + 5 + 5 + 6).

The queues between the table and the reader hold fewer events than their
places suggest. A verdict place is used from the header op's acceptance,
and an entry can leave only when the writer's report is in, 13 to 20 cycles
after the acceptance and 13.8 on average in the trace with the writer
first. At the workload's one segment every two cycles about seven places
are therefore held by entries that cannot leave yet, and ``header_space``
falls when an eleventh is used, with about four entries ready to leave
behind the five events of the event queue: about nine events wait for the
reader. At row 56's one segment every three cycles about five places are
held and about ten events wait. The ingress queue's four places then hold
the next header ops, and a beat is lost when they are full too, about four
segments later. A late report holds its own place and every entry behind
it, which is why the writer goes first at the banks (Reassembly buffer).
With writes giving way, the queue stood at 11 places in 117 and 100 cycles
of the window and was the first cause of most lost beats (design review
row 85). With the writer first it reaches 11 places in one cycle of each
window.

A cycle model of these rules gives the figures below. Segments arrive at
one beat a cycle. Each takes an ingress queue place at its first beat (the
beat is lost when none of the four is free), its header op is accepted in
an even cycle two or more cycles later while ``header_space`` is high, and
it holds a verdict place from there until it leaves the queue, in order,
16 cycles after its acceptance at the earliest and only into a free place
of the event queue. Its event is dispatched two cycles after it left at
the earliest. Dispatch is in order, with five slots, one request a cycle
with the empty cycles, bank waits drawn for each visit, the write-back when
the last end reaches the slot, the descriptor place taken there and held
for the finish and a delta trip of at least 7 and on average 10.4 cycles,
and the connection's next event dispatched two cycles after the
write-back. Each row gives three seeds of 20,000 cycles, measured after
the first 2,000, with bank waits of 0.18 and 0.37 cycles a visit, which
cover the replayed waits. An earlier version of the model stood a backlog
of 16 events for a full verdict queue and counted no place before an entry
could leave, so it missed the fall of ``header_space`` at about ten. The
model's 16 cycles to release are more than the 13.8 traced with the writer
first, and the table below frees a slot two cycles after the write-back,
as before B.

.. list-table:: Cycle model, three-beat two-query segments, six places, with keepalives in the last two rows
   :header-rows: 1

   * - Traffic
     - Beats per 1000 cycles
     - Walks per 1000 cycles
     - Most entries in the verdict and event queues
   * - row 56, first prefixes in lanes 0 to 26, 30 and 31
     - 1000
     - 333
     - 9 (6 in the verdict queue), ``header_space`` never low
   * - the same with the write-back registered first
     - 950 to 976
     - 317 to 326
     - 16, ``header_space`` low in 51% to 53% of cycles
   * - row 56, first prefixes spread evenly over the 32 lanes
     - 936 to 963
     - 312 to 321
     - 16, low in 47% to 51% of cycles
   * - row 56, first prefixes in lanes 27 to 29
     - 697 to 717
     - 232 to 239
     - 16, low in 60% to 62% of cycles
   * - opening: a new connection each segment, 17- and 18-byte pairs
       spread over the lanes
     - 1000
     - 333
     - 10 (18-byte pairs), ``header_space`` never low
   * - row 56 walks of four connections, each followed 8 cycles later by
       a two-beat keepalive of its connection
     - 805 to 820
     - 161 to 164
     - 16, low in 40% to 42% of cycles
   * - the same over five connections, each keepalive at least 12 cycles
       after its walked segment
     - 1000
     - 200
     - 9, ``header_space`` never low

With a slot free a cycle after its write-back (B), and C where stated, the
model gives the following. The keepalive rows were not run again, since B
changes no connection's spacing.

.. list-table:: Cycle model with B and C
   :header-rows: 1

   * - Traffic
     - Beats per 1000 cycles
   * - row 56, first prefixes in lanes 0 to 26, 30 and 31
     - 1000, ``header_space`` never low
   * - row 56, first prefixes spread evenly over the 32 lanes
     - 928 to 964, and 905 to 942 with C
   * - row 56, first prefixes in lanes 27 to 29
     - 696 to 718, and 626 to 634 with C
   * - two-beat segments of new connections, each with a prefix-only walk,
       without end
     - 1000 with up to 0.7 cycles of bank wait a visit, 989 at 0.9 and
       970 at 1.1 (869 to 889 with the slot freed as before B)

The interface states the traffic that holds the full rate (Queries). Its
figures come from two counts for each segment that completes a query:

- Request cycles, which the reader serves one a cycle: one for each visit
  with 0.4 for its bank waits, one for each empty cycle kept for a replay,
  and five more for every query longer than 32 bytes whose length is not
  known when its first visit is issued, whether it is the walk's first
  query or a later one. Such a query requests its further visits only once
  its length register has loaded, five cycles after its first visit, and
  every visit issued in between is rewound. A query whose length comes from
  the tracking entry or from a replay issues all its visits at once and
  pays nothing more. Empty cycles are counted only after the visit that
  sends the last beat of the query ahead. Those that the first visit of a
  longer query of unknown length keeps lie among its five cycles and are
  not counted again, so a 40-byte first query alone costs 7.8. A later
  query is replayed only while the empty cycles kept cover each of its
  beats, and any other later query is counted with a visit for each beat.
  An empty cycle kept only to read the next prefix counts as well.
  The interface allows 0.8 of the beats, which is row
  56's 2.4 request cycles in three beats. The model holds those over the
  whole range of waits. The share is averaged over 10 segments, about the
  ten events that wait between the table and the reader when
  ``header_space`` falls. In the model, bursts that meet the average over
  10 to 24 segments hold the full rate with at most 12 entries in the two
  queues: a new connection each segment, with blocks of walks of one
  40-byte query of unknown length (7.8 request cycles) or of two queries
  in two visits (2.8) between segments without a walk. A block of 11 or 12
  such 40-byte walks in a row is the first to lose beats.
- Walk time, from dispatch to the free slot: 9 cycles for the first
  visit, one more for each replay (each beat of a replayed query, and a
  replay that only reads the prefix after the walk's last query), one more
  for each further visit
  issued back to back (the beats of a query whose length is known) and six
  more for each visit that waits for a length read by an earlier visit or
  replay of the walk. A connection's next walk can start a cycle after the
  walk time of the one ahead, and the interface asks for two. Five slots
  hold the walks in work, and the interface allows four and a half slots'
  worth on average, which is what the opening's prefix-only walks use (row
  56 uses 3.3).

By these counts the traffic of the cases above fares as follows:

- Row 56 with its first prefixes in lanes 0 to 26, 30 and 31 holds the full
  rate: 2.4 request cycles in three beats, which is the bound, and walks of
  10 cycles at 12-cycle spacing, with one cycle of connection margin that
  depends on the write-back in one cycle.
- Row 56 with its first prefixes spread over the lanes does not. Three
  segments in 32 keep an empty cycle that reads the second prefix and
  then take a second visit, 3.8 request cycles and a walk time of 16,
  which with the two cycles of spacing is longer than the connection's
  12, so the model gives 0.91 to 0.94 beats a cycle. From lanes 27 to 29
  alone it gives 0.63. Without C (2.8 request cycles, a walk time of 15)
  the figures were 0.93 to 0.96 and 0.70 to 0.72. A narrower rule, an
  empty cycle only when the held bytes end inside the visit's cells, would
  spare this case and was not measured.
- One 40-byte query alone in each three-beat segment (four connections in
  turn) does not: 1.4 + 5 + 1.4 = 7.8 request cycles in three beats and a
  walk time of 15, so the ingress takes about 0.4 beats a cycle.
- A later query longer than 32 bytes whose prefix no replay reads pays the
  same five cycles. With C a replay reads the prefix whenever it lies in
  the cells of the query ahead. Five-beat segments that each carry a
  17-byte query from lane 28 and then a 75-byte one now need 1.4 + 1 +
  3 x 1.4 = 6.6 request cycles (10.6 before C) and a walk time of 18. With
  a two-beat pure ACK after each segment that is still above 0.8 of the
  seven beats, and the case was not modelled again.
- Three 17-byte queries in the 64 bytes of one visit take two replays and a
  walk time of 11, so a connection that sends such segments every 12
  cycles does not hold the rate, while one that sends them every 13 does.
- A later query of two beats is replayed only when two empty cycles were
  kept. Four-beat segments that each carry a 17-byte query from lane 0
  and a 33-byte one behind it, with no byte after it, keep one empty cycle
  (the 33-byte query counted as 17 leaves too few bytes for a second). The
  replay reads the length 33, and the query takes a pass of two visits:
  1.4 + 1 + 1.4 + 1.4 = 5.2 request cycles in four beats, a write-back in
  ``d + 16`` and a walk time of 17. The reader alone limits the ingress to
  about 0.77 beats a cycle.
- A segment that is not walked must also come two cycles more than a walk
  time after the connection's walked one, because its event waits at the
  head of the event queue for the write-back. Four connections in turn that
  each send a row 56 segment and, eight cycles after it, a two-beat
  keepalive stall the queue in every period of 20 cycles, and the model
  gives 805 to 820 beats per 1000 cycles. With five connections and each
  keepalive 12 cycles after its walked segment, every order of the ten
  segments of a period (984 orders) holds the full rate in the model, with
  the keepalive's entry releasable 8, 12 or 16 cycles after its acceptance.
- The workload's opening starts with the handshake ACKs, which hold in
  the model with B and C as before. Each connection sends one such
  segment, so no connection spacing applies, and the model holds 333 walks
  per 1000 cycles with at most 9 entries in the two queues. Counted with
  0.4 cycles of waiting a visit, its 17- and 18-byte pairs come to 2.53
  and 2.62 request cycles a segment with C and to walk times of 10.6 and
  10.9 on average, within the interface's 13.5 for three beats and a
  little above its 2.4 request cycles.
- Each of the 112 opened connections then sends a 10-byte segment whose
  prefix (stream byte 40 on seed 1, 38 on seed 2) no walk has read, so
  each takes a walk that only reads that prefix, one every two cycles for
  about 224 cycles. The earlier counts left these walks out. Before B such
  a walk wrote back in ``d + 8``, or ``d + 9`` behind a writer read,
  and held its slot 11 or 12 cycles, so five slots carried about 0.42
  walks a cycle against 0.5, and its walk time of 11 for two beats broke
  the interface's own bound of four times the beats (design review row
  86). With B it holds its slot 9 cycles, 10 with a bank wait, so the five
  slots carry 0.5 to 0.56 walks a cycle, and the walk time of 9 meets the
  interface's four and a half times the beats. The margin is thin. The
  traced visits of these walks wait 0.82 and 0.88 cycles on average, no
  slot is free for a dispatch in 95 and 94 of the first 250 cycles of the
  window, and ``header_space`` stays high there. In the cycle model such walks without end hold the full rate up
  to about 0.7 cycles of bank wait a visit and lose 1% and 3% at 0.9 and
  1.1. The workload's 112 hold because the verdict and event queues take
  up the rest, and a longer run of such segments (more connections opened
  together) at these waits would lose beats.
- The workload's steady part holds. Most of its walks complete a query and
  read the next query's prefix behind it. Before C, when fewer than 17 bytes
  of that query were held, the visit kept no empty cycle and the prefix took
  a pass of its own: walks of 17 to 25 cycles, all five slots busy in 571
  and 644 cycles of the window, and 38 and 35 beats lost (design review row
  87). With C the replay reads the prefix and the walk ends, so the visits
  of the steady part fall from about 1,230 to about 900 in the window. About
  0.24 visits a cycle with their waits and an empty cycle for most queries
  come to about 0.5 request cycles a beat. A query's length is then known
  before the segment that completes it, from the prefix read behind the
  query before it or by an earlier segment, so no query pays the five
  cycles, and each of its many connections sends far less often than every
  12 cycles.

The latency budget from the last beat of a segment to its first egress beat
is 28 cycles without contention, counted from the cycle in which the port
takes the last beat to the cycle in which the first egress beat is valid.
Each cycle is one register stage. A segment short enough to hold a query
reaches its last beat before the table has returned its plan, so the writer
waits for the plan and the path runs through the header op and the table,
not through the delay line. The table counts the stages for the worst case
seen, a three-beat segment whose payload covers three cells and whose
query prefix straddles two cells.

.. list-table:: Uncontended latency, stages in path order
   :header-rows: 1

   * - Stage
     - Plain segment
     - Handshake ACK with its query
   * - ingress beat register
     - 1
     - 1
   * - header op, waiting for an even cycle
     - 1
     - 1
   * - table: entry register, bank input register, macro read, first and
       second stage
     - 5
     - 5
   * - writer: plan register, cursor, one more cycle for each further cell
     - 4
     - 4
   * - writer: issue register and read grant, delay-line fetch, two rotator
       stages (the second merges the read cell), head register and bank
       write, written report
     - 6
     - 6
   * - verdict queue: report counted, event released
     - 1
     - 1
   * - extractor event queue place: tracking lookup and event class
     - 1
     - 1
   * - extractor class register: dispatch (``d``), first visit loaded into
       the request register
     - 1
     - 1
   * - cell request: the one visit that holds the first query's prefix and
       first beat, up to three banks granted together
     - 1
     - 1
   * - buffer read, from the grant to the data register in ``reasm``
     - 3
     - 3
   * - extractor window register
     - 1
     - 1
   * - coarse stage and length register
     - 1
     - 1
   * - output register, behind the fine stage and the header check
     - 1
     - 1
   * - total
     - 27
     - 27

Two stages lie beside the path. A new tracking entry takes its known length
and its other fields a cycle after its allocation, eleven cycles before the
event's lookup reads them in the case above. The cookie verdict of a
handshake ACK arrives two or three cycles before the writer's report, so it
adds nothing. Both kinds therefore take 27 cycles, one under the limit.
The count assumes that the writer holds none of the visit's banks. A writer
request, read or write, goes ahead of the visit on its bank, so the visit
can wait until its fourth cycle, when the extractor wins, and the first
beat is then valid after 30 cycles. That is contention, which the
requirement leaves out, and the interface's bound of 28 cycles states the
condition. A segment takes a cycle less for each of these: its header op is taken at
once, its payload covers one cell fewer. Where the prefix lies no longer
matters, and a first query longer than one beat sends that beat with the
same visit. On ``eb8e11e``, whose count was 28 with three visits and one
rotator stage, the worst query of the latency test takes 28 cycles on every
seed from 1 to 600. The count of 27 is not yet measured. The test sends
two- and three-beat segments only, so longer segments are not measured.

A query whose bytes become whole only through the merge of a held range
misses the limit, and the frozen design has no shorter path for it. The
segment that fills the gap in front of the range is released as an event
in cycle 18, as above. Its walk reads the prefix and finds the query
incomplete, and the hole engine takes the same event as its job. The query
is sent by the walk of the merge's event, whose length is then known:

.. list-table:: Latency through one merge, stages after the filling segment's event is released
   :header-rows: 1

   * - Stage
     - Cycles
   * - hole engine: job loaded with the event, descriptor read issued
     - 1
   * - pool read: wrapper input register, macro read, data register
     - 3
   * - range compare register, engine issue state
     - 2
   * - reassembly op register, taken by the table
     - 1
   * - table: entry register, bank input register, macro read, first and
       second stage
     - 5
   * - verdict queue: merge entry placed, event released
     - 1
   * - extractor: tracking table order place (allocation and order push
       registers) before the event is taken
     - 2
   * - extractor, event queue place to output register (as above)
     - 9
   * - total after cycle 18
     - 24

The first beat is therefore valid after 42 cycles when the range is the
only one listed. The event waits two cycles for its order place in the
tracking table, because the place is known only after the allocation and
order push registers. The engine reads one descriptor a cycle, so each
further listed descriptor adds a cycle. A merge event that leaves ranges
listed is released only once the engine is idle, a cycle after its own merge
has returned. A query that needs several ranges, each merged from the event
of the merge before it, pays the path from release to release again for
each range: 13 cycles, one for each descriptor then listed, and the idle
cycle while ranges stay listed. The idle cycle hides one of the two order
place cycles of every merge but the last. With four hole slots the bounds
are 46, 63, 79 and 93 cycles for one, two, three and four ranges merged in
turn, all four slots listed. The ``+test=latency`` case ``hole_fill``
measures 41 and 42 cycles with one range (seeds 1 and 2) and 92 with four
merged in turn. The interface states these bounds as an exception to the
limit, and design review row 80 keeps the case open. Issuing the merge
from the header result, before the event, would take the engine and the
merge's table trip off the path.

Clocks and resets
-----------------

Every flop has a synchronous reset or none. ``toe_reset_sync`` turns ``rst_n``
and ``hresetn`` into active-high resets of their own domains, three edges
after the raw reset changes, so both clocks must run during reset. Each core
unit then takes its own registered copy of the core reset, so that no single
flop drives the resets of the whole die. The copies are kept apart in
synthesis and all have the same delay, so every unit enters and leaves reset
in the same cycle, four ``clk`` edges after ``rst_n`` changes. The
minimum reset length is 16 ``hclk`` cycles (40 ns, 43 ``clk`` cycles) for
either reset.

Clock gates (``toe_clock_gate``, an ICGx1 with its test enable on
``scan_en``) cover the register banks with an enable: verdict-queue entries,
tracking entries, the configuration registers and the wide data registers of
the writer and the egress rotator.

Protocol models
---------------

Three Murphi models check the rules above (``make model``, outside CI).
``make model`` makes fifteen exhaustive runs on four threads: each model,
one copy of the sources model for the wait bound of each source, and nine
copies that must fail. Every run ends within five minutes, the longest in
171 s (``sources``), and the fifteen take 17 minutes together with their
builds. A failing run's states are those explored when it stopped.

.. list-table:: ``make model`` runs, four threads
   :header-rows: 1

   * - Run
     - Checks
     - States
     - Time
     - Result
   * - ``stream``
     - data, ownership, order, window, deadlock
     - 17,743,414
     - 82 s
     - pass
   * - ``stream_original``
     - first rollback rules
     - 771,938
     - 3 s
     - fails as required
   * - ``stream_place``
     - descriptor place taken at the finish
     - 47,484
     - 0 s
     - fails as required
   * - ``stream_release``
     - event released at the write-back
     - 4,910
     - 0 s
     - fails as required
   * - ``pipeline``
     - data, buffer, deadlock, wait 20
     - 16,027,968
     - 167 s
     - pass
   * - ``pipeline_other_row``
     - no other-row check
     - 144,711
     - 1 s
     - fails as required
   * - ``pipeline_no_hold``
     - no hold
     - 6,537,950
     - 54 s
     - fails as required
   * - ``pipeline_short``
     - wait 19
     - 9,697,158
     - 94 s
     - fails as required
   * - ``sources``
     - data, buffer, deadlock
     - 4,955,824
     - 171 s
     - pass
   * - ``sources_delta``
     - delta 43
     - 2,283,199
     - 71 s
     - pass
   * - ``sources_delta_short``
     - delta 42
     - 2,269,533
     - 72 s
     - fails as required
   * - ``sources_reassembly``
     - reassembly op 47
     - 3,183,270
     - 106 s
     - pass
   * - ``sources_reassembly_short``
     - reassembly op 46
     - 2,913,645
     - 93 s
     - fails as required
   * - ``sources_aging``
     - aging op 15
     - 818,884
     - 26 s
     - pass
   * - ``sources_aging_short``
     - aging op 14
     - 790,213
     - 24 s
     - fails as required

``murphi/stream.m`` plays one client against the block's rules for one
connection: a 4-byte stream, a 3-byte window, one hole slot, two segments in
the network that can be reordered or lost, one checksum failure, the verdict
queue, rollback, the hole engine's merges in table order and the extractor
with its early write-back. A walk sends every query that ends at or below
its event's ``rcv_nxt`` and writes back the tracking entry at once. There it
takes its descriptor place, which counts its delta as in flight, and its
event stays pending until that descriptor leaves. Walks finish in
write-back order, and the finish issues the delta. An event that consumes
nothing is acknowledged behind any descriptor still waiting, with the window
from the tracking entry. A result allocates the tracking entry from its
snapshot when there is none, and the entry is freed when nothing is pending
and no delta is in flight.

The model checks that no byte that was not received intact is delivered
(data), that no query is sent twice or skipped and that the sent bytes never
outrun what the client sent or ``rcv_nxt`` (ownership), that descriptors
leave in segment order, so acknowledgment numbers never fall, that the block
never lets the client send beyond the window it enforces, and that no state
is stuck. Queries end at fixed positions, 1 and 4 or 2 and 4, since no query
is longer than the window. A query of four bytes would stall with the window
shut, which the real block cannot do because a query and its prefix take at
most 256 bytes.

- With the first rollback rules of the plan (restore only after an in-order
  failure, free only overlapped holes) it finds the corrupted merge of a
  held range that a failed retransmission overwrote.
- With the descriptor place taken at the finish, as first drafted, it finds
  design review row 61 in nine steps. The client sends byte 0 twice. The
  first copy's walk writes back, and the duplicate's event is acknowledged
  at once with a window from the new first unconsumed byte. The client's
  bytes 1 to 3 then reach a CB whose delta has not landed and whose edge is
  still 3.
- With the event released at the write-back and the delta counted only at
  the finish, the entry is freed between the two. The duplicate's header
  result then allocates a new entry from a snapshot that has not seen the
  delta, and its event sends byte 0 again (six steps).

With the rules above it passes. It leaves out connection setup, closes,
more than one connection and other query layouts, and it has two descriptor
places and two walks between write-back and finish instead of six and five.
All seven layouts of the 4-byte stream take 79 million states and eight
minutes.

``murphi/pipeline.m`` is one bank of the table cycle by cycle with three rows:
the header input register, the issue registers, the bank read, the first
stage with its forward, the second stage with its bypass, the result
register, the two-entry write buffer with its drain and row combining, and
internal ops with their admission rule. A header op of another bank takes
its slot and touches no row of the bank. Once the internal op has waited 16
cycles, a header op of the bank is held in its input register and the
internal op takes the slot. The model checks that every op sees the CB left
by every earlier op, which includes a held op seeing the CB of the op that
took its slot, that the buffer never overflows, that no state is stuck and
that an internal op waits at most 20 cycles. A held op stays in its register
with nothing accepted behind it, and a header op of another bank is never
held, both by construction, since the hold compares the banks from
registers.

The longest wait is 20 cycles, one more than we expected. A merge cannot
follow the header ops of its own row, so it waits while they take every
slot. When it has waited 16 cycles, the input register holds a header op of
another bank, which is not held and takes the slot. The bank is still
draining its last result, so the merge finds no room in the next cycle
either, another bank's op takes the next slot, and the merge is admitted in
the cycle after that. Without the hold the wait has no bound.

The model found two faults in our first forwarding rules, both now in the
text above: a header op that skipped its read lost the CB when the buffer
drained before its first stage, and the forward took the buffer's entry over
a newer result. Without the admission rule it overflows the buffer (the
design review's third finding). An internal op admitted behind an op of its
own row outside a header slot overflows the buffer within nine cycles unless
no other row of the bank is in flight or buffered. A buffered entry is held
back from draining while an op of its row is in the read stage, which is
what makes that condition necessary. The model takes the bank port in the
cycle in which an op issues, as the wrapper's input registers do, skips a
header op's read only for a row in the buffer, the result register or the
read stage, and holds an entry from draining while any op of its row is in
the read stage, all as the RTL does.

``murphi/sources.m`` is the scheduler of one bank of two rows cycle by
cycle: the delta, reassembly and aging sources in their own registers, the
header input register with the hold at the 16-cycle limit, turns between
deltas and reassembly ops, the other-row check of an op behind its block,
and the sweep with its 32-cycle lateness rule and its hold. A header op of
another bank takes its slot. Only a late sweep can hold it, while its bank
is not yet read or is the bank of the sweep's waiting aging op. The modelled
bank holds every aging op, so for another bank only the first applies, and
the model chooses whether such an op's bank is one that the sweep still
needs. As written the model checks the data, the buffer and deadlock, and
each copy per source counts that source's wait. It leaves out a third row,
internal ops of other banks and epochs, so it lets the sweep find either row
old at any read.

At the limits of 16 and 32 the longest waits are 83 cycles for a
reassembly op, 69 for a delta and 40 for an aging op. They replace the
provisional bounds under Table pipeline (76, 64 and 48), the first two of
which they exceed. Each comes from one run of its copy with the bound
raised and a cover for every length of wait, on three threads: 78 minutes
and 116.0 million states for the reassembly copy, 46 minutes and 71.9
million for the delta copy, and 6 minutes and 9.0 million for the aging
copy.

``make model`` therefore cuts the runs down. The model itself runs at 16
and 32 with a header op of another bank only where the followed op has
waited the limit, which is where such an op differs from one of the bank,
because it is not held. With such an op in any slot it takes 9.8 million
states and about five minutes. The copies run at limits of 4 and 8 with the
same cut, where the waits are at most 47, 43 and 15 cycles. Each copy
passes at its bound, and a copy one cycle lower fails. ``FULL=1 make
model`` runs the model as written and the copies at 16 and 32 with the
bounds above, which takes several hours, and its reassembly copy one cycle
lower leaves the 83-cycle trace for the table unit bench.

The hold alone does not keep these waits near the limit. Once the followed
op has waited the limit, header ops of other banks can still take every
slot, so the followed op goes only outside a slot, on an open bank. An
aging op, which goes first, or a reassembly op that follows an op of its
own row can take that cycle and keep the bank busy again, and the count
does not restart for them. At the limits of 8 and 16 a delta then waits up
to 51 cycles (53 with header ops of other banks in any slot), a reassembly
op 59 and an aging op 23, against 32, 38 and 20 with the refusal of
``eb8e11e``. In the longest delta wait the count first follows an aging op
for 12 cycles, the late sweep then stops it for 5 while the bank holds two
rows, the bank's header ops take every slot until the count reaches the
limit after 25 cycles, and for the last 26 cycles header ops of other
banks take the slots while an aging op and rollbacks behind their own
row's ops take the free cycles of the bank. No requirement sets these
bounds, but the table unit bench holds its cases to them.
