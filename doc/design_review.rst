Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan. Each finding below was shown with a failing case,
and the plan was changed. Later findings from a second reading of the plan
and from the Murphi models are in the second and third tables. The covering
test is a testbench run (``+test=NAME``), a Murphi model (``make model``) or a
flow check. A covering test that does not pass yet is marked as a miss, and
the README lists it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A 3-beat segment's verdict is ready before its last cell is merged, so
       the extractor reads the prefix from stale cells.
     - serious
     - A passing verdict waits for the writer's report that the segment's
       last cell is written. Latency recounted at 17 cycles.
     - ``+test=latency`` (two- and three-beat single-query segments, bytes
       checked); ``stream.m`` release only after the write
   * - 2
     - The extractor frees its entry and writes back consumption while a
       later header op of the connection already read the old CB, so the
       query is sent twice.
     - serious
     - Tracking entries are kept while any result of the connection is
       queued or a delta is in flight. Consumption is written as a delta.
     - ``+test=prefix`` (back-to-back segments completing queries);
       ``stream.m``
   * - 3
     - Header ops and an internal op on one bank fill a one-entry write
       buffer with no cycle to drain.
     - serious
     - Two-entry buffers, admission of internal ops by buffer room, header
       ops that hit the buffer skip the read.
     - ``pipeline.m`` (overflows without the admission rule)
   * - 4
     - With 160 connections in round robin, 32 never get an extent.
     - serious
     - At most 128 connections hold data. A data segment with no extent is
       dropped without an ACK and counted.
     - ``+test=limits``
   * - 5
     - A client sending inside the advertised window is reset because the
       header op sees a stale held count.
     - serious
     - ACK windows come after the delta has reached the CB. Bytes beyond the
       window are dropped and acknowledged, never a reason to reset.
     - ``+test=prefix`` (client at the right edge); ``stream.m`` (no window
       beyond the enforced one)
   * - 6
     - Rollback and merge use the speculative ``rcv_nxt``: (a) skips bytes,
       (b) underflows the held count, (c) merges against uncommitted bytes.
     - serious
     - Each entry keeps the ``rcv_nxt`` its op read. The hole engine merges
       against the committed ``rcv_nxt`` of a passing event, and a merge's
       event queues behind the connection's pending entries.
     - ``+test=checksum`` (cases a, b, c); ``stream.m``
   * - 7
     - After an odd number of AHB transfers a core reset alone leaves the
       toggles unequal and the last write is replayed.
     - serious
     - A reset of either domain clears both bridge halves. ERROR from the
       synchronized core reset until the core is out, the clear has ended and
       the bridge is idle.
     - ``+test=resets``
   * - 8
     - ECO A cannot carry the first prefix byte in CB spare bits while a later
       event of the connection is queued.
     - serious
     - ECO A leaves the byte unconsumed in the extent. The base revision
       resets on a split prefix.
     - ``+test=prefix`` (split prefix gives RST)
   * - 9
     - 64 connections at equal stream offsets all hit RB bank 0, and the
       segment rate falls below 500 per 1,000 cycles.
     - serious
     - Bank = (offset[6:5] + extent[1:0]) mod 4. The extractor gets one
       access in four cycles on each bank.
     - ``+test=workload`` (aligned offsets, both rates measured)
   * - 10
     - At 48,000 cells the 46% core is narrower than eight macro columns and
       five 17 um channels.
     - serious
     - Channel width derived from the outline, at least 15 um, else the
       floorplan stops.
     - floorplan script and the floorplan check (fails below 15 um)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 11
     - ``rcv_nxt`` 0 and a held range [100, 200). A bad retransmission
       [0, 200) overwrites the held bytes, its rollback leaves the range
       listed, and the good [0, 100) then merges corrupted bytes.
     - serious
     - Every rollback frees all holes of the connection.
     - ``+test=checksum``; ``stream.m`` fails with the old rule
   * - 12
     - ``rcv_nxt`` 100. A bad [200, 250) takes a hole and a good [100, 150)
       behind it advances ``rcv_nxt``. The failure voids the later entry but
       leaves ``rcv_nxt`` at 150, so the resend is taken as a duplicate.
     - serious
     - A rollback restores the ``rcv_nxt`` that the failed op read, whatever
       its kind, and lowers held by the difference.
     - ``+test=checksum``; ``stream.m``
   * - 13
     - A single-flow flood reads one bank on every even cycle, so no internal
       op is admitted and a rollback never issues.
     - serious
     - Header ops that hit the buffer or the pipeline skip the read. After 8
       cycles of waiting, header ops are refused until the internal op is in.
     - ``pipeline.m`` (wait at most 11 cycles); ``+test=workload``
   * - 14
     - A 254-byte query fills the window. The extractor consumes it but sends
       no ACK, so the client waits for its persist timer.
     - serious
     - The ACK of an event is sent after its delta has reached the CB, with
       the window after consumption.
     - ``+test=prefix``; ``stream.m`` (ACK after the delta)
   * - 15
     - With the queues full an event still in work holds a tracking entry
       that the queue place no longer counts, so a header op finds no entry.
     - serious
     - 32 tracking entries for 16 verdict places, 8 event places, one event
       in work and up to 4 deltas in flight.
     - ``+test=backpressure``

Findings while modelling
------------------------

Findings 16 and 17 are counterexamples of the pipeline model. Finding 18 came
from reasoning while the stream model was written. The model keeps the ops in
table order and does not try the other order.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 16
     - A header op skips its read because its row is in the write buffer. The
       bank is idle, so the entry drains, and the op's first stage finds
       nothing to forward.
     - serious
     - The op takes the CB from the buffer or the result register in its
       issue cycle.
     - ``pipeline.m``
   * - 17
     - The forward took the buffer's entry over the result register's newer
       value of the same row.
     - serious
     - The result register wins.
     - ``pipeline.m``
   * - 18
     - A slow hole engine issues a merge after a later rollback freed its pool
       index, and a new hole took the index again.
     - serious
     - A rollback is sent after every merge of its own connection that was
       already issued, and discards that connection's merges not yet issued.
     - ``toe_reasm`` unit bench (``merge rollback 0``, which fails on the
       first RTL)

Review of the changed plan
--------------------------

