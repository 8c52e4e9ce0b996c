Run 24: failed RSTs and the connection tag, through the clock alignment
=======================================================================

Run 24 takes the RTL of 3475846 through the flow from synthesis, in the
held outline, with the flow unchanged since run 23 (4cd9fee). In that RTL
an RST's header op waited in the ingress for its own checksum verdict and
carried it to the table, and snapshots and internal ops carried the 23-bit
connection tag. Each stage ran in ``build/flow`` as ``make STAGE
FLOW_THREADS=12``. Synthesis gives 155,545 cells (ingress 31,630, cookie
23,161, table 23,159, reassembly 23,048, extractor 44,456, response 5,109,
control 4,923), 1,020 more than run 23, mostly the wider tags.

.. image:: 24_placement.png
   :width: 300

Placement
---------

Global placement took 41 minutes (15:55 to 16:36) and placement repair 3.

::

    3_1_place_global
    scan flops  37130
    clock gates 362
    worst slack max -264.15
    tns max -24075.32
    3_2_place_repair
    worst slack max -137.44
    tns max -3642.04
    extract.room[1]_reg/D (SDFHx1_ASAP7_75t_L)  889.92 1027.36 -137.44 (VIOLATED)
    extract.room[3]_reg/D (SDFHx1_ASAP7_75t_L)  889.30 1018.60 -129.30 (VIOLATED)
    extract.room[2]_reg/D (SDFHx1_ASAP7_75t_L)  890.59 1016.88 -126.29 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - Run
     - Global placement WNS (ps)
     - TNS (ns)
     - After placement repair WNS (ps)
     - TNS (ns)
   * - 23 (2998c91)
     - -121.4
     - -12.73
     - -53.7
     - -0.71
   * - 24 (3475846)
     - -264.2
     - -24.08
     - -137.4
     - -3.64

The worst endpoints are the extractor's room bits, as in runs 20 to 23,
and no RTL on those paths changed. The same netlist shape placed 83.7 ps
worse than in run 23, so most of the spread on this path comes from the
placement, not from the change. The paths were not compared cell by cell.

Clock tree
----------

The tree stage (16:43 to 17:46) balanced the tree in eight rounds on
placement parasitics (latest sink 407.7 ps, 479 delay buffers), resized
1,339 cells, cloned 15 and inserted 11,761 hold buffers:

::

    corner    setup WNS      setup TNS     hold WNS       hold TNS
    slow         -145.5       -20248.9         22.9            0.0
    fast           90.8            0.0          3.1            0.0

Core clock sinks reach 206.3 to 404.3 ps at SS on placement parasitics
(skew 198.0 ps).

Clock alignment
---------------

The alignment stage (17:46 to 19:37) put 42 core tree nets on the wide rule
and routed the block globally. The router spent 1 h 46 min of the stage in
131 extra iterations of overflow removal. Each round stalled until the
router dropped the wide rule of one net (``clknet_4_8_0_clock_trunk_2_out_regs``
after 77 iterations, ``clknet_4_11_0_clock_trunk_2_out_regs`` after 54),
and two iterations after the second drop the overflow was gone, at 22.7%
usage overall. Both nets are on level 4 of the core tree, so from
906a09b the wide rule ends at level 3.

::

    core tree nets on the wide rule: 42
    alignment on global_routing parasitics: 3117 groups, floor 463.1 ps, 3 delay buffers removed, 12173 inserted

The alignment raised every group to a floor of 463.1 ps with 12,173 delay
buffers, above the 350 ps insertion limit, so this tree does not meet the
insertion target whatever the routing does.

What was not run
----------------

The global route stage started at 19:37 and was in extra iteration 39 of
its overflow removal when the session stopped at 20:06. Detailed routing,
the ECO stage, GDS, the hand-off views of both modes and a whole sign-off
run of this RTL were not run. The RTL of run 24 was replaced at 60237cc,
where the table reads an RST's verdict from the ingress ring, so run 24's
databases are not reused.
