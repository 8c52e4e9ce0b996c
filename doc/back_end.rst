Back end
========

The back end takes the globally placed block and carries it to GDS in six
OpenROAD stages and one KLayout step. Every stage reads the database of the
stage before it from ``build/flow`` and writes its own, and each runs again
only when the sha256 of its inputs changes. The rules are in
``flow/backend.mk``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Writes
     - Work
   * - scan
     - ``scan.tcl``
     - ``4_1_scan.odb``, ``scan_chains.txt``
     - chains stitched by place, port buffers, enable repair, legalization
   * - clock tree
     - ``cts.tcl``
     - ``4_2_cts.odb``
     - core clock trunk, CTS below the tap and the clock gates, SRAM clock
       pins, repair at both corners
   * - clock alignment
     - ``clock_align.tcl``
     - ``4_3_clock_align.odb``
     - wide rule on the first tree levels, global route, delay buffers
       removed or added on its parasitics
   * - global route
     - ``global_route.tcl``
     - ``5_1_grt.odb``
     - M2 to M7, repair at both corners, antenna check
   * - detailed route
     - ``detail_route.tcl``
     - ``5_2_route.odb``
     - six threads, router violations counted
   * - ECO
     - ``eco.tcl``
     - ``5_3_eco.odb``
     - extraction, incremental repair and reroute while any slack is negative
   * - via caps
     - ``via_caps.py``
     - ``5_4_via_caps.odb``, ``via_caps.rpt``
     - 1 nm M2 end cap on every pad-only VIA12 under a VIA23
   * - final
     - ``final.tcl``, ``stream.py``
     - ``6_final.odb``, ``.v``, ``.def``, ``.gds``
     - fillers, views, GDS from the DEF

Every session loads the slow and the fast corner, so repair sees setup at SS
and hold at FF in the same run. The SRAM views are typical only and serve
both corners with the derates of the constraints. The flow reads the
functional constraints with ``scan_en`` left free, so that the shift paths
get hold repair. Sign-off holds it at 0 in the functional mode.

Scan
----

All flops are SDFH scan flops from placement on. The chains are stitched on
the placed database: 16 chains on ``clk`` and one on ``hclk``, never mixing
the two. The flops of each clock are ordered along a serpentine path through
bands of four rows and cut into chains whose lengths differ by at most one.
No chain ends on the first stage of a ``toe_sync`` or on a ``toe_reset_sync``
stage, because the scan output would then load that stage beside the next
one. Where a chain would end on one, it is swapped with the nearest earlier
flop.

- SDFH has only QN, so every flop inverts the shifted bit. A bit shifted in
  reaches flop k (counted from 1 at ``scan_in``) k cycles later, inverted when
  k is odd.
- Each ``scan_in`` and ``scan_out`` port drives or is driven by its own
  buffer beside the pin.
- ``scan_en`` reaches every SE pin of the flops and every clock gate's SE
  pin, and repair then builds its buffer tree.

``scan_chains.txt`` lists each chain as a line ``chain INDEX CLOCK SCAN_IN
SCAN_OUT LENGTH`` followed by its flops from ``scan_in`` to ``scan_out``.

Clock tree
----------