The plan was reviewed again after the units were written, from the
requirements, the plan and the interface alone. The findings are below. A fix
marked open is not in the design yet, and its case stands as a listed miss.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 19
     - Four connections each with four 1-byte holes receive the byte before
       them back to back, so the hole engine needs 16 merge places. A failing
       segment behind them waits for its rollback, the rollback waits for the
       merges and the merges wait for queue places: the block stops.
     - serious
     - A rollback orders only against merges of its own connection, and
       discards those not yet issued, since it frees their pool indices and
       voids their events. It never waits for another connection's merges.
     - reassembly unit bench cases ``merge flood``, ``merge rollback 0`` and
       ``merge rollback 8``
   * - 20
     - An event that consumes nothing sends its ACK at once from its snapshot
       (window 0), ahead of an earlier event's ACK that waits for its delta,
       so the client sees a zero window. Its window probes (pure ACKs below
       ``rcv_nxt``) get no reply and the connection hangs.
     - serious
     - ACKs of a connection leave in event order, each after the earlier
       deltas have reached the CB, with the window from the tracking entry.
       A pure ACK below ``rcv_nxt`` is acknowledged.
     - extractor unit bench cases ``window_order`` (which fails on the first
       RTL, where another connection's probe waits for the delta),
       ``window_order_slow_delta`` and ``window_probe``; table unit bench
       reference for probes (``random``)
   * - 21
     - With the lowest aging settings and ``m_axis_tready`` held low for
       2,100 cycles, a connection with a queued event is aged, its extent
       is reused, and the event's walk sends another client's bytes.
     - serious
     - The epoch counter advances only in cycles in which no output is held
       off, so a queued event can never outlive the age limit.
     - fixed in the table; ``+test=aging`` with backpressure is to be added
   * - 22
     - At one segment every two cycles every event carries bytes. An event
       that must read the prefix cell takes at least 4 cycles, so one event
       in work cannot keep up.
     - serious
     - A known query length is kept per extent, so an event that cannot
       complete a query needs no read, and other connections' events go on
       during a walk. The workload then reached 195 segments per 1,000
       cycles. Up to five walks of different connections now overlap
       (reviewed as findings 29 to 37), which gives 466 and 470 at
       d4c4861. The single pass pipeline, one cell visit a cycle, still
       limits it.
     - ``+test=workload`` (both rates measured; a listed miss)
   * - 23
     - A rollback of a closed connection's last segment lands after the same
       flow reopened the slot, and applies to the new connection.
     - moderate
     - An incarnation count in spare CB bits advances whenever the CB is
       freed. Snapshots show the flow tag with the count folded into its low
       bits, and every internal op carries the tag of its snapshot, so an op
       of an earlier connection misses even when the same flow has reopened
       the slot. Header ops compare the flow tag alone.
     - table unit bench case ``stale_rollback`` (the rollback and a late
       delta of the closed connection; both applied on the earlier RTL and
       left held at 482)
   * - 24
     - A single flow at the full header rate keeps a header op of its bank in
       the pipeline at every odd cycle, so its deltas wait for the 8-cycle
       limit and the segment rate falls to two in three slots.
     - moderate
     - An internal op other than a merge is admitted in an odd cycle when
       the op one cycle ahead has its index and no other row of the bank is
       in flight or buffered. It takes the CB by the bypass without a read.
       The bypass compares gain a third ``rcv_nxt`` choice, since the op
       ahead can have taken the bypass itself. The case now keeps 1,000 of
       1,000 header slots (800 before).
     - table unit bench cases ``single_flow_rate`` (fails on the earlier
       RTL) and ``behind_header`` (three rows of one bank, checks the
       buffer for overflow)
   * - 25
     - A 10-beat segment with 13 complete 17-byte queries cannot start its
       thirteenth query within 28 cycles of its last beat.
     - moderate
     - The limit applies to the first query that the segment completes, as
       in the requirements, and later ones follow at the egress rate.
     - interface Queries; ``+test=latency``
   * - 26
     - With ``AGE_LIMIT`` 12, one sweep pass under full header load can take
       longer than the four-epoch window, so an idle CB can be missed.
     - moderate
     - The CB keeps its epoch in 5 bits (one spare bit), so a CB stays old
       from the limit up to 31 epochs behind, at least 19,456 cycles at the
       highest limit. A sweep read now takes its row in every bank that is
       idle and has an empty buffer, and checks each CB at its bank. Under
       full header load with internal ops in about half of the other slots
       a pass takes about 7,000 cycles (16,000 with one CB a read). The
       sweep still has no slots of its own, so a heavier internal load or a
       flow that keeps one bank busy throughout can still delay it.
     - table unit bench case ``aging_full_load`` (16 idle CBs at
       ``AGE_LIMIT`` 12 and 1,024-cycle epochs, none aged on the earlier
       RTL)
   * - 27
     - The second stage leaves about 50 ps for wires on a loop that cannot
       be retimed.
     - moderate
     - Placement run 5 showed the loop failing (-96 ps). The window is now
       carried with the block, the bypass order is finished for both
       ``rcv_nxt`` choices and picked last, and the bypass has its own copy
       of the result block. The unit alone then needs 597 ps on the loop.
     - placement timing in the run records (run 5 before the change)
   * - 28
     - A client holds the range [20,40) and sends [0,40), followed back to
       back by single-query segments of three other open connections. The
       merge result leaves the table after another connection's header op
       was accepted and before that op's result. The verdict queue lists the
       merge after that op and the extractor's order queue lists it before,
       so later events read other connections' tracking entries. A valid
       query is answered with RST, or an ACK carries a window above 256
       (324 and 482 were seen).
     - serious
     - A header entry is placed at the tail when its result leaves the
       table, so the verdict queue keeps the table's result order. An
       accepted header op still counts as a used place until its result
       returns.
     - reassembly unit bench cases ``merge order`` and ``merge flood`` (both
       fail on the earlier RTL); ``+test=backpressure``

Review of the overlapping walks
-------------------------------

The extractor's single walk engine was replaced by up to five walks of
different connections in slots, and the core reset, the delta entry register
and the epoch's view of backpressure changed with it. The changed plan and
interface were reviewed again from the requirements, the plan and the
interface alone. A fix marked open is not in the design yet.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 29
     - 18-byte queries in 10-byte segments, one segment every two cycles.
       Every event walks and every walk issues a delta, 0.5 a cycle, while
       internal ops get about 0.35 a cycle under full header load. Deltas
       back up, the 8-cycle rule refuses header ops and the ingress settles
       near one segment in 2.5 cycles.
     - serious
     - No change needed. A walk issues a delta only when it consumed bytes
       or closes, so the case gives one delta a query (24 deltas for 48
       walks). Its ACK goes out at once unless a descriptor of its
       connection is waiting, and it then waits behind every older
       descriptor in that queue.
     - extractor unit bench case ``delta_per_query`` (fails when every
       walk sends a delta); ``+test=workload`` (both seeds, still a listed
       miss for the rate)
   * - 30
     - One connection, 40-byte queries in 10-byte segments. Three events
       that cannot complete the next query are acknowledged while a walk's
       ACK waits for its delta, so four descriptors need the three places of
       the descriptor queue.
     - serious
     - No change needed. Every push into the descriptor queue already
       waits for a free place (an ACK, retire or close at dispatch, and a
       finishing walk), so the fourth descriptor waits and none is lost.
       The queue is full in 77 of the case's 330 cycles. A fourth place
       shortens the case to about 276 cycles but raises the tracking bound
       to 33 (finding 31), and the sustained rate assumes segments of one
       connection at least eight cycles apart (finding 35), so the queue
       keeps three places.
     - extractor unit bench case ``descriptor_queue_full`` (fails when a
       push ignores a full queue)
   * - 31
     - The queues and slots hold 16, 8 and 5 connections, three more have
       ACKs waiting for deltas and a fourth has a silent-close delta in a
       slot. The next tracked header result finds no free tracking entry of
       the 32.
     - serious
     - No change needed. Every delta in flight, a silent close's
       included, holds a place in the descriptor queue until its result
       returns, so deltas add at most three connections and the bound is
       16 + 8 + 5 + 3 = 32. The case holds all 32 entries at once. A larger
       descriptor queue would need one more entry per place.
     - extractor unit bench case ``tracking_bound`` (fails with 31
       entries)
   * - 32
     - A walk writes back its tracking entry in the cycle in which a header
       result of the same connection counts a pending event in it. One of
       the two whole-entry writes is lost, so a query is sent twice or an
       event walks from a freed entry.
     - serious
     - No change needed. A write-back writes only the walk's own fields.
       The pending count has its own register, formed once a cycle from
       the result's increment and the releases, and the entry is freed on
       the new count.
     - extractor unit bench cases ``writeback_meets_result_2`` to
       ``_16`` (fail when the free ignores the increment)
   * - 33
     - A walk ends while its cell reads wait for reissue behind a held
       ``m_axis``. Its delta releases the extent, another connection takes
       it and writes it, and the reissued reads return the new owner's
       bytes in the old query.
     - serious
     - No change needed. A walk with a query ends only after the query's
       last beat has left the merge stage, and cells of a walk that has
       ended are dropped, so every read that is issued again belongs to a
       walk whose delta has not been sent. No read is issued while the
       egress is held with the rotate stage full.
     - extractor unit bench case ``extent_reuse_after_hold`` (fails when
       the new owner writes before the release)
   * - 34
     - A segment with two queries of connection A and one with a query of
       connection B are walked together, and the queries leave as a1, b1,
       a2. The interface gave no order between connections.
     - minor
     - The interface now states that whole queries of different connections
       may leave in any order, while one connection keeps stream order.
     - interface Queries
   * - 35
     - One connection alone sends 18-byte queries in 10-byte segments every
       two cycles. Its events walk one after another at about five cycles
       each, the queues fill and ``s_axis`` is held.
     - minor
     - The throughput target assumes segments of one connection at least
       eight cycles apart, which the interface now states. An event that
       waits for its connection's walk could instead wait beside the slot.
     - ``+test=workload`` (112 connections in turn)
   * - 36
     - A delta and a header op of the same connection meet in the table
       while the client sends beyond the last advertised right edge. The
       bytes accepted depend on which op goes first.
     - minor
     - The interface allows either outcome for bytes beyond the last
       advertised edge while a consumption is in flight.
     - interface Requests that meet
   * - 37
     - The ``rst_n`` entry still said three clock edges after the core reset
       had moved to four.
     - minor
     - Four edges in the interface.
     - ``+test=resets``

Review of the table and extractor changes
-----------------------------------------

The table's incarnation count, its wider sweep read and the extractor's new
stages were reviewed again from the requirements, the plan and the interface
alone. A fix marked open is not in the design yet, and its case stands as a
listed miss.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 38
     - One connection sends a pure ACK every two cycles, so its bank always
       has an op in flight. The sweep reads only idle banks and leaves a row
       only when all eight are read, so it stays on one row and no CB of the
       table is aged while the flood lasts. Four connections in different
       rows of one bank do the same.
     - serious
     - The sweep also reads a bank whose ops in flight and buffered CBs all
       belong to one row, since the buffer then cannot overflow. A row that
       has waited 16 cycles holds off internal ops until a cycle without an
       op comes, and refuses header ops while a bank it needs holds two rows
       or its aging op waits. The aging op now goes ahead of deltas and
       reassembly ops, which could hold it back for good. One flow keeps
       3,489 of 3,500 header slots, and four flows on one bank keep about
       73% (81% before, while aging stood still).
     - table unit bench cases ``sweep_one_flow`` and ``sweep_four_flows``
       (no idle CB aged during the flood on the earlier RTL)
   * - 39
     - At ``AGE_LIMIT`` 12 and 1,024-cycle epochs the eight CBs of one row go
       idle together. Each sweep read proposes one of them and counts the row
       as read, so bank k is proposed k passes later, and bank 2 is reached
       after about 21,000 cycles, past the 19,456 before its age wraps.
     - moderate
     - No change needed in the table. It already marks the other old CBs of
       a read unread and keeps the row until every bank has been read with
       no old CB left unproposed, and it reads nothing while the proposal
       register is full. The plan said "read again later" and now states
       this.
     - table unit bench case ``aging_full_load`` (16 CBs of two rows go idle
       together at ``AGE_LIMIT`` 12 and are all aged); plan, Epochs and aging
   * - 40
     - A failing segment's rollback waits for its last beat and verdicts. In
       that time a delta frees the CB and the same flow reopens the slot. The
       rollback misses, yet its return voided every entry of the index,
       including the new connection's opening entry. That entry issued neither
       ``OP_OPEN`` nor its cookie rollback, so data behind a failed cookie
       was walked and sent.
     - moderate
     - A returning rollback voids only the entries whose snapshot tag equals
       its own (same index and incarnation). The new connection's entries go
       on as if the failure had not happened.
     - reassembly unit bench case ``reopen rollback`` (the reopening entry
       is voided on the earlier RTL)
   * - 41
     - Four connections on bank 0 keep a header op in every header slot, and
       a delta, an ``OP_OPEN`` and an ``OP_AGE`` of other rows of bank 0
       arrive together. Each waits for the 8-cycle rule in turn, so the third
       issues after about 13 cycles, not the 11 that the plan stated.
     - minor
     - No requirement sets a wait bound for each internal source. The plan
       states that the 8-cycle rule bounds the internal ops together, and it
       now gives a bound per source in its own register, taken from the
       table unit bench with a small margin. The unit bench checks that
       bound in every case. A wait count per source in the scheduler was
       measured to cost about 60 ps on the issue path and is not in the
       design.
     - table unit bench, every case (each source's longest wait is printed
       and a wait over its bound fails the case); plan, Table pipeline.
       ``murphi/sources.m`` counts each source's wait with all three
       sources and the sweep on one bank of two rows, in one exhaustive run
       per source (delta 3.46 million states in 107 s, aging 1.22 million
       in 46 s). A delta waits at most 32 cycles, an aging op 20 and a
       reassembly op 38, which became its bound (finding 53). The model has
       no epochs and no ops of other banks
   * - 42
     - A handshake ACK that carries its query is measured at 28 cycles, the
       limit. The extractor's class stage and the tracking entry's late known
       length are missing from the plan and its 17-cycle breakdown, and a
       register between event release and the prefix read would make the
       case 29.
     - moderate
     - The plan's latency table now names every stage from the ingress beat
       register to the output register, the class stage among them, and
       shows the tracking entry's late fields beside the path, written
       eleven cycles before the class stage reads them. The count also
       found that a handshake ACK's ``OP_OPEN`` was sent only after the
       writer's report, a cycle before its event could leave, so the ACK
       took 29 cycles. The verdict queue now sends ``OP_OPEN`` as soon as
       the entry is at the head with both verdicts passed, two or three
       cycles before the report. Both kinds take 28 cycles, so there is
       no margin.
     - ``+test=latency`` at cd00642 measures 28 on every seed from 1 to
       600 (plain segments 28, handshake ACKs 27 on 580 seeds and 28 on
       20), where it measured 29 on every seed before; reassembly unit
       bench case ``open early``
   * - 43
     - At 6 holes a connection's CB needs 137 bits, and the requirements
       accept 2 to 6 holes. At 5 holes no bit is spare.
     - minor
     - The plan derives the hole limit beside the CB fields. It stops at 4.
       ECO A keeps the prefix byte in the extent (row 8), so it needs no
       spare bits.
     - plan, Table pipeline
   * - 44
     - The writer now leaves its cells in any order around the bank under
       the cursor, but the plan still says only that the writer reports a
       segment's last cell written and keeps its most recent cells. Take a
       segment whose three cells lie in banks 1, 2 and 3 while the next
       segment's cursor sits on bank 1. The first cell, which holds the
       prefix, is passed over and the last cell is written first. A report
       made on the last cell, as the plan words it, releases the event
       while the prefix cell is still queued, and the extractor reads the
       old cell. The RTL holds such a report until every older cell is
       written, keeps two copies of one cell in order and stalls a
       partial-cell read behind any queued copy except the cell just
       before it, but none of these rules or the 8 places are in the plan.
     - moderate
     - Proposed: the plan's reassembly section states the write queue
       (head register, six entries, the merge register, 8 places counted
       from issue), that two copies of one cell are written in order, that
       a partial cell is read only when no copy of it is queued or in
       flight except the one just before it, and that a report leaves only
       when every older cell is written. Done: the plan's reassembly buffer
       section now states these rules.
     - ingress unit bench, every case (each report is followed three
       cycles later by a check of every byte of its op; 10 passed at
       ec88b16). A count added to a copy of the bench found 190 cells
       written ahead of an older cell in one run, 184 of them carrying
       reports, with every byte check passing. The bench itself does not
       count them
   * - 45
     - The wait-limit exemption uses any waiting source. A delta of block
       0x008 waits on bank 0 behind one flow at the full header rate on
       0x000. Its count reaches the limit, and in the cycle before the
       acceptance cycle a reassembly op of 0x005 arrives on idle bank 5.
       The header op is accepted, the reassembly op issues, the count
       restarts, and the header slot that the delta needed goes to the
       flow. With reassembly ops offered in 25% of cycles the delta waited
       941 to 1,493 cycles (seeds 1 to 3), against 529 to 727 before the
       exemption, while the flow took about 80 more header slots in
       20,000 cycles.
     - minor
     - Proposed: form ``idle_ahead`` over every waiting source (each
       valid source finds its bank idle), still one register. In the same
       case this gives exactly the waits from before the exemption. Those
       still pass the delta bound of 96 from 12% of cycles on, because the
       count restarts on any admission (finding 41). A count that restarts
       only when the op it follows is granted would bound each source. The
       pipeline model also lacks the exemption. Done: the count
       follows one waiting op and restarts only when that op is granted,
       then follows the op still waiting (a delta first, then a
       reassembly op, then an aging op). The exemption is formed for the
       followed op alone, still one register, since any other op that
       issues in the acceptance cycle leaves it waiting. The delta now
       waits 13 cycles on seeds 1 to 3 and the flow keeps about 3,310 of
       4,000 header slots. The workload figures are unchanged (978/489
       and 980/490).
     - table unit bench case ``delta_waits`` (one flow at the full header
       rate on 000, deltas of 008, reassembly ops of 005 in 25% of cycles,
       8,000 cycles): the delta waited 681, 841 and 549 cycles on seeds 1
       to 3 on the earlier RTL, past its bound; case
       ``limit_idle_bank`` now checks that no header op is refused while
       the followed op issues on a bank that admits it
   * - 46
     - ``OP_OPEN`` turns pending into open, and no op, result or port reads
       the difference, so the op only takes an internal slot and holds the
       event. An opening entry sends it once it is at the head with both
       verdicts in. A handshake ACK whose verdicts and report are all in
       when it reaches the head (behind a failing entry that waits for its
       rollback), or whose cookie verdict comes after its report (the
       cookie unit busy with SYNs), sends the op only then and leaves a
       cycle after a plain segment in the same place. The plan's statement
       that the op has gone when the report arrives holds only for an ACK
       that is at the head early with its cookie verdict on time.
     - minor
     - Proposed: open the CB directly in the open state and drop
       ``OP_OPEN``, since a failed cookie already frees the CB by its
       rollback with ``drop_open``. Otherwise let the event leave in the
       cycle in which the op is loaded. Done: the table opens a CB in the
       open state and the verdict queue sends no ``OP_OPEN``, so a passing
       opening entry leaves as soon as its three verdicts are in, like a
       plain segment. The ops no longer take internal slots, and the
       workload gains a segment per 1,000 cycles on both seeds (978/489
       and 980/490 against 977/488 and 979/489).
     - reassembly unit bench case ``open late`` (cookie verdict after the
       report: the event left two cycles after the verdict on the earlier
       RTL and one now), cases ``handshake`` and ``open early`` (no op for
       a passing opening entry); table unit bench, every case (each opened
       CB is checked in the open state)
   * - 47
     - The wait-limit exemption (``open_ahead``) is registered in the cycle
       before the acceptance cycle from the header entry register and the
       pipeline, so it misses an internal op issued in that cycle. A
       reassembly op of bank 0 is followed and has reached the limit. In
       the header slot before the acceptance cycle no header op issues, and
       a delta of bank 0 wins that slot by turns. The exemption still
       expects bank 0 to be open, so the header op is accepted, while the
       reassembly op finds the delta in the read stage and cannot issue. It
       waits at least one cycle longer than a refusal would let it, and
       more when the header op is on bank 0. The plan skips the refusal
       only when the followed op may go on its bank in that cycle. On seed
       1 of the table unit bench there were 18 such acceptances, 13 behind
       a delta, 4 behind a reassembly op and 1 behind an aging op, each
       with that op on the followed op's bank. Every wait stayed within its
       bound, and over seeds 101 to 400 the longest waits were 24, 24 and
       16 cycles against 32, 32 and 24.
     - minor
     - Proposed: in the acceptance cycle the exemption also needs the
       registered ``bank_recent`` bit of the followed op's bank to be low,
       which adds one 8-to-1 mux of registers to ``header_ready``. The
       table unit bench then counts a header op accepted at the limit
       while the followed op's bank is not open, and fails on it. Done:
       the registered check is cleared at its flop when an internal op
       issues on the followed op's bank in the slot before the acceptance
       cycle, or when a sweep read of that bank there stops a drain that
       the check counted on. The ``bank_recent`` bit alone left the sweep
       reads, which failed 21 of the first 32 seeds, and reading whether
       the bank is open in the acceptance cycle itself lengthened
       ``header_ready`` from 220 to 390 ps in a unit synthesis. Both late
       terms end in the slot before, so ``header_ready`` keeps its logic
       (207 ps).
     - table unit bench, every case: a header op accepted at the wait
       limit while the followed op's bank is not open fails the case. On
       the earlier RTL this failed 7 of the 21 cases on seed 1 with the 18
       acceptances above. Seeds 1 to 100 pass
   * - 48
     - A pass holds back its last visit until its prefix is read, but a
       segment that carries one whole query of 33 bytes or more always
       needs that visit, because the query's last beat is the held-back
       beat. Each such walk therefore rewinds the requests, which drops
       every read already issued for the passes behind it, and for queries
       above 64 bytes also the pass's own last read, since its prefix is
       read before that cell arrives. Take 24 connections in turn, each
       sending eight 40-byte queries, one per 42-byte segment, at random
       start lanes, with every grant and egress beat ready. At 24 of the 32
       start lanes the last visit has no cell and is held back. In 20
       rounds of the extractor unit bench this takes 14,027 cycles and
       11,487 reader grants (1,453 rewinds in 1,920 walks), against 7,319
       cycles and 4,367 grants with the hold-back turned off
       (``dispatch_tail`` held low). With 33-byte queries the run takes
       16,093 cycles against 7,321, and with 100-byte queries 19,067
       against 10,629 (seed 1 throughout). Sixteen connections with 17- to
       100-byte queries in random segments of up to 120 bytes, or in
       segments of one or two whole queries, take 206,731 cycles against
       193,545 over 300 rounds. For one query per segment the extractor's
       reads of the buffer banks more than double and its walks take about
       twice as long. No query was lost, repeated or cut in 1,200 random
       rounds on four seeds with slow grants and egress.
     - moderate
     - Proposed: a needed held-back visit is issued without a rewind.
       The visit reads no cell, so the merge stage can clock the held beat
       itself in the cycle after the pass's last cell, while a one-cell
       register in front of the rotate stage keeps the arriving cell of
       the pass behind for that cycle. A visit found needed while the
       pass's own reads are still being issued is added to the pass in
       place. Until then the plan should give the cost of a needed visit,
       which the workload's 18-byte queries do not show. Done instead: the
       hold-back is taken out of the RTL and the plan, since it gained at
       most one or two segments per 1,000 cycles in the workload, and the
       prefix-only walks stay. The workload gives 983/491 and 982/491 on
       seeds 1 and 2, the same as with the hold-back at 61a4c78.
     - extractor unit bench case ``one_query_per_segment`` (24
       connections in turn, twelve 40-byte queries each, one per 42-byte
       segment from random start lanes, every grant and egress beat ready),
       which fails when the reader grants exceed the cells that the
       segments span. With the hold-back it took 1,978 cycles and 1,711
       grants for 660 cells on seed 1, and now 1,006 cycles and 660 grants.
       Case ``held_back_visit`` bounds the workload's opening segments at
       20 cell visits, the figure without the hold-back (16 with it)
   * - 49
     - The interface names two requests of one connection whose order
       changes the outcome, but there is a third. With four ranges held
       at offsets 42 to 77 (5 bytes each), bytes 32 to 41 and then 47 to
       51 are sent back to back. The first segment reaches the first range
       and its merge frees a hole slot. If the second segment is applied
       before that merge, it finds no slot and is dropped and counted as
       ``OUTSIDE`` with an ACK of 42; after the merge it is held and the
       ACK is 52. A testbench written to the interface expected 52 and
       failed on the unchanged RTL.
     - minor
     - The interface now lists this as a third case in which the order of
       a segment and an internal update is free and changes the outcome,
       with the example above. The RTL is unchanged.
     - none in the bench: the case that met it was reworked to send each
       connection's segments far apart (``+test=limits``, all 512 hole
       descriptors held and filled in five rounds)
   * - 50
     - A fourth request pair whose order changes the outcome. With bytes 40
       to 49 held, bytes 0 to 44 and then 250 to 299 are sent back to back.
       The first segment reaches the held range, and the second is
       acknowledged with 45 (window 211) if it is applied before the merge
       and with 50 (window 206) after it. A bench case written to the
       interface, which listed three such pairs, failed on the unchanged RTL.
     - minor
     - The interface lists this as a fourth case in which the order of a
       segment and an internal update is free and changes the outcome. The
       RTL is unchanged.
     - ``+test=reorder``: the cut-range case was reworked to use a merge
       that leaves ``rcv_nxt`` unchanged (2e3aada)
   * - 51
     - The interface said that later queries of one segment follow at the
       egress rate. In the prefix run the four one-beat queries of one
       segment leave at cycles 1021, 1030, 1039 and 1048, one every nine
       cycles, since each needs the walk to reach its beat.
     - minor
     - The interface now says that later queries follow in stream order as
       the walk reaches them, with no bound, and gives the nine-cycle
       spacing as an example. The latency target covers only the first
       query of a segment.
     - ``+test=prefix`` checks the order of the queries, not their spacing
   * - 52
     - The interface gave no phase for the epoch count and did not say in
       which epoch a segment is recorded, so a bench could not bound the
       aging time closer than one epoch. A mutant that shifts the epoch
       counter's reset value by two cycles survives every run.
     - minor
     - The interface now states that the count starts from 0 after the core
       reset and that a segment records the epoch in which its update is
       applied. Aging still completes up to one sweep pass after the limit,
       which is far more than two cycles, so the mutant stays a listed
       survivor.
     - ``+test=aging`` (bounds the aging time by the limit and one sweep
       pass)
   * - 53
     - The sources model, run exhaustively on one bank of two rows, finds a
       reassembly op that waits 38 cycles against the plan's bound of 32.
       Header ops take every header slot of the bank. When the reassembly
       op is loaded, the wait count follows an aging op, which issues at the
       limit. On the restart the count follows a delta that arrived later,
       because a delta is followed first. The sweep has by then waited 16
       cycles, so it holds the count until the bank is clear and proposes a
       second aging op, which takes the slot that the delta earned. When the
       count at last follows the reassembly op, the header ops are on the
       other row and that row's deltas issue right behind them, which does
       not restart the count. At the limit the late sweep holds internal ops
       again until the bank has drained. The bound of 32 had been taken from
       the unit bench's traffic.
     - minor
     - No requirement sets a wait bound for each internal source, so the RTL
       is unchanged. The plan now states 38 cycles for a reassembly op, the
       model's longest wait at its size, and lists what the model leaves
       out (two rows, no ops of other banks, no epochs). The unit bench
       holds every case to 38.
     - table unit bench case ``reassembly_worst`` (the model's 51 steps
       replayed on blocks 0x140 and 0x148 with the age limit at 0, in which
       the table takes every offer as the model does and the op waits 38
       cycles); ``make model``, in which ``sources_reassembly`` passes at 38
       and a copy at 37 must fail
   * - 54
     - Review of the extractor's shorter passes (``6760652``). A four-beat
       segment carries three 17-byte queries from stream lane 26, so the
       second query fills lanes 15 to 31 of one cell and the third prefix
       opens the next. The second query leaves with its own cell's visit
       and its end reaches the walk slot before the next cell is read. If
       the writer holds that bank for its three cycles, or the read is
       issued again while ``m_axis_tready`` is low, the walk ends without
       the third query, which is never sent.
     - serious
     - The change is taken out (``3660f99``). In the frozen extractor a
       merged last beat is completed by the visit that also holds the next
       prefix, so the prefix is checked before the walk can end.
     - ``+test=prefix``: four-beat segments with three 17-byte queries
       from lanes 25, 26, 30 and 31, every output ready, with
       ``m_axis_tready`` held low at several points of the walk, and back
       to back with other connections' segments; every query arrives once
       and in order on seeds 1 to 10 (9cff7cb), on the frozen RTL and at
       c55869f. Extractor unit bench cases ``three_queries_late_lanes_0``
       and ``_1``, with grants and the egress held often
   * - 55
     - With the same change, from lane 25 the third prefix is split across
       the last byte of one cell and the first of the next. "Up to the
       prefix after that query" stops the pass at the first cell, and the
       walk either strands the third query or resets the connection for a
       lone prefix byte.
     - moderate
     - The change is taken out (``3660f99``).
     - the ``+test=prefix`` case of row 54 (lane 25) and the extractor unit
       bench cases of row 54
   * - 56
     - Four connections in turn send three-beat segments with two 17-byte
       queries each, at one beat a cycle, which the interface allows. Each
       walk holds a slot for 22 to 27 cycles and an event of a connection
       that is still walking waits at the head of the event queue, so the
       event and verdict queues fill after about 40 segments and the
       ingress then takes 0.44 to 0.55 beats a cycle. With five or more
       connections it is 0.56 to 0.68. The throughput target is missed for
       such traffic, and the workload's opening builds the same backlog.
     - serious
     - None in the frozen revision. The plan stated the limit and what
       holding the target would need: a walk's next pass started once its
       prefix is checked, events of a walking connection waiting aside in
       order, and at least nine walk slots with a tracking table of 36
       entries. The rate revision (rows 60 to 88) holds the target instead
       with five walk slots, visits of two cells, replays and an early
       write-back.
     - ``+test=workload +seed=2`` sends this traffic after its workload
       (9eaed77), with first prefixes in lanes 0, 6, 12, 18, 24 and 30, and
       prints ``FIGURE row56_beats_per_kcycle``: 1,000 at c55869f, 509 on
       the frozen RTL. Both workload runs give 1,000 beats and 500 segments
       per 1,000 cycles at c55869f (983 and 982 beats on the frozen RTL)
   * - 57
     - The visit budget that came with the change (1.63 visits per event)
       was counted without the change's own one-cell rule (1.38 with it),
       and a three-beat two-query segment needs three to five visits, not
       four or five.
     - minor
     - The budget paragraph went out with the change. The plan now gives
       the walk slots, not the reader, as the limit (row 56).
     - none
   * - 58
     - With the same change, a known one-cell query whose prefix is split
       across the two cells before it takes 26 cycles, while the latency
       note listed one cycle less than the worst case for it.
     - minor
     - The latency note is back to the frozen rules with the change taken
       out.
     - ``+test=latency``: 27 cycles at c55869f on every start lane and both
       slot phases (28 on the frozen RTL)
   * - 59
     - An open connection that holds no bytes receives a one-byte segment,
       the first byte of a prefix. The plan acknowledges an event with
       fewer than two bytes held at once, with no walk, while the interface
       resets a connection when exactly one byte of a prefix remains after
       a segment's complete queries. The bench checks a one-byte handshake
       ACK, which is reset, but not a plain one-byte segment.
     - moderate
     - The RTL resets the connection, as the interface says, and the
       plan now says so.
     - ``+test=prefix``: a one-byte segment on an empty open connection,
       as first data and after an acknowledged query, at lanes 0, 16, 31
       and one drawn lane, is answered with RST and counted in
       ``RESETS``, with no query, on seeds 1 to 10 (e7736fe), on the
       frozen RTL and at c55869f

