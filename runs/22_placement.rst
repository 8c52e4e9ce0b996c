Run 22: timing-driven placement of the RST free
===============================================

Run 22 places the RTL in which an RST at ``rcv_nxt`` frees its CB in its
own header op (e02c41e, with the two-bit incarnation count; the 7-bit count
of 09dab98 came later and is not in this run). It ran ``make place-repair
FLOW_THREADS=8`` from synthesis in the held outline. Synthesis gives
154,134 cells (154,431 for c55869f), with the table at 22,528 and the
reassembly unit at 22,827. Global placement took 2 h 23 min (19:06 to
21:29) and the repair stage 2 minutes.

.. image:: 22_placement.png
   :width: 300

Result
------

::

    3_1_place_global
    scan flops  36877
    clock gates 362
    worst slack max -172.19
    tns max -19991.01
    3_2_place_repair
    before repair: worst setup -172.2 ps, total -19991.0 ps
    worst slack max -75.17
    tns max -895.66
    extract.room[1]_reg/D (SDFHx1_ASAP7_75t_L)  889.57  964.75  -75.17 (VIOLATED)
    extract.room[3]_reg/D (SDFHx1_ASAP7_75t_L)  888.81  963.46  -74.65 (VIOLATED)
    extract.room[2]_reg/D (SDFHx1_ASAP7_75t_L)  890.49  960.69  -70.20 (VIOLATED)
    extract.room[4]_reg/D (SDFHx1_ASAP7_75t_L)  889.65  955.34  -65.69 (VIOLATED)
    extract.room[0]_reg/D (SDFHx1_ASAP7_75t_L)  884.15  947.99  -63.84 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ns)
   * - run 20 (c55869f), global placement
     - -243.3
     - -16.67
   * - run 20, after placement repair
     - -142.3
     - -2.65
   * - run 22 (e02c41e), global placement
     - -172.2
     - -19.99
   * - run 22, after placement repair
     - -75.2
     - -0.90

The five worst endpoints after repair are again the room bits of the
extractor's walk slots, behind the replay decision, as in run 20. The
table's second stage, which now also writes the RST's free, is not among
them; the report lists only these five, so the other failing endpoints
were not read. The gain over run 20 is in the
same extractor path and comes from the placement, since the extractor's RTL
is unchanged. The design is still 28 ps outside the 5% bar (-47 ps).

What was not run
----------------

The 7-bit incarnation count widens the first stage's tag compare by five
bits. It was not placed. Tree, routing, GDS, the hand-off views and a whole
sign-off run of this RTL were not run.