``clk`` enters at the southwest corner. The trunk runs north in the west
channel and then east to the centroid of the core registers, with a BUFx16f
buffer beside the pin and then one every 130 um, three in all. Over these
265 um the wire sets the delay: in a trial at the slow corner with estimated
M5 wires, two BUFx24, four BUFx12f and eight INVx13 stages all took 165 to
200 ps. The trunk nets carry the non-default rule ``clock_wide``: 0.16 um
wide with 0.064 um spacing on M6 and M7. Only 0.032 um and then 0.16 um are
legal widths on those layers, so the earlier rule of twice the width was not
a legal width at all. The wide rule cuts the resistance of those nets by
five. In run 15 the trunk took 113 ps, and one level-four net of the
register tree took 112 to 129 ps from one buffer to the next. The core tree
nets above the leaves were then made wide on M7 only. Wide on M6 as well,
they crowded the horizontal tracks at the pins of the upper table macros,
where the macros leave only M6, and global routing dropped the rule net by
net after 60 rounds without clearing its overflow. On run 16's own
placement the M7 rule alone still left 217 overflows on M7 and 45 on M6
after three rounds, and global routing had not cleared them after 69.
Without the rule on those 77 nets it routed with no overflow, with the core
sinks between 261 and 389 ps at global route. The tree stage therefore
takes every rule off the tree nets above the leaves. The clock alignment
stage then puts the first levels of the core tree, levels 0 to 3 (10 nets
in run 25), on ``clock_wide``. With levels 0 to 4 (42 nets) on run 17's
tree at global route the latest sink went from 398.6 to 377.5 ps and the
median from 347.0 to 321.7 ps with no overflow, but in run 24 two level-4
nets held the alignment stage's global route in overflow for 131 rounds
(1 h 46 min) until the router dropped their rule itself. Without level 4,
run 25's alignment route ended after 10 rounds in 8 minutes. With level 5
as well (74 nets) global routing was still clearing overflow after 13
rounds.

Every buffer and clock gate of the tree is SLVT. That is a few thousand
cells, well inside the SLVT limit, and it took about 30 ps off the
insertion delay.

Below the trunk the tree is built as follows:

- Each of the 309 core clock gates that synthesis gives is split into
  clones, one for each cluster of at most 20 of its registers within a
  30 um half-perimeter (about 2,400 gates in all, ICGx4). Each clone sits at
  the centroid of its cluster and drives it directly, so the gates are
  leaves of the tree like the ungated registers. A clone has the enable and
  test enable of its gate, so the function is unchanged.
- CTS builds the tree from the last trunk stage over the ungated registers
  and the gates (clusters of up to 30 registers or 20 gates within 40 um,
  buffers at most 110 um apart). It puts the gates on a tree of their own.
  With leaves of 60 registers within 60 um, run 15 had up to 150 ps of
  clock slew at the typical corner on 682 register clock pins, against the
  60 ps that sign-off allows in ASAP7.
- The tree is balanced by delay buffers (BUFx4, LVT) on placement
  parasitics in the tree stage. Each leaf buffer of the core tree and each
  SRAM clock buffer is a group with the register and SRAM clock pins below
  it, through the gates, and so is each gate or register that CTS hangs
  directly on a buffer above the leaves. Run 16 left those gates out, and
  the ingress writer's rotator registers behind them were the earliest
  sinks of its final layout (294.6 ps, against 423.9 ps for the latest). A
  group whose earliest sink is more than 60 ps before the latest sink of
  the block gets one buffer a round, as long as its own latest sink stays
  at least 20 ps inside. CTS's own balancing of the two trees reports
  CTS-0179 on every sink and adds four buffers, because it measures from
  its root net and the clock is defined at the port.
- The groups are aligned again on global-route parasitics. On run 16's
  final layout the 14 latest leaves sat behind delay buffers that the
  placement estimate had put there, near the load centroid. The floor is
  the latest sink of the block once every delay buffer that could come out
  is out. Each group then loses or gains as many buffers, at about 20 ps
  each, as bring its latest sink to within one buffer below the floor.
  Here every core clock gate is a group of its own, and a leaf that drives
  gates is none, because on run 17's tree a leaf of gates held registers
  from 273 ps to the floor. A buffer counts 27 ps, as measured once routed,
  and the SRAM groups aim 20 ps before the floor, since aligned to it they
  quadrupled the hold buffers at global route. The alignment is
  a stage of its own (``clock_align.tcl``), and the global-route stage
  routes the block afresh, since after buffers are put into the database
  the estimator of the same session stops with EST-0104.
  In run 18 the sinks spread from 321.7 to 379.8 ps at global route, but
  from 349.6 to 451.9 ps after two detailed-route iterations. The latest
  sink sat behind two alignment buffers in front of a leaf whose stage took
  80 ps once routed, so the alignment has to be repeated on extracted
  parasitics after detailed routing.
