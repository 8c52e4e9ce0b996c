Run 27: the close by RST, routed
================================

Run 27 takes the RTL of d17c863, which holds the mends of the failed RST,
the late update, the handshake ACK behind an RST and the RST rate, through
the whole flow from an empty build folder on a new machine. The flow is
that of 1ca578f up to the tree stage and of 267dc51 from the alignment on.
Every stage up to global route ran as ``make STAGE FLOW_THREADS=12``, the
alignment and global route stages of 267dc51 at 12 threads in a folder of
their own, and detailed routing and the later stages as ``make ...
FLOW_THREADS=13 ROUTE_ITERATIONS=2 ECO_REPAIR=0``.

Synthesis to the tree
---------------------

Synthesis gave 157,515 cells (155,075 for 516db5a in run 26). The close by
RST adds the extent release to the extractor, and placement found the
extractor's room bits slower than in run 26:

::

    3_1_place_global    worst slack max -176.18   tns max -34823.67
    3_2_place_repair    worst slack max -85.02    tns max -1020.56     (extract.room[4]_reg/D)

    corner    setup WNS      setup TNS     hold WNS       hold TNS    (after the tree, 13,523 hold buffers)
    slow          -67.1        -3137.8         14.1            0.0
    fast          114.3            0.0          3.8            0.0

Placement repair ends 38 ps outside the 5% bar (-47 ps), where run 26's
placement of 516db5a ended 0.4 ps inside it. The tree stage took the worst
path to -67.1 ps, 35 ps better than run 26's.

Clock alignment
---------------

With the flow of 1ca578f, the alignment stage's global route kept the core
tree's root net (level 0, on the wide rule) in overflow for 50 extra
iterations, 27 minutes, until the router dropped the net's rule itself
(GRT-0273). The global route stage that followed was still in overflow
after 57 extra iterations, 40 minutes, when it was stopped. Both logs of
that try were overwritten, so only these counts remain.

267dc51 keeps the root net on the default rule and levels 1 to 3 (8 nets)
on the wide one. The alignment stage then ran from the tree stage's
database in a folder of its own:

::

    core tree nets on the wide rule: 8
    alignment on global_routing parasitics: 3297 groups, floor 397.8 ps, 0 delay buffers removed, 4949 inserted

The alignment route needed 5 extra iterations. The floor fell from 449.1
ps (run 26) to 397.8 ps, with 4,949 delay buffers instead of 10,467.

Global route
------------

The first route of the stage ended without overflow after 3 extra
iterations. The repair on placement parasitics (54 buffers removed, 498
cells resized, 139 buffers inserted, 6 clones, 709 hold buffers) and the
second route, also without overflow (23.04% usage), gave:

::

    worst setup and hold before repair -81.4 -19.3 ps
    corner    setup WNS      setup TNS     hold WNS       hold TNS
    slow          -73.1       -13213.5         -1.5           -1.5
    fast          140.0            0.0        -17.1         -776.7
    clk sinks 37076: earliest 347.6, 1st percentile 358.4, median 375.5, 99th percentile 401.5, latest 414.6 ps

Setup is 77.7 ps better than run 26's at this stage and the latest sink
33 ps earlier, but hold at FF misses by 17.1 ps on 776.7 ps in all.

Detailed route
--------------

Two iterations at 13 threads took 49 minutes with pin access (6 min), 24
and 25 minutes:

::

    [INFO DRT-0199]   Number of violations = 57123.    (iteration 0)
    [INFO DRT-0199]   Number of violations = 8522.     (iteration 1)
    [INFO DRT-0267] cpu time = 09:13:12, elapsed time = 00:49:26, memory = 41775.40 (MB), peak = 47812.98 (MB)

.. list-table::
   :header-rows: 1

   * - Violation
     - M1
     - M2
     - M3
     - M4
     - M5 to M7
     - Vias
   * - end-of-line keep-out
     - 0
     - 3,027
     - 302
     - 298
     - 82
     - 0
   * - metal spacing
     - 200
     - 141
     - 1,106
     - 100
     - 29
     - 0
   * - end of line
     - 0
     - 585
     - 84
     - 78
     - 20
     - 0
   * - short
     - 0
     - 305
     - 191
     - 88
     - 17
     - 10
   * - cut spacing
     - 0
     - 0
     - 0
     - 0
     - 0
     - 256
   * - recheck, rect only, enclosure
     - 11
     - 844
     - 625
     - 77
     - 46
     - 0

