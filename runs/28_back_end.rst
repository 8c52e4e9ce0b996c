Run 28: the close by FIN in the header op
=========================================

Run 28 takes the RTL of 2a2c700, in which a FIN at ``rcv_nxt`` frees its
connection in its own header op (a two-beat FIN with data after writing
its data) unless a failed checksum verdict waits for its rollback, through
the flow of 267dc51 (unchanged since) from an empty build folder. Every
stage ran from one ``make gds FLOW_THREADS=12 ROUTE_ITERATIONS=2
ECO_REPAIR=0`` in a clone pinned to 2a2c700, with a 32 GB swap file for the
router.

Synthesis and placement
-----------------------

Synthesis gave 157,051 cells (156,993 for d17c863 in run 27), and
sign-off's size check counts 150,647 logic cells, buffers and ties aside,
against its bar of 150,000 (150,620 in run 27). The change adds the two
failure counts and their flags, the FIN's frame flag in the table op and
the data branch of the free.

::

    3_1_place_global    worst slack max -134.68   tns max -11821.41    (extract.issue_offset[2]_reg/D)
    3_2_place_repair    worst slack max -19.26    tns max -112.59

Placement repair ends at -19.3 ps, inside the 5% bar (-47 ps), where run 27
ended at -85.0 ps on the same extractor registers. Global placement itself
is 41.5 ps better than run 27's. The placement is that of the earlier runs,
units in their regions:

.. image:: 28_placement.png

Clock tree
----------

The tree stage's setup repair started at -271.9 ps (1,835 endpoints, a
clock-gate enable of the ingress writer's payload line first) and ended at
-89.5 ps after ten passes, with the extractor's room bits again the worst
endpoints. Hold repair took 12,889 buffers:

::

    corner    setup WNS      setup TNS     hold WNS       hold TNS    (after the tree)
    slow          -89.6        -6672.6         22.9            0.0
    fast          104.7            0.0          5.4            0.0

Setup after the tree is 22.5 ps worse than run 27's (-67.1 ps) though
placement ended 66 ps better; we did not read the tree stage's paths further.

Clock alignment
---------------

The alignment stage put the 8 nets of tree levels 1 to 3 on the wide rule,
as in run 27, and its global route stayed in overflow for 61 extra
iterations, about a minute each, until the router dropped the rule of one
level-2 net itself. The route then ended without overflow after 3 more:

::

    core tree nets on the wide rule: 8
    [INFO GRT-0102] Start extra iteration 61/100
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_2_1_0_clock_trunk_2_out
    [INFO GRT-0102] Start extra iteration 3/100
    Total         14007713       3207434           22.90%             0 /  0 /  0
    [INFO GRT-0303] Global routing runtime = 01:00:30
    alignment on global_routing parasitics: 3241 groups, floor 428.9 ps, 0 delay buffers removed, 4451 inserted

Run 27 needed 5 extra iterations here, with the nets of the same levels on
the rule. Run 24 lost 1 h 46 min and the first try of run 27 27 minutes in
the same way on other wide nets of the tree, so the levels alone do not
decide which nets can keep the wide rule. The alignment floor rose
from 397.8 ps (run 27) to 428.9 ps, with 4,451 delay buffers instead of
4,949.

Global route
------------

The global route stage's first route went into overflow as well and was
still in it after 28 extra iterations, about a minute each, when the work
was landed and the run stopped. Run 27's first route of this stage needed 3.
No rule had been dropped by then.

Not reached
-----------

The global route stage's repair and second route, detailed routing, the ECO
stage, via caps, GDS, the hand-off views and every layout group of sign-off
were not reached. The last finished layout is still run 27, of d17c863.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 27 (d17c863)
     - Run 28 (2a2c700)
   * - cells after synthesis
     - 156,993
     - 157,051
   * - logic cells (sign-off size check, bar 150,000)
     - 150,620
     - 150,647
   * - setup WNS at global placement
     - -176.2 ps
     - -134.7 ps
   * - setup WNS and TNS after placement repair
     - -85.0 ps, -1.02 ns
     - -19.3 ps, -0.11 ns
   * - setup WNS and TNS after the tree, SS
     - -67.1 ps, -3.14 ns
     - -89.6 ps, -6.67 ns
   * - hold after the tree, SS and FF
     - +14.1 and +3.8 ps
     - +22.9 and +5.4 ps
   * - hold buffers of the tree stage
     - 13,523
     - 12,889
   * - extra iterations of the alignment route
     - 5
     - 64, one wide net's rule dropped by the router
   * - alignment floor, delay buffers
     - 397.8 ps, 4,949
     - 428.9 ps, 4,451