Review of the rate revision
---------------------------

The rules drafted to hold the sustained rate (visits of two cells, the
three-stage rotator with replays, the early write-back, the SYN sent ahead of
its checksum, writes that give way to the extractor and the table's wait
limit of 16) were reviewed from the requirements, the plan and the interface
alone, before any of them reached the RTL. Cycles in the failing cases count
from the grant ``g`` of a visit, whose first beat is in the output register
in ``g + 6``. The revision's RTL is complete at c55869f, where every named
top-level run and unit case passes. A case that was planned here and never
written is named as missing in its row.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 60
     - ``QUERIES_PER_CONNECTION`` is 1 and a three-beat handshake ACK
       carries two valid 17-byte queries, the first prefix in lane 0. The
       fine stage takes the first query in ``g + 5`` and the replayed second
       in ``g + 6``, but the first query's end reaches the slot only in
       ``g + 7``, so the second query leaves and ``QUERIES`` counts 2 on a
       connection limited to one. When the first query fails the header
       check (QR 1), the second is sent behind a query that resets the
       connection.
     - serious
     - A walk starts another query, in a replay or a pass, only while the
       queries served before it and those that the coarse stage has taken
       leave room under the limit. A one-bit register beside the fine
       stage, set by a failed header check, drops a replayed beat behind
       it. A later pass starts only after the coarse stage has taken the
       query before it, so a walk ended by the slot drops its cells.
     - ``+test=prefix`` case ``two_query_segments`` (893d94f): limit 1 with
       first prefixes in lanes 0, 16 and 27 to 30, and a QR-set first query
       from lanes 0, 16, 27 and 28, each with the second query never
       leaving, one FIN-ACK or one RST, ``QUERIES`` read back as 1 after
       each pair at the limit and every counter checked. Extractor unit bench cases
       ``replay_limit_1``, ``replay_limit_2`` and
       ``replay_after_failed_check``
   * - 61
     - Segment S1 of a connection completes one query and leaves the first
       bytes of a 40-byte query, and S2 brings 10 more. Walk W1 writes back
       in ``w`` and finishes in ``w + 3``. S2's event, classified in
       ``w + 1``, finds its query's end beyond its ``rcv_nxt``, no
       descriptor of the connection waiting and no delta in flight, so its
       ACK leaves before S1's and advertises a window past the edge that the
       table enforces until W1's delta lands. Had the pending count been
       released at the write-back, the entry could be freed before the
       delta, and a header result in that gap would take a stale snapshot
       and send W1's query again.
     - serious
     - At the write-back the walk takes its descriptor place, which counts
       its delta as in flight, and the finish fills the place in. The
       walk's event keeps its pending count until its descriptor leaves.
       Later events of the connection queue behind the place as behind any
       waiting descriptor. Because a returning delta belongs to the oldest
       place that waits for one, walks finish in write-back order and a
       delta pushed at dispatch waits while a place still lacks its delta.
       The descriptor queue grows to six places and the event queue shrinks
       to five. The connection margin, recounted, is 11 of row 56's 12
       cycles with the write-back in one cycle.
     - ``+test=prefix`` case ``finishing_walks`` (893d94f): 64 tries of the
       S1 and S2 shape with S2 and a third segment moved across the first
       walk's end, descriptors in segment order, the advertised window
       filled as soon as the second ACK is seen, no query twice. Extractor
       unit bench cases ``writeback_then_ack`` (the next event swept over
       the cycles from the write-back to the finish) and
       ``finish_in_writeback_order``. ``stream.m`` with the write-back ahead
       of the finish, where copies with the place taken at the finish or the
       event released at the write-back must fail (77a8742)
   * - 62
     - The full-rate bound allowed ``n - 1`` request cycles for an
       ``n``-beat segment, while its own example, two 17-byte queries in
       three beats, needs 2.4. Four connections in turn sending one whole
       40-byte query in each three-beat segment met the interface's
       condition, yet the query's length is read by its first visit and
       its second visit comes five cycles later, so each segment costs
       about 7.8 request cycles and the ingress takes about 0.4 beats a
       cycle. Opening-style segments whose first prefix lies in lanes 27
       to 29 need a second visit and write back 5 or 6 cycles later than
       the 12-cycle connection spacing allows.
     - serious
     - The interface gives each walk request cycles (1.4 a visit, 1 a
       replay, 5 more for a long first query of unknown length) and a walk
       time (12 cycles, 1 for each further visit, 6 for each visit that
       waits for a length). Over any 16 segments the request cycles stay
       within 0.8 of the beats and the walk times within four times the
       beats, and a connection's walked segments are a walk time apart.
       Row 56 holds the rate when its first prefixes avoid lanes 27 to 29,
       and not when they are spread (0.92 to 0.96 beats a cycle in the
       cycle model). The workload's opening and steady part hold.
     - ``+test=workload +seed=2`` figure ``row56_beats_per_kcycle``
       (9eaed77), which must reach 1,000: 1,000 at c55869f. The bench's
       first prefixes are in lanes 0, 6, 12, 18, 24 and 30, not every lane
       of 0 to 26, 30 and 31. Extractor unit bench case
       ``one_query_per_segment`` (a 40-byte query of unknown length in
       each segment, at most seven cycles a walk)
   * - 63
     - The payload delay line of ten places was sized on the workload's
       steady part, one payload beat every two cycles, where five beats
       wait about 10 cycles for their plans. Row 56 and the opening bring
       two payload beats in every three cycles, so about 6.7 beats wait
       beside the four reserved places, and ``s_axis_tready`` falls in the
       sizing case itself. Full-size segments need about nine.
     - serious
     - The line has 4 + 10 p places at ``p`` payload beats a cycle, 14 for
       long segments at one beat a cycle. The five more places than the
       frozen RTL's nine cost about 2,520 cells, and the revision comes to
       about 147,600 logic cells against the size bar of 150,000.
     - ``+test=workload +seed=2`` figure ``row56_beats_per_kcycle``: 1,000
       at c55869f. Ingress unit bench cases ``payload_line`` and
       ``payload_line_long`` (2ea87e2), one beat a cycle with plans five
       cycles after acceptance, each required to take 1,000 beats per
       1,000 cycles. Ingress unit bench case ``payload_line_late_plan``
       (a67ff9f, RTL of c55869f): 16-beat segments at one beat a cycle from
       an odd cycle, every fourth header op held in the table for one, two
       or six header slots, so its plan comes 7, 9 or 17 cycles after
       acceptance and no op is taken meanwhile. ``s_axis_tready`` falls in
       48 of 2,000 cycles (976 beats per 1,000) and every byte is written.
       In a copy of the ingress with room for two beats more than the
       line's places it fails on overwritten bytes. The unit bench's
       ``backpressure`` case refuses header ops in 85% of cycles and checks
       every byte written
   * - 64
     - The interface promised 28 cycles when no output is held off and no
       other walk is in work, which does not exclude the writer. The
       first visit's bank is taken by a writer read in ``g``, by the write
       refused there in ``g + 1`` and by the next segment's partial-cell
       read in ``g + 2``, so the extractor wins it in ``g + 3`` and the first
       beat is valid after 30 cycles.
     - minor
     - The interface's condition adds that the writer holds none of the
       banks of the query's first read, and says that a writer holding them
       adds up to three cycles. The requirement's bound is without
       contention, so it is met.
     - ``+test=latency``: 27 cycles at c55869f, every start lane on both
       slot phases, no other traffic. The writer's added cycles are not
       measured
   * - 65
     - The interface's list of requests that meet still said that the
       writer goes first at a buffer bank, while a writer write now gives
       way to an extractor read.
     - minor
     - The bullet now gives the order (writer reads first, writes after
       extractor reads unless refused the cycle before, an extractor read
       that has waited three cycles first) and says that the outcome is the
       same either way.
     - none (the order does not change the outcome)

