Run 25: the verdict read in the table, through the back end
===========================================================

Run 25 takes the RTL of 516db5a, where the table reads an RST's checksum
verdict from the ingress ring and the ops behind an RST no longer wait,
through the flow from synthesis in the held outline. The flow is that of
906a09b up to the alignment stage (level 4 of the clock tree on the default
rule) and of 47e4d79 from the global route stage on. Each stage ran in
``build/flow`` as ``make STAGE FLOW_THREADS=12``. Synthesis gives 155,075
cells (ingress 31,727, cookie 23,164, table 22,710, reassembly 22,995,
extractor 44,388, response 5,109, control 4,923), 470 fewer than run 24;
utilization at the floorplan is 47.3%.

.. image:: 25_placement.png
   :width: 300

Placement
---------

Global placement took 44 minutes (21:53 to 22:37) and placement repair 2.

::

    3_1_place_global
    worst slack max -128.93
    tns max -26626.19
    3_2_place_repair
    worst slack max -46.64
    tns max -659.09
    extract.room[3]_reg/D (SDFHx1_ASAP7_75t_L)  888.72  935.35  -46.64 (VIOLATED)
    extract.room[1]_reg/D (SDFHx1_ASAP7_75t_L)  889.15  931.63  -42.49 (VIOLATED)
    extract.taken_count[5]_reg/D (SDFHx1_ASAP7_75t_L)  884.35  915.30  -30.95 (VIOLATED)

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
   * - 25 (516db5a)
     - -128.9
     - -26.63
     - -46.6
     - -0.66

The worst endpoints are again the extractor's room bits. The block is 0.4 ps
inside the 5% bar (-47 ps) after placement repair. None of these paths
changed in the RTL since run 23, so the spread between runs 23 to 25 comes
from the placement.

Clock tree and alignment
------------------------

The tree stage (22:44 to 23:39) balanced the tree in five rounds on
placement parasitics (latest sink 415.9 ps), resized 1,591 cells, cloned
25 and inserted 12,890 hold buffers:

::

    corner    setup WNS      setup TNS     hold WNS       hold TNS
    slow         -102.0       -20458.3         19.3            0.0
    fast           98.4            0.0          4.6            0.0

Core clock sinks reach 213.0 to 416.0 ps at SS on placement parasitics
(skew 203.0 ps). With the wide rule ending at level 3, the alignment stage
put 10 nets on it, and its global route ended without overflow after 10
extra iterations in 8 minutes, against 131 iterations and 1 h 46 min in run
24. The whole stage took 11 minutes (23:39 to 23:50).

::

    core tree nets on the wide rule: 10
    alignment on global_routing parasitics: 3140 groups, floor 449.1 ps, 0 delay buffers removed, 10467 inserted

The floor of 449.1 ps is above the 350 ps insertion limit, as in run 24.

Global route
------------

The first global route stage took 8 min 20 s to route the block (2,221,736
um) and read -166.2 ps of setup on the global-route parasitics (1,456
endpoints, the worst on the enables of table write-buffer gate clones).
The repair then stopped on a router error:

::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (363, 352) usage=65535 limit=3300

A usage of 65535 is the router's own count wrapping below zero while the
incremental router rips up and restores routes for the repair. From
47e4d79 the stage repairs on placement parasitics and then routes the block
again from scratch.

The second try of the stage (00:31 to 01:25) read -166.2 ps setup at SS and
-36.9 ps hold at FF on the first route's parasitics. The repair on placement
parasitics took the placement estimate from -150.0 to -138.1 ps (168 buffers
removed, 572 cells resized, 267 inserted) and inserted 1,976 hold buffers,
and the block was routed again in 4 min 18 s without overflow (22.98%
usage). On the new route's parasitics:

::

    corner    setup WNS      setup TNS     hold WNS       hold TNS
    slow         -150.8       -35534.5          2.6            0.0
    fast          126.2            0.0         -9.7          -36.8
    clk sinks 37076: earliest 396.8, 1st percentile 406.2, median 425.4, 99th percentile 443.9, latest 447.6 ps

The repair on placement parasitics gains little where the route adds delay,
so setup is 15.6 ps better than before the repair and hold at FF is 27 ps
better but still short of the margin. The sinks lie within 50.8 ps of each
other at global route, but all of them above the 350 ps insertion limit.
Detailed routing started at 01:25 with one iteration at 10 threads.

Detailed routing
----------------

The router's first iteration (10 threads, alone on the machine) reached 90%
with 34,982 violations after 40 min 23 s and 47.0 GB, and the kernel then
stopped it for lack of memory (the machine has 47 GB). No routed database,
GDS, hand-off views or sign-off run of this RTL exist. Before the next try
the router needs fewer threads or a smaller memory footprint; runs 16 and 18
peaked at 45 to 48 GB at 12 threads and finished by luck.
