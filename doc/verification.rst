Verification
============

The top-level testbench (``tb/toe_tb.sv``, top ``toe_tb``) is written from
the interface specification alone. It plays the TCP clients, builds real
Ethernet, IPv4 and TCP frames with their checksums and fills ``tuser`` as the
upstream parser would. A connection model in the bench works out, in arrival
order, what the block must do with each segment, so every query on
``m_axis``, every response descriptor, every admission message and every
counter is predicted and checked. The flow hash (Toeplitz) and the cookie
(SipHash-2-4) are computed in the bench, so flows are chosen with distinct or
deliberately equal connection indices, and every cookie on a SYN-ACK is
compared with the bench's own value.

Bench structure
---------------

- The bench drives every input and samples every output on the falling edge
  of its clock, which keeps it free of races with the block's gated clocks.
  Reset pins change a quarter period after a rising edge.
- The frame source offers a beat every cycle when it has one and holds it
  while ``s_axis_tready`` is low. Later beats carry junk in ``tuser``.
- The three sinks take a ready probability and a stall window each, so any
  output can be held off at random or for a long time. A sink checks that a
  held-off beat stays valid and unchanged.
- The AHB-Lite master is one process with a transfer queue. It pipelines
  address phases behind data phases and checks the two-cycle ERROR response.
  In the register run its idle cycles carry junk address and control.
- Descriptors are matched per connection in order, queries per connection in
  order with every byte, ``tkeep``, ``tlast`` and ``tuser`` field, and
  admissions by connection index.
- The ACK window is checked exactly when the segment completed a query.
  Otherwise it may come from a snapshot older than the bench's model, so it
  must lie between the value implied by the last descriptor the client had
  seen and the exact value.
- The interface lists no ACK for a hole merge, so the bench takes one where
  it fits the connection's state and skips it otherwise.
- A client never sends beyond the right edge that the block last advertised
  while consumption is still in flight, because the outcome would then
  depend on internal timing. The bench stops with a sequencing error if a
  test tries.
- A run ends by waiting until every expected output has been seen and the
  outputs stay quiet, then reads all 16 counters over AHB.

Every run has a watchdog. A run prints ``BENCH PASS`` as its last line, or
``BENCH FAIL`` with the first mismatch.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Plusargs
     - What it checks
     - Review findings
   * - ``+test=workload``
     - 112 clients in round robin at two-beat segments of 10 payload bytes
       every second cycle, with handshakes, two queries in each first
       segment, queries over several segments and a close after six
       queries. Stream offsets are equal across the first clients. Prints
       ``FIGURE beats_per_kcycle`` and ``FIGURE segments_per_kcycle`` over
       4,000 cycles and fails below 1,000 and 500. It is the power run.
     - 3, 9
   * - ``+test=latency``
     - Uncontended single-query segments of two and three beats, and
       handshake ACKs that carry the query. Prints
       ``FIGURE uncontended_latency_cycles`` (worst case, last ingress beat
       to first egress beat) and fails above 28.
     - 1
   * - ``+test=handshake``
     - SYN-ACK fields on every resolver, with TCP options and a VLAN tag, a
       SYN repeated on an open connection, a bad cookie with a follower and
       a later segment, a key select change with old cookies valid until
       the secret is rewritten, a collision until the first flow closes,
       unknown frames and frames for no resolver.
     -
   * - ``+test=reorder``
     - Four holes and a fifth range past the limit (``OUTSIDE``), merges one
       by one and in a chain, duplicates, partial overlap, overlapping holes,
       a range at the right edge and an in-order segment cut at it.
     - 6
   * - ``+test=checksum``
     - A failure with later segments in flight and their resends, a first
       query completed by a voided segment, the three rollback cases, a
       corrupted retransmission over a held range, a bad range with a good
       segment right behind it, a corrupted handshake ACK, a short frame and
       a corrupted SYN.
     - 6
   * - ``+test=prefix``
     - Four queries in one segment, one query over six segments, boundary
       lengths 17 and the limit, ARCOUNT 1, a split prefix (RST), each failed
       header check, lengths 16 and limit + 1, client FIN with and after its
       data, client RST at and away from ``rcv_nxt``, back-to-back segments
       completing queries, a client filling the advertised window, and the
       query limit (FIN-ACK).
     - 2, 5, 8
   * - ``+test=aging``
     - Epoch of 1,024 cycles and an age limit of 2. Idle connections are
       freed and counted, a busy one survives, and a later segment of an
       aged connection fails as a new handshake.
     -
   * - ``+test=ahb``
     - Every register written and read back, field bits, held ranges,
       write-only secrets, ERROR for other sizes and unaligned addresses
       with nothing written, unmapped addresses, back-to-back transfers with
       an ERROR among them, counters and their clear.
     -
   * - ``+test=backpressure``
     - Random and long backpressure on ``m_axis``, ``rsp`` and ``adm`` in
       turn. ``s_axis_tready`` must fall during each long stall, and nothing
       may be lost or reordered.
     -
   * - ``+test=resets``
     - Each reset alone in mid-traffic, a transfer and a beat right after
       each reset, each reset at its minimum length alone and both together,
       no replay of the last write after a core reset with either parity of
       transfers, a core reset swept over every clock cycle of a register
       write, a fabric reset swept over every cycle of one, and a counter
       clear that must not return after a fabric reset. The power-up reset
       of this run is the minimum length, both together.
     - 7
   * - ``+test=limits``
     - 140 connections mid-query at once. The last 12 are dropped without an
       ACK and counted (``NO_EXTENT``), the rest complete, then the dropped
       ones complete when resent.
     - 4
   * - ``+test=workload +seed=2``
     - The workload with other random data and stream offsets aligned at
       0x50 instead of 0.
     - 3, 9

Finding 10 is a floorplan matter and has no bench run. The base revision
resets on a split prefix, which ``+test=prefix`` checks; ECO A changes that
check.

Running it
----------

.. code-block:: sh

   verilator --binary --timing -Wno-fatal -j 2 --top-module toe_tb \
       --Mdir build/bench/obj -o toe_tb \
       rtl/toe_pkg.sv rtl/*.sv tb/models/*.v tb/toe_tb.sv
   build/bench/obj/toe_tb +test=workload +period_ns=0.943

Each run takes well under a second on RTL, so all twelve together take a few
seconds.