The router again peaked at 47.8 GB, with up to 4.0 GB in swap, so it does
not fit in the machine's 47 GB. Two probes on a global route of run 27's
scan database (before the tree) show where the memory goes. Both rose by
about 6 GB for each tenth of the first iteration until the end of the
first of its four checkerboard batches, then stayed near 18 GB:

::

    threads   after track assignment   10%        20%
    6         5.2 GB                   11.6 GB    17.3 GB
    11        5.4 GB                   11.8 GB    17.7 GB

The router keeps every worker of a batch, with its result, until the
batch ends, and a batch is a quarter of the block, so the peak follows the
block and not the thread count. Fewer threads do not bring the router into
the machine's memory. The routed database of the tree (7.8 GB before the
first iteration) rose by 12 to 17 GB for each tenth, more than twice the
probe's rate, and the cause of that difference is not found.

ECO stage, final stages and hand-off
-----------------------------------

The ECO stage extracted the routed block and, with ``ECO_REPAIR=0``,
changed nothing:

::

    slack            before      after
    slow setup       -115.2     -115.2
    slow hold           2.1        2.1
    fast setup        131.3      131.3
    fast hold         -20.7      -20.7

The via caps stage patched 160,722 of 160,769 first-level via stacks whose
upper via had only its pads on M2 (47 lie under M2 of another net), with
no gap under 25 nm. The final stage, the stream and ``make handoff`` then
wrote the GDS, the netlist, the LEF, the SDC of both modes, a SPEF for each
corner and six Liberty views (functional and shift mode at the slow,
typical and fast corners), each view in a session of its own, between
02:13 and 02:30. No hand-off log holds an error or a warning. The three
SPEFs differ only in their date line, since the platform's extraction
rules give one RC corner.

.. image:: 27_routed.png

Sign-off groups
---------------

A whole sign-off run of run 16's layout took 4 h 51 min, mostly in the
routing group, so this layout's groups ran as six ``signoff run
signoff/toe.toml --only GROUPS --out FOLDER`` runs side by side from a
clone at 267dc51, with 2 or 3 cores each. None of them is a sign-off run.

.. list-table::
   :header-rows: 1

   * - Group
     - Result on run 27's layout
   * - lock, design, bench, coverage, mutants, gatesim, goals, power,
       structure, equiv, rtl, crossings, placement, macros, grid,
       parasitics, corners
     - pass; bench 16 of 16, coverage 99.8% of lines and 99.4% of
       branches, mutants 27 of 30 and 17 of 20, power 174.9 mW on the
       workload (87.98 mW of it the SRAMs' Liberty figures); gatesim and
       power fail only on their stale pending rows, now removed
   * - size
     - fails: 150,620 logic cells, bar 150,000
   * - slack
     - setup -115.2 ps at SS in the functional mode (906 endpoints), met
       in the shift mode; hold -6.4 ps at TT and -20.7 ps at FF (483
       endpoints) in both modes
   * - electrical
     - 176 pins over the slew limit at SS, 97 at TT, 164 at FF
   * - ir
     - 8.34% on VDD and 6.07% on VSS, against 3%
   * - drc
     - 3 of 18 items pass on 206 of 1,026 windows (M3 corner spacing
       3,740, M2 corner spacing 613 and more)
   * - lvs
     - 302 shorts, VDD to VSS among them
   * - routing
     - 3 of 47 items pass (67 minutes): corner spacing on M3 12,320, M4
       3,751, M2 1,800 and more, 10 cut shorts
   * - record
     - no row in ``runs/signoff.csv``, since no whole run recorded
   * - antenna, frozen, rebuilt, levels, faults
     - not applicable

The own checks on the final layout: the scan shift through all 17 chains,
the four-state reset run, the SLVT share (13.9% of 188,160 cells) and the
floorplan check pass. The clock check fails at SS
(insertion 458.5 ps, skew 88.7 ps) and at TT (374.2 ps, 78.6 ps) in both
modes and passes at FF.

Not done
--------

- The ECO stage ran without repair (``ECO_REPAIR=0``): the cause of run
  26's repair reroute, which counted millions of violations, is not found,
  and its hold misses stand.
- A router that fits in the machine's memory without swap.
- A whole sign-off run. The groups above ran apart, and the timing
  group's clocks, sdc, constrained and exceptions items had not reported
  when the record was written.
- Timing closure: setup -115.2 ps at SS and hold -20.7 ps at FF.