Second review of the rate revision
----------------------------------

The rate revision with rows 60 to 65 fixed was reviewed again from the
requirements, the plan and the interface alone. Cycles in the failing cases
count from the dispatch ``d`` of a walk, whose first visit is granted in
``d + 1`` and whose first beat is in the output register in ``d + 7``. The
revision's RTL is complete at c55869f, where every named top-level run and
unit case passes. A case that was planned here and never written is named
as missing in its row.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 66
     - Walk A's first query fails the header check (QR 1), and A's cells
       hold a second query to be replayed. Walk B's visit is granted two
       cycles after A's. B's cells load the window register in ``d + 7``,
       at the edge at which the fine stage sets the failed-check bit for
       A's first query, and a window load cleared that bit. If the clear
       wins, A's replayed query is sent behind an invalid one. If the set
       wins, the bit stays set until the window loads again, and a valid
       replay of B that follows is dropped.
     - serious
     - Every beat carries a replay bit from the coarse stage on. The fine
       stage alone writes the failed register: a first beat that fails the
       check sets it, and a first beat without the replay bit that passes
       clears it. Replayed beats are dropped while it is set, and window
       loads leave it alone.
     - ``+test=prefix`` case ``failed_then_replay`` (ab8762e): 64 pairs of
       three-beat segments. Walk A's first 17-byte query has QR set and a
       valid one behind it (first prefix in lane 0 or 30), and walk B's two
       valid 17-byte queries (lane 0 or 12) follow after 0 to 3 idle cycles
       on both slot phases. A is reset and sends nothing, both of B's
       queries leave, and the counters are checked. B's cells reach the
       window register 0 to 4 cycles after A's failed check, in the same
       edge in some pairs. The case passes on the RTL of c55869f on seeds 1
       and 2 and fails on a copy in which every window load clears the
       failed flags (A's replayed query leaves). The extractor unit bench
       cases ``failed_then_replay_0`` to ``_3`` (23f44e3) place B's visit
       by the cycle and pass at c55869f.
   * - 67
     - Two connections each send a four-beat segment every 12 cycles with
       three queries (17, 17 and 24 bytes) in the 64 bytes of one visit,
       and two more send pure ACKs between them. The interface counted 12
       cycles of walk time and nothing for a replay, so the traffic met its
       conditions. Two replays write back in ``d + 10`` and allow the
       connection's next dispatch only in ``d + 12``, which leaves no cycle
       for a bank wait. The connection's lag grows with every first-visit
       wait (13 to 41 cycles after 100 walks), until the event queue fills
       and ``s_axis_tready`` falls.
     - serious
     - The walk time is 11 cycles for the first visit and one more for each
       replay, a replay that reads only the next prefix included, so a
       connection that sends one walk time apart keeps one cycle whatever
       its replays. The interface names the 13-cycle walk in its examples.
     - Missing: the extractor unit bench case ``connection_spacing`` was not
       written. ``+test=workload +seed=2`` figure
       ``row56_beats_per_kcycle``: 1,000 at c55869f, with each connection
       sending every 12 cycles.
       The extractor unit bench case ``connection_spacing`` (the next event
       of a connection dispatched two cycles after its walk's write-back)
       was added later (23f44e3) and passes on the RTL of c55869f.
   * - 68
     - Five-beat segments each carry a 17-byte query from lane 28 and a
       75-byte query behind it, and three such connections take turns,
       each segment followed by a two-beat pure ACK. The first visit holds
       15 bytes of the second query, so it is not replayed, and its pass
       waits five cycles for its own length register. The five rewound
       cycles were charged only to a walk's first query, so the traffic
       counted 5.6 request cycles in seven beats, the bound, while the
       reader needs 10.6, and the ingress takes about 0.66 beats a cycle.
     - serious
     - The five cycles are charged to every query longer than 32 bytes whose
       length is not known when its first visit is issued, first or later.
       The interface's table gives that second visit 6.4 request cycles and
       has a row for every other further beat. The plan's traffic list
       names the case as one that does not hold the rate.
     - Missing: the extractor unit bench case ``long_later_query`` was not
       written, and no case counts the rewound request cycles of a later
       query. The unit case ``every_lane_beats`` sends later 33- and
       40-byte queries in random segments and checks only their bytes.
       The extractor unit bench case ``long_later_query`` (17 bytes from
       lane 28 and 75 behind: 16 visits for 4 walks, no rewind) was added
       later (23f44e3) and passes on the RTL of c55869f; without an empty
       cycle for a lone prefix it fails.
   * - 69
     - A 16-beat SYN (450 data bytes), or a three-beat SYN whose source
       holds ``tvalid`` low for 12 cycles before its last beat. Sent to the
       cookie unit as soon as it reached the head of the cookie side, the
       SYN reaches the ring's exit about ten cycles later, before its
       checksum verdict exists. The exit had no rule for that, so a SYN-ACK
       could leave for a SYN that then fails its checksum, or a verdict
       could be paired with the next SYN.
     - serious
     - A SYN goes to the cookie unit only once its last beat has been
       taken. Its verdict then trails it by a few cycles, inside the ten
       rounds. A two-beat SYN has its last beat by the time it reaches the
       head, so the gain over ``eb8e11e`` is kept.
     - ``+test=handshake`` cases ``long_syn`` and ``paused_syn``
       (25a8062, RTL of c55869f): 16-beat SYNs with 450 bytes of their
       client's stream (passing, with a bad checksum and three bytes
       short), and two- and three-beat SYNs paused 1 to 16 cycles before
       their last beat, each followed at once by a two-beat SYN of the
       other verdict and by other clients' queries. Every passing SYN gets
       its SYN-ACK with the bench's cookie and no failing one does, no
       query or admission leaves for a SYN's bytes, and the answered
       clients then open and send their queries, on seeds 1 and 2. In a
       copy of the RTL that sends a SYN at its first beat and lets it pass
       the exit without its verdict, each case fails on its first failing
       SYN, which gets a SYN-ACK. Ingress unit bench case ``syn_ahead``
       (e3f7757): SYNs with 450 data bytes in 16 beats and SYNs paused 12
       cycles before their last beat, passing and failing, with no cookie
       request before the last beat. The cookie unit bench holds a SYN at
       the ring's exit until its verdict (66a2b08)
   * - 70
     - Twelve-beat segments arrive back to back at one beat a cycle, the
       first beat in an odd cycle. Each header op waits a cycle for an even
       slot, so every payload beat waits 11 cycles for its plan and the
       line needs 15 places. With 14 it overflows by one on every segment,
       since segments of an even length keep the parity of their start.
     - serious
     - The line has 15 places, 4 + 10 ``p`` and one for the even-slot wait.
       Six places more than the frozen nine cost about 3,020 cells, so the
       revision comes to about 148,100 logic cells (a margin of about 1,900
       under 150,000) and the utilization to about 46.9%. A header op held
       at the wait limit leaves the table two cycles later, which the line
       does not cover; that hold already costs a header slot.
     - Ingress unit bench cases ``payload_line_odd`` and
       ``payload_line_even`` (e7ebd92): twelve-beat segments back to back
       from an odd and an even cycle with plans 5 cycles after acceptance,
       1,000 beats per 1,000 cycles with 15 places. The bench needed 13
       places when it was written, so it does not fail with 14, and it
       sends no 16-beat segments. ``+test=limits`` case ``long_segments``
       (0cea7fb, RTL of c55869f): 16 connections send 16-beat segments
       back to back at one beat a cycle in four rounds from either cycle
       parity, each with 458 bytes of which the window takes a 252-byte
       query and the next prefix. Every query leaves byte for byte, the
       fourth closes each connection with FIN-ACK, and figure
       ``long_segment_beats_per_kcycle``, which must be 1,000, is 1,000 on
       seeds 1 and 2 (887 in a copy of the RTL with the line cut to nine
       places). The case still passes with no room check on the line, so
       this traffic never fills it
   * - 71
     - The cycle model took more than 16 waiting events for a full verdict
       queue. A verdict place is used from the header op's acceptance and
       the entry can leave about 16 cycles later, so at one segment every
       three cycles about six places hold entries that cannot leave yet,
       and ``header_space`` falls with about ten events waiting: in row 56,
       six entries in flight, five events queued and five ready entries
       behind them use eleven places, while the model counted ten events
       and no loss. The interface's averaging window of 16 segments rested
       on the same count.
     - serious
     - The model counts verdict places from acceptance, lets an entry leave
       16 cycles after it, stops the ingress when its four queue places are
       full, and counts lost beats. Row 56 with lanes 0 to 26, 30 and 31
       and the opening still take 1000 beats per 1000 cycles with at most
       nine entries in the verdict and event queues. Spread lanes give 936
       to 963, lanes 27 to 29 give 697 to 717 and a registered write-back
       950 to 976. The averaging window is 10 segments, and bursts that
       meet it over 10 to 24 segments hold in the model.
     - the cycle model of the plan's Extractor rate (three seeds of 20,000
       cycles a row), whose figures are in the plan. The model itself is
       not kept in the repository. ``+test=workload +seed=2`` figure
       ``row56_beats_per_kcycle``: 1,000 at c55869f
   * - 72
     - The latency table had the class stage followed at once by the cell
       request, which makes the class stage the dispatch cycle, while the
       rate section had the class stage read a write-back of ``d + 9`` in
       ``d + 10`` and dispatch in ``d + 11``. Either the latency is 28
       cycles (31 with the writer) or the connection margin is two cycles,
       and the rejection of a registered write-back rests on a miscount.
     - minor
     - The tracking lookup is made while the event is at the head of the
       event queue, and the class register holds the result in the
       dispatch cycle ``d``, as on ``eb8e11e``, whose measured 28 cycles
       count the same stages. A write-back in ``w`` is seen by the lookup
       in ``w + 1``, and the next event is dispatched in ``w + 2``. The
       latency table names both stages and stays at 27 (30 with the
       writer), and the margin stays at one cycle.
     - ``+test=latency``: 27 cycles at c55869f. Missing: the extractor unit
       bench case ``connection_spacing`` was not written
   * - 73
     - ``QUERIES_PER_CONNECTION`` is 4 and a connection has sent three
       queries. The limit is written to 2, and a segment then completes a
       fourth query. The plan's sentence on the "at least" compare sends it
       and closes after it, while the walk's start rule starts no query at
       all, and the interface gave neither outcome.
     - minor
     - A walk of a connection whose served queries already reach the limit
       starts no query and closes the connection with FIN-ACK. The
       interface says so, and the plan's sentence is gone.
     - ``+test=limits`` case ``lowered_query_limit`` (0cea7fb, RTL of
       c55869f): the limit goes from 4 to 2 while 32 other connections'
       walks are in flight, each sending at most one query across the
       write, and then 12 connections with 0 to 3 queries served send
       among those connections' second queries. With 2 or 3 served a
       segment that is not walked is acknowledged and the walked one gets
       FIN-ACK and no query, with 1 one query and FIN-ACK, with none one
       query and an ACK, and a closed connection's next segment fails as a
       handshake, every counter checked, on seeds 1 and 2. In a copy of
       the RTL that compares the served queries with the limit for
       equality, a fourth query leaves. Extractor unit bench case
       ``lowered_limit`` (9d54dc4): a limit of 2 with 0 to 3 queries
       served, FIN-ACK and no query at the limit, one query below it, and
       counters checked, and the odd runs of ``dispatch_write_back`` (row
       84)
   * - 74
     - Walk B, with two of four queries served, has its first visit issued
       behind walk A's first query, which is longer than 32 bytes and of
       unknown length. Rewound cells were dropped before the fine stage,
       so B's cells had passed the coarse stage: its first query was
       counted as taken, then reissued and counted again, and its replayed
       second query failed the room check, closing the connection after
       three queries instead of four. B's prefix also overwrote A's length
       register before A's second beat.
     - minor
     - Rewound cells are dropped between the window register and the
       coarse stage, decided from A's length register, which is loaded in
       the cycle in which the first visit behind A is in the window
       register. A rewound prefix is never taken, counted or loaded.
     - ``+test=prefix`` case ``rewound_walk`` (ab8762e): 64 tries at a
       limit of four. Walk A's segment holds a 40-byte first query of
       unknown length from lane 0 or 5, alone or with a 17-byte query
       behind it, and walk B, with two queries served, follows after 0 to 3
       idle cycles with its third and fourth queries (17 bytes, from lane
       0, 12, 26 or 30) and a fifth. A's queries leave whole, B's third and
       fourth leave, B closes with FIN-ACK and the fifth is discarded, and
       the counters are checked. It passes on the RTL of c55869f on seeds 1
       and 2 and fails on a copy whose rewind leaves cells in flight (a
       beat of B inside A's query). Extractor unit bench cases
       ``long_first_query`` and ``long_first_query_held`` check the rewinds
       by the cycle
   * - 75
     - The interface said that one-beat queries in one 64-byte stretch of
       the stream leave on consecutive cycles, but a prefix in lane 20 and
       three 17-byte queries lie in bytes 20 to 76 while the visit reads
       bytes 0 to 63, so the third leaves six or seven cycles later. The
       cost table had no row for the third and later beats of a query of
       unknown length. The plan gave the opening as 653 and 623 cycles and
       570 visits, against 112 walks of five visits.
     - minor
     - The interface speaks of the 64 bytes that the first query's visit
       reads, and the cost table has a row for every other further beat.
       The opening figures were taken from the trace again: 560 visits,
       and on seed 1 all five slots busy in 449 of the 624 cycles from the
       first opening walk's dispatch to the last one's. Pairs of 18-byte
       queries keep an empty cycle from lane 25 only and take two visits
       from lanes 26 to 29, 2.49 request cycles on average, not 2.53.
     - none (wording and figures)

Third review of the rate revision
---------------------------------

The rate revision with rows 60 to 75 fixed was reviewed a third time from
the requirements, the plan and the interface alone. Cycles count from the
dispatch ``d`` of a walk, as in the second review. Row 80 is a case of the
frozen design that the revision's restated latency bound left out. Its fix
is open, and the interface states the case as an exception. The revision's
RTL is complete at c55869f, where every named top-level run and unit case
passes. A case that was planned here and never written is named as missing
in its row.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 76
     - One walk holds a 40-byte query Q1 from lane 0 and a 17-byte query Q2
       behind it. Q1's first visit counts its unread length as 17 and keeps
       two empty cycles. In ``d + 6`` the length register shows 40 and
       Q1's second visit is issued, but Q2's prefix lies in the first
       visit's cells, so the coarse stage replays it. ``m_axis`` carries
       Q1's first beat, Q2 and then Q1's last 8 bytes as a message of their
       own, and Q2's length overwrites Q1's. With Q1's length known from an
       earlier segment, the empty cycles after its first visit break the
       back-to-back pass and allow the same replay.
     - serious
     - A replay is made only when the query ahead ends in the beat just
       taken (its length at most 32 times the beats taken of it), and
       empty cycles are kept only after the visit that sends a query's last
       beat, a query of unread length counting as 17 bytes. The other
       visits of a pass stay back to back, and the next prefix is replayed
       from the cells of the query's last visit.
     - ``+test=prefix`` case ``long_then_replay`` (ab8762e): a 40-byte and
       a 17-byte query in one segment, first prefix in lanes 0 to 7, the
       long query's length read by its own first visit or by an earlier
       segment that brought its prefix and eight bytes, with ``m_axis``
       always ready and ready on half of the cycles (32 tries). The long
       query leaves as one message and the short one after it. It passes on
       the RTL of c55869f on seeds 1 and 2 and fails on a copy that replays
       after a long query's first beat. The extractor unit bench case
       ``long_then_replay`` (23f44e3) counts the visits.
   * - 77
     - An earlier segment read the prefix of a 40-byte query whose header
       has QR 1, so the segment that completes it issues both visits back
       to back. The fine stage fails the first beat in ``d + 6``, but the
       second beat has no replay bit and reaches the fine stage in
       ``d + 7``, before the failure reaches the slot, so 8 bytes of an
       invalid query leave with ``tlast``. A later query that a replay read
       and that takes its own pass fails the same way.
     - serious
     - While the failed register is set, the fine stage also drops every
       beat that is not a first beat. Beats carry their position, and the
       beats of one query reach the fine stage with no other beat between
       them.
     - ``+test=prefix`` case ``failed_long_query`` (ab8762e): a 40-byte
       query with QR set whose length an earlier segment read, or which a
       replay read behind a valid 17-byte query, first prefix in lanes 0 to
       21, with ``m_axis`` always ready or ready on 60% of the cycles (32
       tries). Nothing of the 40-byte query leaves, the connection is reset
       and the rest of its stream fails as a handshake. It passes on the RTL
       of c55869f on seeds 1 and 2 and fails on a copy whose failed flag
       drops only replayed beats (the 40-byte query leaves). The extractor
       unit bench case ``failed_long_query`` (23f44e3) sends the same
       shapes.
   * - 78
     - Four connections in turn send four-beat segments every 16 cycles,
       each with a 17-byte query from lane 0 and a 33-byte one behind it.
       The interface counted the 33-byte query as one replay (2.4 request
       cycles, walk time 12), so the traffic met every condition. The first
       visit keeps only one empty cycle, so the 33-byte query takes a pass
       of two visits: 5.2 request cycles in four beats, a walk time of 19,
       and about 0.77 beats a cycle at the ingress.
     - serious
     - The interface counts the queries as the plan serves them: a later
       query is replayed only from the visit that sends the last beat of
       the query before it, and only when that visit's replays cover each
       of its beats. Any other later query is counted with a first visit
       (1.4, 6) and a visit for each further beat. The plan and the
       interface give the case as one that does not hold the rate.
     - Missing: the extractor unit bench case ``two_beat_later_query`` was
       not written, and no run sends the 17- and 33-byte segment. The
       nearest case, ``two_beat_replay``, sends a 17- and a 40-byte query
       whose replays cover both beats of the second.
       The extractor unit bench case ``two_beat_later_query`` (17 and 33
       bytes from lane 0: 24 visits for 8 walks) was added later (23f44e3)
       and passes on the RTL of c55869f.
   * - 79
     - Four connections in turn each send a row 56 segment and, eight
       cycles later, a two-beat keepalive, one beat a cycle. The interface
       spaced only walked segments a walk time apart, so the traffic met
       its conditions. Each keepalive's event waits at the head of the
       event queue until its connection's walk has written back, in
       ``d + 11``, and holds every event behind it. Each 20-cycle period
       needs at least 24 cycles of dispatch, and the cycle model gives 805
       to 820 beats per 1000 cycles.
     - serious
     - The interface spaces every segment of a connection, walked or not,
       at least one walk time after the connection's previous walked
       segment. Five connections with each keepalive a walk time after its
       walked segment hold the full rate in the cycle model in all 984
       orders of a period, whatever the keepalive's release time (8 to 16
       cycles).
     - the plan's cycle model (both keepalive rows), whose figures are in
       the plan. The model itself is not kept in the repository.
       ``+test=workload +seed=2`` figure ``keepalive_beats_per_kcycle``
       (5c38d5a, RTL of c55869f): five connections in turn send row 56's
       segments, each followed 13 cycles later by a two-beat keepalive of
       its connection, over 1,000 cycles. It must reach 1,000 and gives
       1,000. The row's four connections with the keepalive 8 cycles
       behind give 809 in a copy of the bench, within the model's 805 to
       820
   * - 80
     - A client sends bytes 16 to 31 first, which are held as a range, and
       then bytes 0 to 15, whose prefix gives a 30-byte query. The filling
       segment's event is released in cycle 18. Its walk finds the query
       incomplete, and the query leaves only through the merge: the hole
       engine's read and issue (7 cycles), the merge's table trip (5), the
       merge event (1) and the extractor (9). The first beat is valid after
       40 cycles, against the requirement's 28 without contention, and
       after up to 88 when four held ranges are merged in turn.
     - serious, open
     - Open. This revision keeps the frozen path and states the case in
       the plan's latency section (40 cycles with one range held, at most
       44, 60, 75 and 88 for one to four ranges merged in turn) and in the
       interface as an exception to the 28-cycle bound, to be put to the
       customer. The case is closed by issuing the merge from the header
       result of the filling segment instead of after its event, which
       takes the engine's read and the merge's table trip off the path.
     - ``+test=latency`` case ``hole_fill`` (c1b69e9), a miss. Bytes 16 to
       31 of a 30-byte query held and bytes 0 to 15 sent, from 16 start
       lanes on both slot phases, give ``hole_fill_latency_cycles`` 41 and
       42 on seeds 1 and 2, over 40. A 40-byte query held as four adjacent
       ranges (four orders) and then filled gives
       ``hole_fill_four_ranges_latency_cycles`` 92 on both, over 88. Both
       on the RTL of c55869f. A merge event is ready a cycle after its
       table result, but the extractor's order queue registers the result
       twice before it takes the event, so the event waits two more cycles
       (one when the engine's idle cycle already holds it), which the plan
       does not count (row 91). With the plan and the interface corrected
       to 42 and 93 cycles the case holds them. The requirement's 28
       cycles stay missed, and the README gives the case as open
   * - 81
     - Two 18-byte queries from lane 26: the first counted as 17 puts the
       next prefix at 45 and 17 more bytes end at 63, so the empty cycle is
       kept, as for the 17-byte pair at lane 26. The replay finds the second
       query cut off and a visit follows. Row 75 had lane 26 take two
       visits, which gave 2.49 request cycles for the opening's 18-byte
       pairs.
     - minor
     - Lanes 25 and 26 keep the empty cycle and then take a visit (3.8
       request cycles, walk time 18), lanes 27 to 29 take two visits (2.8,
       17), so the 18-byte pairs average 2.53 request cycles and 12.84
       cycles of walk time. The opening still holds the full rate in the
       cycle model, with at most 10 entries in the two queues.
     - none (figures; the plan's cycle model)
   * - 82
     - A 40-byte first query of unknown length keeps two empty cycles after
       its first visit, so the first visit behind it is issued in ``d + 3``
       and its cells reach the window register in ``d + 8``, two cycles
       after the length register is loaded. The plan decided the rewind's
       drop in the load cycle, which would let those cells through. A bank
       wait of the first visit shifts the cycles the same way.
     - minor
     - The drop is held from the length register's load until the cells of
       the query's first further visit reach the window register, and
       every cell that arrives in between is dropped. Only a first beat
       loads the length register.
     - ``+test=prefix`` case ``rewound_walk`` (row 74, ab8762e), whose
       40-byte first query with a 17-byte one behind it keeps the two empty
       cycles, with another walk's visit behind it: passes on the RTL of
       c55869f on seeds 1 and 2. It places no bank wait on the first visit
       on purpose. Extractor unit bench cases ``long_first_query`` (rewinds
       counted, the second visit five cycles after the first grant),
       ``long_first_query_held`` (the egress held on most cycles) and
       ``held_back_visit_needed`` (38-byte first queries with grants
       refused in 30% of cycles) drop rewound cells and check every query
   * - 83
     - The interface's table charged a replay to the first visit of a
       40-byte query of unknown length (23 bytes follow it when counted as
       17), which gives 8.8 request cycles and 18 of walk time, while its
       text and the plan gave 7.8. The empty cycle lies among the five
       rewound cycles.
     - minor
     - The replay row is counted only for the visit that sends the last
       beat of the query before it, the rule of row 76, so the table gives
       7.8 and a walk time of 17.
     - none (wording)
   * - 84
     - A silent close, a split prefix, a FIN without a walk or a walk at a
       lowered query limit writes its tracking entry and takes a descriptor
       place at dispatch. Dispatched in the cycle in which another walk's
       end reaches its slot, it makes two write-backs and two places in one
       cycle, and the plan gave neither an order nor a stall.
     - minor
     - The tracking table takes one walk write a cycle beside an
       allocation. A walk's write-back goes first, because it carries the
       connection margin, and an event that writes at dispatch stays in the
       class register for a cycle. Walks that wait for a place write back
       oldest first, one a cycle.
     - extractor unit bench case ``dispatch_write_back`` (e60d121), runs
       0 to 63: an RST and a lowered-limit walk each reaching the head of
       the event queue in the cycle of another connection's write-back,
       swept over the spacing, both entries written, places, deltas and
       finishes in write-back order

Trace of the rate revision
--------------------------

With its RTL in, the rate revision lost beats on both workload runs (964
and 972 beats per 1000 cycles) and on row 56's traffic (996). A private
trace of the testbench on the branch found every lost beat and the plan
faults below. Changes A, B and C are those of the plan's Extractor rate.
The covering runs pass in the traced copy with all three changes (1000
beats and 500 segments per 1000 cycles on both seeds, 1000 on row 56). A is
in the RTL at 0397771 and B and C at 9d54dc4, and at c55869f the covering
runs give the same figures.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 85
     - Seed 1 of the workload, cycle 1986: the verdict queue holds 11
       entries and ``header_space`` is low while its head waits for a
       writer report that comes 20 cycles after the header op's
       acceptance. Writes gave way to visits, so the writer was refused in
       274 and 304 cycles of the window, and its reports came 13 to 29
       cycles after the acceptance. At the workload's one segment in two
       cycles an entry held its place about 14 cycles, seven places. The
       plan counted only the visit's shorter wait, and its verdict-queue
       analysis was made at row 56's one segment in three cycles. The
       queue was the first cause of 100 and 70 lost beats.
     - serious
     - A: the writer goes first again, and an extractor request that has
       waited three cycles wins. Reports come 13 to 20 cycles after the
       acceptance. The plan's verdict-queue analysis is made at one
       segment in two cycles.
     - ``+test=workload``, seeds 1 and 2: 1,000 beats and 500 segments per
       1,000 cycles at c55869f. The reassembly unit bench's arbiter cases
       went out with the order they tested (0397771), and its case
       ``banks`` checks the order that stays: the writer first, and an
       extractor read that has waited three cycles granted, one access in
       four under a writer flood
   * - 86
     - Seed 1, cycles 1546 to 1726: each of the 112 opened connections
       sends a 10-byte segment whose prefix (stream byte 40) no walk has
       read, one every two cycles. Each takes a walk that only reads the
       prefix, writes back in ``d + 8`` or ``d + 9`` behind a writer read,
       finishes two cycles later and frees its slot a cycle after that:
       11 or 12 cycles. Five slots carry 0.42 walks a cycle against 0.5,
       the event queue fills and 16 two-beat segments are lost. The plan
       never counted these walks, and their walk time of 11 for two beats
       breaks the interface's own bound of four times the beats.
     - serious
     - B: a write-back goes straight into an idle finish register, and a
       slot is free in its own finish cycle, so such a walk holds its slot
       9 cycles, 10 with a bank wait. The interface counts a first visit
       as 9 cycles of walk time, allows 4.5 times the beats and asks for
       the walk time and two cycles between a connection's segments. The
       margin stays thin (plan, Extractor rate).
     - ``+test=workload``, seeds 1 and 2: 1,000 beats and 500 segments per
       1,000 cycles at c55869f
   * - 87
     - In the workload's steady part a walk completes a query of known
       length and finds the next query's prefix with fewer than 17 of its
       bytes after it in the visit's cells. No empty cycle is kept, so a
       second pass reads the prefix alone: the walk writes back in
       ``d + 15`` to ``d + 17`` and holds its slot 17 to 25 cycles. All
       five slots are busy in 571 and 644 cycles of the window, and a full
       event queue loses 38 and 35 beats.
     - serious
     - C: the visit that sends a query's last beat keeps an empty cycle
       whenever another prefix lies in its cells, and the replay reads it.
       Row 56's pairs from lanes 27 to 29 then cost 3.8 request cycles
       instead of 2.8. That traffic is outside the interface's conditions
       with or without C.
     - ``+test=workload``, seeds 1 and 2, and ``+test=workload +seed=2``
       figure ``row56_beats_per_kcycle``: 1,000 beats and 500 segments,
       and 1,000 on row 56, at c55869f. The bench's row 56 traffic has no
       first prefix in lanes 27 to 29, so the cost of C there is not
       measured
   * - 88
     - A walk in a slot sets up its next pass in a cycle in which the head
       event is a walk and a slot is free. The RTL holds the dispatch for
       that cycle (``walk_free = free_any & !setup_from_slot``), which the
       plan does not state and neither its counts nor the cycle model
       charge. On the revision's first RTL a walk waited this way in 77
       and 79 cycles of the window, never the first cause of a lost beat.
     - minor
     - Text: the plan states the stall. With C it is met in 0 and 1
       cycles.
     - none (wording); ``+test=workload``, which passes at c55869f
   * - 89
     - The pipeline model at the revision's limits: a merge waits behind
       header ops of its own row until the count reaches 16 cycles, and
       then two header ops of another bank, which are not held, take the
       next slots while the bank's write buffer drains. The merge is
       admitted after 20 cycles, one more than the plan's bound of 19.
     - minor
     - Text: the plan states 20 cycles.
     - ``make model``: ``pipeline`` passes at 20 and ``pipeline_short``
       fails at 19
   * - 90
     - The sources model at 16 and 32: an aging op holds the count for 12
       cycles, a late sweep with two rows in the bank freezes it for 5,
       the bank's header ops take every slot up to the limit at 25 cycles,
       and then header ops of other banks take the slots while an aging op
       and rollbacks right behind ops of their own row take the bank's free
       cycles. A delta waits 69 cycles and a reassembly op 83, above the
       table unit bench's provisional 64 and 76.
     - minor (no requirement sets these bounds)
     - The plan and the table unit bench take the model's bounds (83, 69
       and 40 cycles). Admitting no other internal op to the bank once the
       followed op has waited the limit would bring them near the limit,
       but is not modelled and not made.
     - ``make model`` sources copies at limits 4 and 8, one run per source
       at 16 and 32 (78, 46 and 6 minutes); the table unit bench at the
       new bounds, whose case ``reassembly_worst`` replays the trace of
       ``sources_reassembly_short`` at 16 and 32 (100 steps, four aging
       ops on blocks of rows 40 to 43) and sees the merge wait 83 cycles
   * - 91
     - The ``+test=latency`` case ``hole_fill`` at c1b69e9 measured 41 and
       42 cycles with one held range and 92 with four merged in turn,
       against the plan's and the interface's 40 and 88. A merge event is
       offered a cycle after its table result, but the extractor takes it
       only once its order place in the tracking table is known, two
       registers later. The plan's count of the merge path left that wait
       out.
     - minor (the case already misses the requirement, row 80)
     - The plan's table of the merge path has the two cycles, and the
       plan and the interface give 42 cycles with one range held and 46,
       63, 79 and 93 with one to four merged in turn (the idle cycle of
       the engine hides one of the two for every merge but the last). The
       bench holds the case to 42 and 93. The fix of row 80 removes the
       merge path from the latency altogether.
     - ``+test=latency`` case ``hole_fill`` against 42 and 93 cycles
   * - 92
     - One flow sends header ops at the full rate with a delta always
       waiting, so every sweep row waits the 32-cycle limit and a pass
       takes 9,728 cycles. If nearly every CB of the table turned old
       during that pass, each aged CB adds up to 5.4 cycles (row 32 of the
       table unit bench, eight aged CBs, 81 cycles), and the pass takes
       about 256 x 81 = 20,736 cycles. At the shortest epoch of 1,024
       cycles and an age limit of 12 the margin is 19 epochs (19,456
       cycles). A CB that turned old just after the sweep left its row is
       then 32.25 epochs old when its row is read again, its age has
       wrapped, and it is freed about 12 epochs late, against the
       interface's bound of one sweep pass after the limit.
     - moderate, open
     - Open. The plan states the margin and the load that breaks it. The
       fix is to hold ``EPOCH_CYCLES`` from 2,048, which doubles the
       margin to 38,912 cycles, with the register, the interface and the
       ``+test=ahb`` case that checks the held value changed together with
       the next RTL change.
     - None yet. The table unit bench ages 12 CBs, and the row's case was
       worked out from its row times, not run
   * - 93
     - Cycle 899 a SYN, 909 to 911 its handshake ACK with a 30-byte query,
       1001 and 1002 an RST at ``rcv_nxt``, and 1003 to 1006 the same
       flow's handshake ACK for a new ISN with a 58-byte query. The RST's
       header op left the CB open until the extractor's silent close
       reached the table, about 12 cycles later and without bound while an
       output held the extractor back. The ACK met the old CB, was counted
       in ``OUTSIDE`` and opened nothing.
     - serious
     - The RST's header op frees the CB and its holes. The extent stays
       taken until the silent close, which carries it and only releases
       it, because walks of the old connection can still read it (plan,
       Closes by RST). The RST's event sends the close also when it failed,
       was voided or meets a close in work. A flow that sends handshake
       ACKs and RSTs at ``rcv_nxt`` in turn frees its slot once in four
       cycles, which wrapped a two-bit incarnation count within 16 cycles.
       The count is 7 bits, above the plan's bound of 117 frees between an
       internal op's snapshot and its second stage (plan, Internal ops).
     - ``+test=handshake`` case ``rst_then_reopen``; table unit bench cases
       ``rst_reopen``, ``rst_incarnation_wrap`` (117 frees at the full
       header rate, and a late rollback, merge and FIN close of the first
       connection after 4, 8, 16, 32, 64 and 117 of them), ``rst_churn``
       and ``rst_churn_aging``; extractor
       unit bench case ``rst_releases_extent``; the reassembly unit bench's
       allocator check of a release by a header result

Review of the RST free
----------------------

The change of row 93, in which an RST at ``rcv_nxt`` frees its CB in the
header op, was reviewed from the requirements, the plan and the interface
alone. The reviewer's case of a flow that churns its slot faster than a
two-bit count covers is row 93's, and the 7-bit count closes it. The other
findings are below. Rows 94 and 96 are fixed by the change reviewed in the
next table. Row 95 keeps the outcome that the interface gives.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 94
     - A connection holds 10 bytes of a query. Its next segment at
       ``rcv_nxt`` arrives corrupted, with the RST flag set and a failing
       checksum. The header op frees the CB, the RST's rollback misses the
       free CB, and the silent close releases the held bytes. The intact
       retransmission then finds a free slot, is taken as a handshake ACK
       with the ISN one below its sequence number and fails its cookie, so
       the query is lost and every retransmission counts ``COOKIE_FAIL``.
     - serious
     - The table reads an RST's checksum verdict from the ingress ring in
       its first stage, and holds an RST at issue while its frame still has
       beats to come. A failed RST writes nothing, is not tracked and sends
       no silent close, so the connection stays open.
     - ``+test=checksum`` case ``rst_checksum_fail`` (bad checksum field
       and a flipped header bit, 20 to 300 cycles before the resend,
       outputs ready and held off); table unit cases
       ``tag_alias_rst_failed`` and ``rst_churn`` (the ring shows the wrong
       verdict until the latest cycle that the ingress writes it); ingress
       unit case ``rst_verdict`` (the ring checked at the table's read)
   * - 95
     - Segment S1 (20 bytes at ``rcv_nxt`` N) fails its checksum, and an RST
       at N + 20 follows before the verdict. The RST meets the speculative
       ``rcv_nxt`` and frees the CB, and S1's rollback misses it. The
       intact S1 then fails its cookie as in row 94.
     - moderate
     - Kept. The interface gives both outcomes under Requests that meet:
       the RST frees the connection if it is applied before the rollback,
       and is ignored (``OUTSIDE``) otherwise.
     - None
   * - 96
     - Flows P (tag T) and Q (tag T with a low bit flipped) share an index.
       Internal ops find their CB by the tag with the incarnation folded
       into its low bits, so an op of P at incarnation i matches Q's CB at
       the incarnation that folds to the same tag. A late rollback, merge
       or delta of P then changes Q. The RST free makes late ops of a freed
       connection common, and the 7-bit count widens the range of tags that
       can alias.
     - serious
     - Snapshots, internal ops, verdict entries and extractor entries carry
       a 23-bit connection tag, the incarnation above the flow tag, and
       internal ops compare all of it.
     - ``+test=handshake`` case ``late_update_alias``; table unit case
       ``tag_alias_rst_failed``
   * - 97
     - RST, then a handshake ACK without data, then another RST. The plan
       says that the freed CB keeps its fields and does not say which ones
       an open writes, so the old extent, queries served and the admitted
       bit could carry over to the new connection.
     - serious as planned
     - The plan now states that an open writes every field but the
       incarnation and the hole slots, whose count it sets to zero. The
       RTL did so already.
     - ``+test=handshake`` case ``rst_then_reopen`` (admission and the
       follow-up query of the new connection); table unit case
       ``rst_reopen``
   * - 98
     - All 128 extents are taken and one connection is closed by an RST. A
       new flow's handshake ACK with data that comes before the RST's
       silent close is dropped (``NO_EXTENT``), with 127 connections open.
     - minor
     - The interface states that the extent of a connection freed by an
       RST is free once the extractor has ended its walks.
     - None
   * - 99
     - Bytes 100 to 199 are held, and bytes 0 to 99 and then an RST at 200
       arrive back to back. The RST is at ``rcv_nxt`` only if the merge is
       applied first. Aging can also free the CB just before the RST.
     - minor
     - The interface states both outcomes under Requests that meet.
     - None

Review of the RST verdict and the connection tag
------------------------------------------------

The fixes of rows 94 and 96 were reviewed from the requirements, the plan
and the interface alone, when the RST's header op still waited in the
ingress for its verdict. Rows 100 to 110 are the findings. Where the fix is
a statement in the plan or the interface, the RTL already did what the
statement says.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 100
     - An RST without ACK, then an RST+ACK at ``rcv_nxt``. If the verdict
       ring held a verdict for every frame, the first one's would never
       leave and the RST+ACK would wait for good.
     - serious as planned
     - The plan states that the ring holds the verdicts of header ops only,
       that a verdict leaves once its op is accepted, and that the RST's
       verdict still goes on to the verdict queue.
     - ingress unit case ``rst_verdict`` (RSTs among data frames, checked
       counts and verdicts)
   * - 101
     - Two-beat segments every second cycle with RSTs mixed in. Each RST
       leaves three cycles late and is taken up to four cycles late, and
       the segments behind it wait as long, so an RST flood lowers the
       header rate.
     - moderate
     - Fixed. The RST's op leaves at its normal time and the table reads
       its verdict in the first stage (row 94), so an RST costs the header
       path no more than another segment of its length.
     - ``+test=latency`` cases ``rst_flood`` (1,500 RSTs back to back,
       3,000 beats in 3,000 cycles) and ``rst_close_rate``
   * - 102
     - An RST of one connection, then two cycles later a segment of
       another that completes a query. Its header op is taken up to four
       cycles late, so the query can take 31 cycles instead of 28.
     - moderate
     - Fixed with row 101. The latency bound has no RST exception.
     - ``+test=latency`` case ``rst_latency`` (160 cases, at most 28
       cycles)
   * - 103
     - A data segment fails its checksum, then a failed RST at its end,
       or an RST+FIN at ``rcv_nxt``. If the extractor keyed the silent
       close on a failed or voided RST, or on ``fin``, it would release a
       live extent or none.
     - serious as planned
     - The plan states that a failed RST reports ``rst``, ``fin`` and
       ``carried`` low and writes no epoch, that a passing RST sets
       ``rst`` alone, and that the silent close is keyed on ``rst``.
     - table unit cases ``rst_churn`` and ``tag_alias_rst_failed``
   * - 104
     - An RST+ACK with three payload beats, then a data segment. If the
       writer popped the RST's beats by its payload length, it would take
       the next segment's.
     - serious as planned
     - The plan states that the delay line keeps no payload of an RST and
       that the writer takes it as a segment without payload.
     - ingress unit case ``rst_verdict`` (RSTs of 12 to 1,400 bytes,
       following bytes checked)
   * - 105
     - A segment fails its checksum and an RST at its end follows two or
       40 cycles later. The outcome depends on whether the RST or the
       rollback is applied first, and the interface did not list it.
     - moderate
     - The interface lists both outcomes under Requests that meet (row 95).
     - None
   * - 106
     - A long or paused RST whose cookie verdict reaches the verdict queue
       before the RST's entry.
     - minor
     - The plan states that an early cookie verdict waits in order, as it
       can behind an op held by the table.
     - None
   * - 107
     - An RST and a held header slot together delay the payload beats of
       the segments behind them beyond the delay line's spare places.
     - minor
     - Fixed with row 101, since an RST no longer delays the ops behind it.
     - ``+test=latency`` case ``rst_close_rate``
   * - 108
     - Flow A closes and flow B of the same index sends a handshake ACK
       with a bad cookie. If the open's snapshot showed A's tag, B's
       ``drop_open`` rollback would miss B's CB.
     - serious as planned
     - The plan states that a snapshot shows the written CB, so the
       rollback carries B's tag and the count of the open.
     - table unit case ``rst_churn`` (random ``drop_open`` rollbacks of
       reopened blocks against the bench's model)
   * - 109
     - The 23-bit tag widens about 90 registers by 7 bits.
     - minor
     - Synthesis grew by 1,020 cells (run 24). The index and the count
       alone would identify a connection within the count's bound, but
       the flow tag is kept so that every compare stays one equality.
     - None
   * - 110
     - The Murphi stream model has no closes, no second connection and
       no reopen, so the RST free and the tag are not model-checked.
     - moderate, open
     - Open. A model with one RST, a failing segment before it, a reopen
       and a 2-bit count would check the single release of the extent and
       that no stale op applies.
     - None yet

Review of the verdict read in the table
---------------------------------------

The fix of rows 101 and 102, in which the table reads an RST's verdict from
the ingress ring, was reviewed from the requirements, the plan and the
interface alone. Rows 111 to 117 are the findings. Where the fix is a
statement in the plan or the interface, the RTL already did what the
statement says unless the row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 111
     - A three-beat RST at ``rcv_nxt`` with a bad checksum is accepted in
       the cycle in which the port takes its last beat. Counted in port
       cycles, "beats to come" is already false at issue, the first stage
       reads the slot a cycle before the verdict is written and finds op
       n-8's passing verdict, and the connection is freed. The same
       happens to a two-beat RST with a one-cycle pause.
     - serious as planned
     - The plan states the flag in the parser's cycles: it is set at the
       op's load while the op's own last beat has not reached the parser
       and cleared by that beat, so the earliest issue is two cycles after
       the port takes the last beat.
     - ingress unit case ``rst_verdict`` (RSTs of 0 to 1,400 bytes with
       random pauses, the ring checked at the table's read); table unit
       case ``rst_churn``
   * - 112
     - A two-beat RST is accepted in the cycle in which the port takes the
       first beat of a 20-beat data frame. If the flag followed that
       frame, the RST would be held until its end, whose op could not be
       accepted meanwhile, and the payload line would fill: a deadlock.
     - serious as planned
     - The plan states that only the newest frame can be open and that the
       flag is taken from the op's own queue entry at its load.
     - ingress unit case ``rst_verdict`` (RSTs among data frames of up to
       60 bytes); a block case with a 20-beat frame behind a two-beat RST
       was not written
   * - 113
     - 600 connections opened without data send RSTs at ``rcv_nxt`` back
       to back. Each close sends the table a silent-close update, about
       one every two cycles, while header ops fill every header slot, and
       the table takes internal ops only in the other cycles, less those
       that meet a header op's bank. The 1,200 beats take 1,382 cycles
       (1,219 with 10 bytes held in each connection). The RTL of
       ``cf56bca``, before any change of the RST, gives the same figures,
       and with one RST to a free slot between closes no beat is held off.
     - moderate
     - The silent close sends the table no op. The extractor returns the
       RST's extent to the allocator at the event's dispatch, when no walk
       of the connection is in work, and a block without an extent releases
       nothing. The table lost ``CLOSE_SILENT`` and its release-only
       update. The committed case takes 1,364 and 1,361 cycles on
       ``1ca578f`` (``s_axis_tready`` low in 164 and 161) and 1,200 in
       both from ``d17c863``, and the interface has no rate condition on
       RSTs.
     - ``+test=latency`` case ``rst_close_burst`` (600 closes, then 600
       with 128 extents held); extractor unit case ``rst_close_run``
   * - 114
     - A connection has ``rcv_nxt`` 100 and bytes 150 to 159 held. An RST
       at 120 with a bad checksum comes, then bytes 100 to 149. The
       interface's checksum rule drops every held range, its RST rule keeps
       the connection as it was.
     - moderate as written
     - The interface's checksum rule now excepts RSTs, and the plan states
       that a failed RST anywhere is not tracked and gets no rollback, so
       the ACK is of 160.
     - table unit case ``rst_churn`` (random RSTs at and away from
       ``rcv_nxt``, one in four failing, against the bench's model)
   * - 115
     - A delta of the connection is admitted one cycle behind a failed RST
       at ``rcv_nxt`` and takes the CB by the bypass.
     - minor as planned
     - The plan states that a failed RST's CB passes through the result
       register and the bypass unchanged.
     - table unit case ``rst_churn`` (bypass and result-register counts in
       its report)
   * - 116
     - ``header_space`` is low for 20 cycles with five header ops waiting
       in front of the table, and their cookie verdicts all arrive first.
       The plan counted places only from acceptance.
     - minor as planned
     - The plan states that cookie verdicts wait in a stream of 32 of their
       own, apart from the places.
     - None. No unit case delivers cookie verdicts ahead of their
       entries.
   * - 117
     - The hold at issue reads a flag from the ingress, across the die,
       on the table's issue path.
     - moderate
     - The table keeps its own copy of the flag beside its entry register,
       set at the take and cleared by ``frame_end``, both registered
       signals (516db5a).
     - table unit case ``rst_churn`` (with the hold taken out it fails)


Review of the extent release by the extractor
---------------------------------------------

The fix of row 113, in which the extractor returns an RST's extent to the
allocator and the close sends the table no op, was reviewed from the
requirements, the plan and the interface alone. Rows 118 to 121 are the
findings. The review worked the old connection's walks, deltas, rollbacks,
merges and aging through the change and found no double release and no
read of a released extent, and the incarnation bounds unchanged.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 118
     - Connection C holds extent X and its walk stores a known length of
       40 for X. An RST at ``rcv_nxt`` closes C, and X goes to connection M
       whose initial sequence number puts its first unconsumed byte on the
       stored one. The plan said only that a release reported in an
       internal result clears the store, and did not say when the store is
       written, so M could start with C's length and never send its query.
     - moderate as written
     - The plan states that the store is written in the cycle after the
       write-back, that both kinds of release clear it, that a clear wins
       over a write in the same cycle, and that the RST's event is
       dispatched no earlier than the last walk's write-back. The RTL of
       ``d17c863`` does this (extractor tracking table).
     - None. No unit case holds C's walk behind full delta slots and
       reuses X with a matching first byte.
   * - 119
     - 128 extents are held and an RST closes a connection whose walks
       ended long before. A data segment of another connection arrives
       four cycles after the RST. The interface freed the extent "once the
       extractor has ended the connection's walks", which a reference model
       takes as met, while the block releases it only after the RST's event
       is dispatched and offers it four cycles later.
     - minor
     - The interface says that the extent comes free once the extractor
       has taken up the RST, and that in between the outcome for such a
       segment is free. No bound from the RST's last beat is given.
     - None
   * - 120
     - The release of an RST's extent and an internal result's release of
       another extent land in the same cycle, for example in one group of
       the allocator's summary. ``rst_close_burst`` has no internal
       releases.
     - minor
     - None in the design. The reassembly bench takes an RST's extent back
       in the cycle of a table release, but not in the same group nor with
       every extent taken.
     - reassembly unit case for the same cycle, partial
   * - 121
     - RST closes mixed with walks that carry deltas while all six
       descriptor places are busy. The silent close still takes a place,
       which an ACK or retire without a walk does not always do, and no
       case shows the rate there.
     - minor
     - None. ``rst_close_rate`` (closes among full-rate traffic) is the
       nearest case and passes.
     - ``+test=latency`` case ``rst_close_rate``, partial

Review of the close by FIN
--------------------------

A change of the plan let a FIN without data at ``rcv_nxt`` free its
connection in its own header op, like an RST there, with the extractor
returning the extent, so that such a close sent the table no delta
(521444f to 065a3b8). It was reviewed from the requirements and the changed
plan and interface alone. Rows 122 to 127 are the findings. Row 122 is a
fault that the change itself brought, so the change was withdrawn (revert
of 447d102), and a FIN without data at ``rcv_nxt`` again closes by a delta.
The cases below are in the testbench as runs of their own
(``+test=NAME``), outside design.json's run list, because the mutant check
needs every listed run to pass.

The review found the rest of the change sound. FINs held at issue until
their last beat (three and four beats, a VLAN tag, 40 option bytes) kept a
query behind them within 27 cycles, and 600 three-beat FINs took 1,800
cycles with ``s_axis_tready`` never low (``review_fin_long``). The old
incarnation in the snapshot made every later rollback, merge, consumption
and walk close miss, so each extent and each set of holes came back once.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 122
     - A connection holds bytes 0 to 9 of a 30-byte query. The client
       sends bytes 10 to 31 with a bad checksum and at once a FIN without
       data at 32. The FIN's op finds ``rcv_nxt`` at 32, which the failed
       segment advanced before its verdict, passes its own checksum and
       frees the connection. The rollback misses, the FIN gets no FIN-ACK,
       and the client's resent bytes and FIN meet a free slot and fail
       their cookie, so the query is lost (interface, Ingress step 2 and
       Connections; RFC 9293, section 3.10.7.4). Shown on 065a3b8, passes
       on 0814703.
     - moderate
     - The change is withdrawn. A later attempt frees in the FIN's header
       op only when no failed verdict of a header op is still pending
       (a count kept by the ingress from the ring write until the entry
       leaves the verdict queue), and closes by delta otherwise.
     - ``+test=review_fin_rollback``, which passes on the present RTL
   * - 123
     - Back-to-back two-beat FIN+ACKs that each carry a prefix and 4 bytes
       (1.4 request cycles, walk time 9, within the interface's
       conditions) each close by a ``CLOSE_FIN`` delta; 1,200 beats take
       1,379 cycles with ``s_axis_tready`` low in 179. 128 segments that
       each complete a query and consume by delta, with or without FIN,
       take 275 to 283 cycles for 256 beats. Any delta at one every two
       segments holds the ingress off, while the interface's conditions
       count request cycles and walk times but not deltas (interface,
       Queries; requirements, one segment header every two cycles). Not
       brought by the change: the same on 0814703.
     - moderate
     - None yet. Either the interface bounds the segments that send a
       delta, measured with these cases, or a FIN with data and a
       completing segment free or consume in their header op when their
       verdict is already in the ring.
     - ``+test=review_fin_data_burst``, ``review_query_burst`` and
       ``review_fin_query_burst``, which fail on the present RTL
   * - 124
     - After a close, the client's final ACK of the FIN-ACK (RFC 9293,
       section 3.6), and a duplicated FIN, data or RST of the flow, meet a
       free slot. A FIN or data segment opens it and fails its cookie
       (``COOKIE_FAIL``, defined as handshake ACKs with a bad cookie) and
       holds it until the rollback, and an RST counts as ``UNKNOWN``.
       Found by reasoning; the bench's model agrees with the RTL.
     - minor
     - None yet. The interface's counter table states these counts, or the
       table does not open a slot for a segment with FIN alone.
     - None
   * - 125
     - A walk learns a 40-byte length from 10 bytes, a write of
       ``MAX_QUERY_LENGTH`` to 30 completes while that event's tracking
       entry is live, and a FIN without data follows. The limit change
       empties only the per-extent store, so the live entry keeps its
       length, the FIN is not walked and gets a FIN-ACK, where the
       interface (Queries) says the next segment is walked and the walk
       reads the prefix again. Found by reasoning.
     - minor
     - None yet. The limit change also clears the live entries' known
       length, or the interface states both outcomes.
     - None
   * - 126
     - The Murphi stream model has no close, no reopen and no second free
       path, so a fault like row 122 is not model-checked (as row 110).
     - moderate
     - None yet. The stream model gains one close in the header op, one
       failing earlier segment, one reopen and a 2-bit incarnation.
     - None
   * - 127
     - The verification plan had no case for a FIN behind a failed
       segment, for FIN-with-data bursts or for FINs longer than two beats.
     - minor
     - The review's cases are in the testbench as runs of their own.
     - ``+test=review_fin_rollback``, ``review_fin_long`` and the cases
       of row 123

Review of the close by FIN in the header op
-------------------------------------------

The close by FIN came back with two changes against rows 122 and 123: a
two-beat FIN with data also frees its CB in its header op, and no FIN frees
its CB while a failed checksum verdict waits for its rollback. The changed
plan and interface were reviewed from the requirements and those documents
alone. Rows 128 to 134 are the findings. Rows 128, 129 and 132 to 134 were
faults of the documents, which are corrected; the RTL of 2a2c700 already
behaves as corrected. Row 130 is open.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 128
     - As written, a two-beat ACK+FIN with data to a free slot opens the
       CB, takes an extent and frees the CB in the same op. Its cookie
       then fails, the rollback misses the free CB and no rule returns the
       extent, so 128 forged frames leave every later data segment at
       ``NO_EXTENT`` until a core reset.
     - serious as written
     - The plan states that a FIN that opens a free CB never frees it in
       the same op, so the failed cookie's rollback frees the CB and the
       extent. The table frees only a found CB, so the RTL does so.
     - ``+test=checksum`` case ``fin_open_bad_cookie``: 130 forged frames
       20 cycles apart, then 128 connections with data all open
   * - 129
     - With row 128's open and free in one op, one flow could free its
       slot in every header slot, 234 frees in the merge's worst wait
       against the 7-bit incarnation count, so a stale merge could meet a
       reopened connection.
     - moderate as written
     - Row 128's rule keeps two ops a free and the bound of 117 frees.
     - As row 128
   * - 130
     - ``failure_pending`` is one flag for the block. Each checksum failure
       holds it for about 20 cycles, from the ring write until its entry
       leaves after the rollback, so one failed frame of any flow every 20
       cycles sends every FIN back to the close by delta and a FIN burst
       holds the ingress off again. The rate conditions say nothing of
       checksum failures.
     - moderate
     - None yet. The flag can be kept per connection index or per bank,
       since a rollback changes only its own CB.
     - None
   * - 131
     - The interface freed a FIN with data later only in frames of more
       than 64 bytes. The plan's rule is the frame's end at issue, so a
       paused two-beat FIN closes by a delta and a three-beat FIN whose op
       waits a cycle for its slot frees its CB. The plan's "holds a range"
       and the interface's "meets a held range" also differed.
     - moderate
     - The interface leaves the order free for a FIN with data of more
       than two beats or with a pause, and for any FIN near a checksum
       failure. Both documents say "holds a range".
     - None
   * - 132
     - A FIN whose data runs past the right edge never reaches its end, so
       it is never counted, yet both documents said it closes later by a
       delta.
     - minor
     - Both documents say that such a FIN is not taken and is sent again.
     - None
   * - 133
     - The descriptor place of a walked FIN that freed its CB was not
       specified. If it waited for a delta, the next walk's delta would be
       counted as its own and that connection's ACK would stall.
     - minor
     - The plan states that the write-back of such a walk takes its place
       already marked returned, as the RTL does.
     - ``+test=latency`` case ``walked_fin_order``
   * - 134
     - A resent FIN with data that ends exactly at ``rcv_nxt`` (all of its
       data a duplicate) is taken as a duplicate and its FIN is not
       counted, while the plan counts a FIN when the segment's end equals
       ``rcv_nxt``. Not brought by the change. The review read it as an
       extent taken for a duplicate, which the table does not do.
     - minor
     - None yet. Either the plan says that a duplicate's FIN is not
       counted, or the table counts it.
     - None
