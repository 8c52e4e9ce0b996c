Run 17: placement repair, tree alignment at global route
========================================================

Run 17 takes run 16's netlist (synthesis 95ed721, RTL eb8e11e) and global
placement, which the stages before it rebuild unchanged, through the new
placement repair stage, the tree and global route, in a clean clone at
5fc9db0 with ``FLOW_THREADS=8``. It stops at global route, since the
whole sign-off run of run 16's layout held the machine's memory for the
rest of the session.

Why run 16's tree missed
------------------------

On run 16's final layout, with the clock check's extracted SPEF at the slow
corner, we read the arrival at every stage of the core tree and at every
register clock pin:

::

    stage                          min     p10  median     p90     max (ps)
    clock_trunk_2/Y (tap)        121.7       -       -       -   121.7
    level 0 buffers/Y            152.2       -       -       -   169.9
    level 2 buffers/Y            197.8   197.8   213.5   224.9   224.9
    level 4 buffers/Y            237.7   242.7   259.7   281.5   283.1
    level 5 buffers/Y            275.1   279.8   294.1   309.8   311.4
    leaf buffers/A               264.3   281.2   315.6   344.8   380.4
    register clock pins          294.6   344.4   364.0   388.1   423.9

Two faults stand out. The 14 latest leaf buffers, near the load centroid,
sat behind delay buffers that the balance had placed on placement
parasitics (for example ``clkbuf_leaf_136``, whose input arrived at
380.4 ps through ``clock_delay_98``). Once routed, those groups were later
than the far corners. At the other end, the earliest sinks were registers
behind clock gates that CTS had hung directly on level-four buffers
(``ingress.writer.cell_gate.gate_clone_1230`` on ``clkbuf_4_9_0`` at
247.4 ps), and no balance group covered them. The tree above the leaves
also ran on the default rule after run 16's global route, and the levels
from the tap to the leaf inputs took about 200 ps, against 122 ps for the
288 um of the wide trunk.

Placement repair
----------------

The repair now runs in a stage of its own (``3_2_place_repair.odb``) after
global placement, with the same result as the side run on run 16's
placement:

::

       Iter | Resized |    WNS   |   EnTNS   | Viol | Worst
         0* |       0 |  -57.904 |   -1327.9 |   70 | reasm.verdicts.header_space_reg/D
      final |     119 |    0.195 |       0.0 |    0 | ingress.header_op[65]_reg/D
    Resized 119 instances: 2 up, 0 up match, 0 down, 117 VT

The placed design is within the 5% bar (WNS no worse than -47 ps) from this
stage on.

Tree stage
----------

The balance now also takes the clock gates and registers that CTS hangs
directly on buffers above the leaves. On run 16's final layout those gates
held the earliest sinks (the ingress writer's rotator registers at 294.6 ps
behind a gate on a level-four buffer), and no group covered them. The
balance inserted 250 delay buffers in four rounds (183, 54, 10 and 3)
against a latest sink of 401.6 ps on placement parasitics. Setup repair
took the worst slack from -262.2 to -28.4 ps, and hold repair inserted
12,062 buffers.

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
   * - slow
     - -28.4 ps
     - -155.0 ps
     - +15.0 ps
   * - fast
     - +143.7 ps
     - 0
     - +2.1 ps


Clock alignment and global route
--------------------------------

The alignment stage put the 42 nets of tree levels 0 to 4 on the wide rule
and routed the block once. Probes of this tree with three rounds of
overflow removal and no alignment chose the levels:

.. list-table::
   :header-rows: 1

   * - Wide rule on levels
     - Nets
     - Overflow
     - Core clock sinks, slow corner (min / p1 / median / p99 / max)
   * - none above the trunk
     - 0
     - 0
     - 283.5 / 327.0 / 347.0 / 382.8 / 398.6 ps
   * - 0 to 2
     - 10
     - 0
     - 277.3 / 302.2 / 326.0 / 377.8 / 390.7 ps
   * - 0 to 4
     - 42
     - 0
     - 275.3 / 298.3 / 321.7 / 365.3 / 377.5 ps
   * - 0 to 5
     - 74
     - still clearing after 13 rounds
     - stopped

The floor was 377.5 ps, no delay buffer could come out, and 1,059 went in.
A first attempt routed the block again in the same session and stopped
with EST-0104 when the parasitics were estimated after that route, so the
alignment became a stage of its own. The global-route stage then had no
overflow and repaired setup from -71.9 to -10.7 ps (274 resizes, 124
buffers) and hold with 1,794 buffers (run 16: 427):