- The SRAM clock pins are taken off before CTS. Afterwards each gets a leaf
  buffer of its own beside the pin, fed by the net above the nearest leaf of
  the ungated register tree, so the SRAMs arrive within about 30 ps of the
  mean register clock.
- ``hclk`` gets a tree of its own from its pin, with its gates moved to the
  centroid of their registers.

Before the clones, the 183 gates of the first RTL each clocked a whole bank
through a tree of its own below a gate tree that the script built. The
gated registers then arrived up to 200 ps after the free ones, and each
gate's enable had to arrive that much before its registers' clock.

After the tree the constraints are read again with ``::clock_tree_built`` set,
so that the port budgets count from the built tree. Every port that
switches then gets a buffer of its own (``buffer_ports``), and setup and
hold are repaired at both corners. The flow gives ``scan_en`` an earliest
arrival of 0 ps at the mean clock arrival of each domain, as the shift mode
does, so that hold repair sees the shift paths from it. Without it run 15
missed hold in the shift mode by 66 ps at the core reset synchronizer.

We measure the tree with the walk of the clock check over every ``clk``
sink (registers and SRAM clock pins), but with estimated or global-route
parasitics, because the clock check extracts a routed layout. All figures
are at the slow corner.

.. list-table::
   :header-rows: 1

   * - Tree
     - Database
     - Estimated wires
     - Clock nets routed alone
     - Full global route
   * - gate tree
     - run 5 (8a5ff32)
     - 516 / 203 ps
     - 543 / 216 ps
     - 728 / 402 ps
   * - gate clones, SLVT
     - run 5 (8a5ff32), no repair
     - 481 / 147 ps
     - 461 / 131 ps
     - 708 / 354 ps
   * - gate clones, SLVT, SRAM leaf buffers
     - run 8 (72f8c4e)
     -
     -
     - 608 / 255 ps

At the typical and fast corners run 8's tree gives 539 / 254 ps and
510 / 259 ps after global routing. Hold repair after the tree left
23,558 buffers in run 8's database and 27,031 in run 5's, counted by name
in each database; the last line of the repair log gives only its final
pass (1,347), which we first took for the total. Either way repair stopped
at its area limit with hold still failing, because the spread of the tree
sets hold.

The trunk reaches the tap in about 125 ps and the tree adds four to five
levels below it, so the body of the sinks arrives between 350 and 450 ps even
without detours. The skew after global routing comes from a few tree nets.
In run 8, 26 of about 2,970 tree nets take more than 50 ps for their stage,
and the worst take 75 to 125 ps. They run from outside the macro array into
its channels, where the SRAM data pins crowd M2 to M4 and the router takes
three to five times the half-perimeter. A clock range of M5 to M7 did not
help (the worst such net went from 247 to 389 ps in the study), and neither
did a clock range of M6 and M7 in an earlier trial, which did not route.

On run 9's tree, before any routing, the latest arrival over all 33,708
``clk`` sinks is already 446 ps and the spread 115 ps (331.6 to 446.1 ps,
estimated wires, slow corner). A sink takes the trunk (122 ps), a root split
and five levels of BUFx16f at 35 to 50 ps each, and a clone (about 40 ps).
So the target needs both fewer levels above the clones and routes that keep
the estimate. Tighter clusters (40 um for registers, 30 um for gates) with
``-balance_levels`` did not change this (450 ps, spread 113 ps). Larger
clusters (60 registers, 40 gates) end the register tree's H-tree a level
higher and gave a latest arrival of 424 ps, with 74 ps between the first and
99th percentile against 88, but a spread of 117 ps, since the earliest sinks
came earlier too. Through the tree stage (run 9b) they left setup at
-55.7 ps against -62.0, but hold repair took 26,038 buffers against 24,161. Larger again (80 registers and 60 gates within 80 um)
was worse, 498 ps, because the leaf nets grew long. For scale,
the farthest register lies about 630 um of Manhattan distance from the
southwest clock pin, which at 0.3 ps/um of buffered M5 is 190 ps before
the tree fans out to 33,000 sinks.

