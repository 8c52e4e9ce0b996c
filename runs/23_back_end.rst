Run 23: the RST free with its 7-bit incarnation count, through the back end
==========================================================================

Run 23 takes the RTL of 2998c91 (the RST free at ``rcv_nxt`` with the 7-bit
incarnation count; the RTL is unchanged up to 4cd9fee) through the flow
from synthesis, in the held outline, with the flow at 4cd9fee. Each stage
ran in ``build/flow`` as ``make STAGE FLOW_THREADS=12``. Synthesis gives
154,525 cells (ingress 31,591, cookie 23,162, table 22,915, reassembly
22,775, extractor 43,991, response 5,109, control 4,923), against 154,134
for e02c41e (run 22); utilization at the floorplan stays 47.2%.

Global placement and the scan enable
------------------------------------

A first global placement with the flow of 39f90f8 was stopped after
2 h 35 min, still inside the first design repair of the placer's timing
loop. Three of four stack samples of the placer found it building a
Steiner tree while updating parasitics under the repair of one net; the
samples do not name the net. The largest signal net is ``scan_en``, with 37,239 pins (every scan flop and
clock gate). On run 22's placement, the whole block's parasitic estimate
takes 36.0 s with those pins on the net and 16.2 s without them, so each
estimate of that one net costs about 20 s, and a change to any flop or
clock gate calls for it again. With the pins off the net (below), the
same first design repair ended within 8 minutes, which points to that net
as the cause. Run 22 (e02c41e) went through the same loop in
2 h 23 min at 8 threads; the stage's time seems to follow how many flops
the loop changes, which was not counted.

``scan_en`` is held 0 in the functional mode and carries no timed path
there; its buffer tree is built after the chains are stitched. From
4cd9fee the placement stage therefore takes the SE pins off the net for
global placement and puts them back before its report, and stops if any
pin fails to return. With that, global placement took 54 minutes at 12
threads (04:12 to 05:06), with five routability iterations (nine in
run 22), and placement repair 2 minutes.

.. image:: 23_placement.png
   :width: 300

Placement result
----------------

::

    3_1_place_global
    scan flops  36887
    clock gates 362
    worst slack max -121.43
    tns max -12734.98
    3_2_place_repair
    before repair: worst setup -121.4 ps, total -12735.0 ps
    worst slack max -53.68
    tns max -708.17
    extract.room[3]_reg/D (SDFHx1_ASAP7_75t_L)  889.11  942.79  -53.68 (VIOLATED)
    extract.room[4]_reg/D (SDFHx1_ASAP7_75t_L)  889.57  938.39  -48.82 (VIOLATED)
    extract.room[0]_reg/D (SDFHx1_ASAP7_75t_L)  889.14  935.92  -46.78 (VIOLATED)
    extract.admission[22]_reg/D (SDFHx1_ASAP7_75t_L)  888.97  919.11  -30.13 (VIOLATED)
    connection_table.compare_rcv[16]_reg/D (SDFHx1_ASAP7_75t_L)  889.51  919.44  -29.94 (VIOLATED)

Placement repair resized 402 cells (400 of them Vt swaps), inserted one
buffer and swapped pins on 6, and left 56 failing endpoints.

.. list-table::
   :header-rows: 1

   * - Run
     - Global placement WNS (ps)
     - TNS (ns)
     - After placement repair WNS (ps)
     - TNS (ns)
   * - 20 (c55869f)
     - -243.3
     - -16.67
     - -142.3
     - -2.65
   * - 22 (e02c41e)
     - -172.2
     - -19.99
     - -75.2
     - -0.90
   * - 23 (2998c91 RTL, flow 4cd9fee)
     - -121.4
     - -12.73
     - -53.7
     - -0.71

The worst endpoints are still the room bits of the extractor's walk slots,
behind the replay decision, as in runs 20 and 22. The wider tag compare of
the 7-bit count shows one table endpoint (``compare_rcv[16]``, -29.9 ps)
among the five worst. The block is 6.7 ps outside the 5% bar (-47 ps) after
placement repair. The gain over run 22 comes from the placement alone, with
the SE pins off ``scan_en``; no RTL on these paths changed.

Scan stitching
--------------

Sixteen chains of 2,299 flops on the core clock and one of 103 on the
fabric clock, stitched by the scan stage in 7 minutes (05:08 to 05:15).

Clock tree
----------

The tree stage (05:15 to 06:34 at 12 threads; a CI dry run shared the
machine for most of it) built the trunk of three buffers and the tree,
balanced it on placement parasitics in six rounds (185 delay buffers), and
then repaired on placement parasitics with the tree propagated:

::

    corner    setup WNS      setup TNS     hold WNS       hold TNS
    slow          -97.9       -15107.4         16.5            0.0
    fast          113.2            0.0          6.1            0.0

Setup repair after the tree took the slow corner from -295.0 ps (1,868
endpoints) to -93.7 ps with 1,493 cells resized, 401 buffers and 13
clones, and hold repair took the hold miss of -59.6 ps to the 10 ps margin
with 13,433 hold buffers (7,966 in run 15, 11,485 in run 16). The five
worst setup endpoints are the enables of the gate clones of one table write
buffer (``bank[2].write_buffer.slot[1]``); their paths were not read in
full this time. Gate clones are clocked early in this tree: the report's
largest setup skew is a verdict-queue register at 383.4 ps against an
extractor gate clone at 267.1 ps. Runs 16 to 18 failed on the same kind of
endpoint, where the tree stage gave -30.9 ps (run 16) and
-28.4 ps (runs 17 and 18) on the frozen RTL. Core clock sinks on placement
parasitics reach 199.2 to 396.4 ps (skew 197.3 ps) before the alignment
stage.

What was not run
----------------

The clock alignment stage started at 06:34 and had not reported when the
session closed: it had put 42 core tree nets on the wide rule, and its
global route was in overflow removal (extra iteration 21 of 100) at 06:58. Global and detailed routing, the ECO stage, GDS, the
hand-off views of both modes and a whole sign-off run of this RTL were not
run. The stage databases up to the tree are kept in the build folder, so a
later run starts from the alignment stage.
