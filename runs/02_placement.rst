Run 2: first timing-driven placement
====================================

Synthesis of the full RTL (commit 97d37bb, with the extractor's working copy of
that hour) gave 115,428 cells at ``HOLES_PER_CONN`` 4, against the 50,000 of
the requirements' estimate. The per-unit counts from ``1_synth_units.rpt``:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Architecture estimate
   * - ingress
     - 27,161
     - 10,000
   * - cookie
     - 18,519
     - 9,000
   * - connection_table
     - 15,257
     - 8,000
   * - reasm
     - 21,813
     - 7,000
   * - extract
     - 22,489
     - 7,000
   * - resp
     - 4,553
     - 1,500
   * - ctrl
     - 5,597
     - 4,500
   * - total
     - 115,428
     - 47,000

Every flop maps to a ``DFFHQN`` with an inverter where its output feeds a
register, and the scan swap makes each an ``SDFH``. The 27,073 flops are a
quarter of the cells. Most of them are records that the plan sends between
units: 16 verdict places of 247 bits, 8 event places of 173 bits, the seven
payload beats of the writer's delay line, the 18 wrappers' input registers
and the reassembly buffer's read registers.

The floorplan took 16,671 um2 of cells and 23,876 um2 of macros to a core of
250.938 x 351.270 um at 46%, with 23.4 um channels. Global placement with the
placer's timing loop took about 70 minutes:

::

    worst slack max -223.71
    tns max -313101.16
    reasm.holes.search_word[0]_reg/D (SDFHx1_ASAP7_75t_L)  880.86 1104.56 -223.71 (VIOLATED)

Failing endpoints and worst slack by unit (our own report on the placed
database):

::

    reasm                    93   -223.7
    cookie                  744   -190.8
    extract                1978   -172.2
    connection_table        327   -171.5
    ingress                 278   -149.0
    ctrl                    666    -63.0
    outputs_held_reg/D        1    -51.3
    resp                     14    -28.2

The worst paths cross units. The table's late ``extent_take`` and
``hole_take`` reach the allocators' searches, the ingress's header op reaches
the table's bank decode through the scheduler, the ingress's cookie request
meets the key select and XOR of the cookie's first round, and the writer's
read request reaches the extractor's request registers through the
reassembly-buffer arbiter. Inside the units the table's second stage is
about 100 ps short, a SipRound about 120 ps, and the extractor's dispatch
about 85 ps. The core reset's fanout costs 63 ps in ``ctrl`` before any
buffering.

The fixes follow in the RTL: every cross-unit signal leaves and enters a
flop, the table registers the header op on entry, the reassembly unit
registers the takes, the cookie registers its request, the extractor
registers the table's results, and the second stage moves its compares into
the first stage. The 5% bar (WNS no worse than -47 ps) is not met by this
run.

.. image:: 02_placement.png

The picture shows the macro array in four back-to-back pairs under the
control channel, the hole pool below it, and the units coloured (ingress
blue, cookie orange, table green, reassembly red, extractor purple, response
brown, control pink, repair buffers grey). Not checked in this run: hold,
routing, the clock tree.