On the scan database of runs 17 and 18 (the tree stage as committed, estimated wires,
slow corner, before any delay buffer) the core registers arrive between
292.3 and 401.6 ps, median 353.5 ps. The latest sink passes the three trunk
stages (126 ps at the tap), levels 0, 2 and 4 of the gate tree, then two
buffers that the clock net repair put on one 150 um net, a leaf buffer with
16 gates and its clone:

::

    stage                            input   output   at (um)
    clock_trunk_2                     98.1    126.3   136.1 151.7
    clkbuf_0_clock_trunk_2_out       131.1    157.7   136.8 189.5
    clkbuf_2_3_0_clock_trunk_2_out   172.5    203.5   143.9 264.3
    clkbuf_4_15_0_clock_trunk_2_out  207.6    233.5   143.9 283.0
    wire25288                        238.4    262.8   182.8 290.0
    max_length25287                  271.6    297.6   195.8 294.8
    clkbuf_leaf_55_clock_trunk_2_out 315.4    352.9   245.0 243.8
    extract.rotate_gate.gate_clone_921 359.4  398.2   246.0 237.1

The level-four buffer sits in the middle channel and its leaf at the east
edge, 140 um away across a macro column. The median sink takes about 30 ps
a stage and 40 ps at the heavily loaded level-four and leaf stages. We tried
the tree stage's settings one at a time on the same database:

.. list-table::
   :header-rows: 1

   * - Change
     - Median
     - Latest
   * - as committed
     - 353.5 ps
     - 401.6 ps
   * - clusters of 45 registers or 28 gates (one level fewer)
     - 353.7 ps
     - 398.5 ps
   * - the same with BUFx24 at the root and in the list
     - 364.1 ps
     - 412.0 ps
   * - obstruction-aware buffering
     - 353.5 ps
     - 401.6 ps
   * - buffers 80 um apart
     - 367.2 ps
     - 435.0 ps
   * - trunk buffers 170 um apart
     - 363.7 ps
     - 411.8 ps

None of them helps, since a removed level comes back as longer leaf nets
and a larger buffer loads the stage before it. Note that the estimate
treats every clock net as a default-width M7 wire, so it cannot judge the
wide rule.

Still open:

- keeping the tree buffers and the wrapper registers out of the channels,
  or wider channels, so that no clock net has to enter one from outside
- routing the clock nets before the signals, which gave 461 / 131 ps when
  they were routed alone. A trial on run 8's tree routed the 2,974 clock
  nets alone (no overflow, about 80% of their demand on M2 and M3, mostly
  pin access), but the router crashed (signal 11 in ``addDirtyNet``) when
  the signal nets were then added in its incremental mode, so this needs
  another way to keep the clock routes
- a shorter path to the body of the sinks (a tap nearer the centre of the
  array of registers, or one level less below it)

Routing and ECO
---------------

Signals route on M2 to M7 and clocks on M6 and M7, which leaves M8 and M9
to the chip. The tree is built for M7's resistance, about two thirds of
M5's, so its buffers stand 110 um apart. On run 12's scan database at global
route this took the latest clock sink from 606 to 481 ps and the first to
99th percentile from 355 to 598 ps to 306 to 442 ps, against the tree
built for M5 and routed on M4 to M7. Global routing holds M2 and M3 back
(adjustments of 0.5 and 0.35) to leave room for pin access, and takes no
derate above M3. Over the macro array only M5 to M7 are free, and with a
derate of 0.25 there the clock nets between tree levels and the table's
nets went round the array. On run 12b's tree database, dropping that
derate took setup at global route from -348 to -81 ps and the latest clock
sink from 540 to 419 ps (run 12c). Smaller register leaves (30 or 20
sinks) made the 99th percentile worse, since the leaf stage stays under
100 ps and more leaves only add nets across the array.