.. list-table::
   :header-rows: 1

   * - Global route after repair
     - Setup WNS / TNS, slow
     - Hold, slow / fast
     - Core clock sinks (min / p1 / median / p99 / max)
   * - run 16
     - -51.4 ps / -1.43 ns
     - +6.1 / +4.7 ps
     - 261.1 / 326.7 / 347.5 / 380.4 / 389.4 ps
   * - run 17
     - -11.6 ps / -0.08 ns
     - +13.8 / -1.1 ps
     - 273.0 / 350.4 / 373.4 / 395.8 / 402.9 ps

The 1st to 99th percentile narrowed from 54 to 45 ps, but the tree is
later everywhere. The latest sink moved 25 ps past the floor once the
inserted buffers were routed, and the earliest sinks are the registers of
``ctrl.counter[5]`` (273 ps), behind a gate clone on a leaf buffer that
also drives later gates, so the group's latest sink held the whole group at
the floor. The SRAM groups went to the floor as well, where the
architecture asks for them a little early, and the hold buffers at global
route grew fourfold, mostly at SRAM data inputs (worst -32.0 ps before
repair, ``connection_table.bank[5].sram.macro/wd_in[117]``). The setup left
is again gate-clone enables (``connection_table.bank[6].write_buffer``
-11.6 ps, ``extract.egress_gate`` -8.7 ps).

The map shows the core clock sinks at global route, coloured by arrival in
10 ps bins from blue (70 ps or more before the latest sink) to red (the
latest 10 ps).

.. figure:: 17_clock_map.png

   Run 17's core clock sinks at global route (``make clock-map``).

Alignment by gate
-----------------

A probe then aligned the same tree database with every core clock gate as
a group of its own, leaves that drive gates as none, and the SRAM groups
aimed 30 ps before the floor, followed by the global-route stage as it
stands. It made 2,959 groups and inserted 6,629 delay buffers against the
same floor of 377.5 ps:

.. list-table::
   :header-rows: 1

   * - Global route after repair
     - Setup WNS / TNS, slow
     - Hold, slow / fast
     - Hold buffers
     - Core clock sinks (min / p1 / median / p99 / max)
   * - run 17 (leaf groups)
     - -11.6 ps / -0.08 ns
     - +13.8 / -1.1 ps
     - 1,794
     - 273.0 / 350.4 / 373.4 / 395.8 / 402.9 ps
   * - probe (gate groups)
     - -23.8 ps / -0.09 ns
     - +17.4 / +5.0 ps
     - 603
     - 321.4 / 352.5 / 374.2 / 394.4 / 414.8 ps

The early outliers are gone, and the earliest sinks are now SRAM clock pins
as intended. The latest are the ``ctrl.counter[5]`` registers, which the
probe moved from 273 to 414.8 ps with five buffers, about 28 ps each
against the 20 ps that the alignment counted on. The flow takes the gate
groups, counts 27 ps a buffer, and aims the SRAM groups 20 ps early, since
the own clock check counts the SRAM pins in the skew. That version, run
with the committed alignment and global-route scripts (281dbc5) on the same
tree database, inserted 4,479 delay buffers:

.. list-table::
   :header-rows: 1

   * - Global route after repair
     - Setup WNS / TNS, slow
     - Hold, slow / fast
     - Hold buffers
     - Core clock sinks (min / p1 / median / p99 / max)
   * - 281dbc5 on run 17's tree
     - -25.1 ps / -0.26 ns
     - +19.3 / +3.0 ps
     - 550
     - 321.7 / 337.7 / 355.2 / 374.1 / 379.8 ps

The sinks now span 58.1 ps at global route, inside the 80 ps skew limit,
with an SRAM clock pin earliest and admission-queue registers latest. The
latest sink is 2.3 ps past the floor, and the insertion is 29.8 ps over
the 350 ps limit before detailed routing adds its share (35 ps on run 16).
Setup lost 13.5 ps against run 17's leaf alignment, again at gate-clone
enables.

.. figure:: 17_clock_map_gates.png

   The same tree aligned by gate (281dbc5), at global route, in the same
   10 ps bins below its latest sink.

Not run
-------

Detailed route, the ECO stage with repair, the new via caps stage and the
GDS did not run on this tree, since the whole sign-off run of run 16's
layout held the machine's memory for the rest of the session.