Every load of a constant gets a tie cell of its own in the tree stage,
before ``repair_design``, which does not buffer tie nets. ASAP7 states no antenna rules and the platform has no diode cell,
so the antenna step only checks.

The global-route stage reads the slack on global-route parasitics, repairs
setup and hold on placement parasitics, and then routes the block again
from scratch, so that detailed routing starts from a design repaired before
its wires are drawn. The router's incremental mode stopped run 25's repair
with GRT-0228 on an edge usage of 65535, an underflow of its own count, so
it is not used. A repair on placement parasitics gains less where the route
adds delay: in run 25 setup went from -166.2 to -150.8 ps and hold at the
fast corner from -36.9 to -9.7 ps. Run 15 reached -78 ps of setup and
-73.7 ps of hold (fast corner) at global route and left both to the ECO
stage, which then had to route the whole block a second time.

The ECO stage extracts the routed database and repairs only while a slack is
negative. Cells that repair does not touch are locked during legalization,
the nets whose pins were added, resized or moved are routed again globally.
Their wires are taken off, and so are the wires of every cell within
0.5 um of a changed cell. In run 15 the router stopped with DRT-1231 on a
register input that repair had not touched, because its kept wire ended on
an access point that a legalized neighbour now covered. Should the router
still stop, every wire is taken off and the whole block is routed again
along its guides. Hold endpoints that repair
leaves get a delay cell each, at most 100, so that the stage stays within
the size of an ECO.

Run 18 was the first to run the stage with its repairs. They changed 677
cells and took the wires off 11,231 nets, and the router then began its
first iteration over the whole block again, at the pace and memory of the
first route (10% in 4.2 minutes, 37 GB). So the stage costs about as much
as detailed routing itself, and with two iterations it did not finish in
the session. Routing only the changed nets needs the router to keep the
other wires fixed, which the flow does not yet do.

The router does keep them in part. When a database already carries routes,
its first three iterations skip every net that has wires and route only the
others, but each iteration still sets up and checks every region of the
block. We called the router once more on run 18's routed database (7,471
violations, nothing taken off) with four threads: pin access took 37
minutes, and its first iteration had covered 10% of the block after 10.8
minutes with 28 GB, as fast per thread as a first route, and it started
from no known violation. We stopped it there. So routing cannot be resumed
cheaply from a saved database, and an ECO after detailed routing costs up
to three whole passes before the router turns to the violations. Repairs
that can be made before detailed routing should be made there.

Via end caps
------------

The router reaches many cell pins with a VIA12 stacked straight under a
VIA23 and no M2 wire between them. The M2 is then only the two via pads,
28 x 18 nm, which end exactly 5 nm past the cut on both sides, and the DRC
deck asks for more than 5 nm on at least one side (V1.M2.EN.2). Run 16 had
147,428 such stacks and 51,463 markers in the windows that sign-off drew
(run 15: 53,663). ``via_caps.py`` adds a 1 x 18 nm M2 patch to each, on the
side with the larger gap to the next M2 shape of its track. The gaps come
from an index of every M2 shape in the database: wires, via pads, patches,
cell and macro pins and obstructions, and the power grid. On run 16's ECO
database it patched 73,157 stacks east and 74,239 west in about 2.5 minutes,
the smallest gap left was 25 nm, and the V1s of the streamed GDS without an
M2 side over 5 nm went from 147,396 to none by our own geometry count.
Sign-off's DRC on that GDS, with the same 206 windows as on run 16's own,
found no V1.M2.EN.2 marker (51,463 before) and 26 V1 corner-spacing markers
(32 before), with every other rule's count unchanged. A stack that has no
room on either side stops the stage.
Another 32 stacks lie under an M2 wire of another net, which already
encloses the cut. They are shorts, are listed in the stage's log and left
as they are.

GDS
---

``stream.py`` reads the DEF with the platform's layer map and every LEF by
its full path, since the ``.lyt`` names its LEF relative to the DEF's folder.
The cells are replaced by the platform's GDS. The SRAMs have no layout and
stay empty, so sign-off takes them as black boxes with their LEF pins. DEF
pins come in on datatype 251 only, and each is copied to the drawn datatype
that the DRC deck reads.

The DEF reader joins a wire whose end segment is shorter than half its width
into one path, whatever its options say, and the joined path keeps an
extension only at its two ends. The router ends many M2 pin accesses with a
3 nm stub at extension 0, so the 9 nm half-width extension at the inner point
was lost, and 73 such 6 x 18 nm pieces on scan flop pins were covered by no
other metal in run 15. ``stream.py`` splits every joined path back into its
segments with the database's extensions. On run 15's layout streamed again,
sign-off's ``gds/wires`` item went from 73 missing shapes to none, with every
rule's count unchanged. The GDS is written without dates, so two streams of
one DEF are identical.

Hand-off views
--------------

``make handoff`` writes the views for chip integration from the final layout
into ``build/flow/handoff``: the GDS, the netlist without taps and fillers,
an abstract LEF with our pin order, the SDC of the functional and the scan
shift mode (``toe_func.sdc``, ``toe_shift.sdc``), a SPEF for each of the slow,
typical and fast corners, and a Liberty timing model for each mode and corner
(``toe_MODE_CORNER.lib``). The shift views carry the arcs from ``scan_en`` and
the shift clocks, which the functional views hold constant. Each view is
written in an OpenROAD session of its own, because with several corners
loaded the fast view took the slow clock-to-output and would hide hold
misses at the top. The views are written with no driving cell on the ports,
so that no driver of ours is counted in their arcs. The three SPEF files are
the same, since the platform's extraction rules give one RC corner. The
views are written again when the layout, the script or either SDC changes.

Note that ``make handoff`` must be given the same ``ROUTE_ITERATIONS``,
``SETUP_REPAIR_TNS`` and ``ECO_REPAIR`` as the run that built the layout.
They are inputs of the stages, so another value starts detailed routing
again and deletes its database first.

Own checks
----------

These cover what ``signoff`` does not measure. Each runs on the final layout,
and each has a target that must fail on a damaged input from
``tests/cases``.

.. list-table::
   :header-rows: 1

   * - Target
     - Check
     - Limit
     - Damaged input
   * - ``check-scan``
     - shifts a random pattern through every chain of ``6_final.v`` in Icarus
       and compares every flop in every cycle and every scan output
     - no mismatch
     - two flops of a chain swapped in its description
   * - ``check-reset``
     - four-state run of ``6_final.v``: both resets, the core reset and the
       fabric reset, each for 16 ``hclk`` cycles, then 200 core cycles
     - ``s_axis_tready``, ``m_axis_tvalid``, ``rsp_valid``, ``adm_valid``,
       ``ahb_hreadyout`` and ``ahb_hresp`` never unknown after a reset
     - ``ahb_hresp`` left undriven
   * - ``check-clocks``
     - clock arrival at every register and SRAM clock pin, in each mode at
       the slow, typical and fast corner, with extracted parasitics
     - ``clk`` insertion at most 350 ps, skew at most 80 ps, and the clock
       path slew limit where the constraints set one
     - one SRAM clocked through ten delay cells
   * - ``check-vt``
     - share of SLVT among the logic cells
     - at most 35%
     - every cell turned to SLVT
   * - ``check-layout``
     - the floorplan check on the final database: pins, macros, blockages,
       routing layers
     - as for the placed design
     -

The simulations take the cells from their Liberty files through Yosys. The
clock gate has no Liberty function and comes from the testbench model.

``make signoff`` builds every stage as its inputs require, then runs
``signoff run signoff/toe.toml`` and the five checks, and fails if any of
them failed.
