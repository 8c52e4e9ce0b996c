Implementation flow
===================

The block is built by our own Yosys and OpenROAD scripts in ``flow/``, one
script per stage. Each stage reads the database of the stage before it and
writes its own to ``build/flow`` (``FLOW_BUILD`` moves it). ``make flow`` runs
the stages up to global placement. A stage runs again only when the sha256 of
its inputs changes (its script, ``flow/settings.tcl``, the database before it
and, for placement, the functional SDC), so touching a file does nothing.
Settings that more than one script or the floorplan check reads are kept in
``flow/settings.tcl``, grouped by stage.

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Writes
     - Work
   * - synthesis
     - ``synth.tcl``
     - ``1_synth.v``
     - read_slang of the files in ``design.json``, mapping at the slow
       corner, cell count per unit
   * - floorplan
     - ``floorplan.tcl``
     - ``2_1_floorplan.odb``
     - core size from the cell area, macro array, pins, density limits
   * - tap cells
     - ``tapcell.tcl``
     - ``2_2_tapcell.odb``
     - taps every 25 um, endcaps, rows cut 2 um around the macros
   * - power grid
     - ``pdn.tcl``
     - ``2_3_pdn.odb``
     - rails and straps from M1 to M9, SRAM grid, supply check
   * - global placement
     - ``place.tcl``
     - ``3_1_place_global.odb``
     - scan flop swap, constraint and endpoint checks, timing-driven
       placement, routing layers
   * - placement repair
     - ``place_repair.tcl``
     - ``3_2_place_repair.odb``
     - setup repair on placement parasitics by Vt swaps and sizing

Synthesis
---------

We map at the slow corner (SS, 0.63 V, 100 C) with LVT, RVT and SLVT cells.
LVT comes first, so the flops and tie cells are LVT. Generic synthesis runs
without its own ABC pass and without the full-adder map, and carry chains
become Kogge-Stone trees. ABC then maps with the speed script against the
943 ps period. At this size the stock adder cells and an RVT-only library
left the pipeline short of the clock after placement.

Flops map to ``DFFHQN`` only. ``DFFHQx4`` is excluded because it has no scan
twin, and ``SDFH`` is swapped in after the floorplan. Register names are kept
with a ``_reg`` suffix (``ingress.beat_q[3]_reg``), so the rotator registers
of the ingress writer and the egress path can be found by ``rotate``. The
clock gates stand in the RTL as ``ICGx1`` cells and pass through unchanged.

The seven units stay separate modules until their cells are counted in
``1_synth_units.rpt``, and the netlist is then flattened. Instance names
follow the RTL hierarchy, for example ``connection_table.bank[3].sram.macro``.

Floorplan
---------

The core area is the standard cell area of the synthesized netlist plus the
area of the 18 macros (23,876 um2), over 46%. The core is 1.4 times as tall as
it is wide, rounded to the site and the row, with four rows of margin to the
die. The macro array holds eight columns of 16.72 um in two rows of 84 um
under a 20 um control channel at the north edge. The columns stand in four
back-to-back pairs, so five channels of (width - 133.76) / 5 remain. The
script stops if a channel is under 15 um.

.. list-table::
   :header-rows: 1

   * - Columns
     - Macros
     - Orientation
   * - 0, 1
     - reassembly banks 0 and 1, low half in the lower row
     - MX, R180
   * - 2 to 5
     - connection table banks 0 to 7, two to a column
     - MX, R180, MX, R180
   * - 6, 7
     - reassembly banks 2 and 3
     - MX, R180
   * - below 2 and 5
     - hole pool 0 (R180) and 1 (MX), 5.4 um under the band
     -

MX turns the pins west and R180 east, and both put the clock pin at the
south end of the macro. The two hole-pool macros face each other across the
update point under channel c2.

Pins sit on the routing tracks at an even pitch, in the order below, from
south to north on the sides and from west to east on the north and south
edges. Buses run from bit 0 upward.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Span
     - Pins
   * - West
     - M4
     - south of the macro band
     - ``s_axis_tvalid``, ``tready``, ``tdata``, ``tkeep``, ``tlast``,
       ``tuser``
   * - East
     - M4
     - south of the macro band
     - ``m_axis_tvalid``, ``tready``, ``tdata``, ``tkeep``, ``tlast``,
       ``tuser``, then ``rsp_valid``, ``rsp_ready``, ``rsp_data``
   * - North
     - M5
     - west half, then east half
     - ``adm_*``, then ``ahb_*``, ``hclk``, ``hresetn``
   * - South
     - M5
     - from the first channel to the last
     - ``clk`` within 2 um of the southwest corner, then ``rst_n``,
       ``scan_en``, ``scan_in``, ``scan_out``

Partial placement blockages limit the density of four regions. The rotator
regions are 40 um deep under the band, one under the west pair of columns
with channels c0 and c1, and one under the east pair with c3 and c4, at 50%.
The update point between the hole-pool macros, from 10 um below them up to
the band, and the whole control channel are held at 60% to leave room for
ECO cells.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - 0.018
     - 0.54
     - rails on every row
   * - M5
     - 0.12
     - 5.4
     - straps, and 2.16 over the macros to join their M4 pins
   * - M6
     - 0.288
     - 5.4
     - straps
   * - M7
     - 0.544
     - 10.8
     - straps
   * - M8, M9
     - 1.6
     - 25
     - chip grid, block pins on M9

The pitch on M8 and M9 is half the bump pitch of 50 um that the integration
notes assume, so each bump lands on a strap. The vias from M6 up are given a
cut pitch (0.078 um on V6 and V7, 0.114 um on V8), because the default arrays
break the cut spacing rules. The stage fails if either supply has a floating
shape or an instance has an unconnected supply pin.

Global placement
----------------

Every ``DFFHQNxN`` becomes ``SDFHxN`` of the same flavour under the same name.
odb does not swap masters of different pin counts, so each flop is rebuilt
and reconnected. ``SE`` joins ``scan_en``, and ``SI`` stays open until the
chains are stitched by location after placement. The clock gates pass
through placement as they are, and the floorplan check counts them against
the netlist.

The stage reads ``constraints/func.sdc`` and stops on any name that matches
nothing, on inputs or outputs without a delay, on unclocked registers and on
any unconstrained endpoint other than an open ``SI`` pin. Placement is
timing-driven and routability-driven at a target density of 60%. The placer's
timing loop buffers and resizes as it goes. ``scan_en`` is held 0 in the
functional mode and reaches every scan flop and clock gate (about 37,000
pins), so its pins leave the net for global placement and join it again
before the stage's report, and the stage stops if any fails to return.
Left on the net, they made the loop estimate that net's Steiner tree, about
20 s each time, after each change to a flop, and one design repair of the
loop ran for hours (run 23). Its buffer tree is built once the chains are
stitched. Setup is then
repaired on placement parasitics by Vt swaps and sizing in a stage of its
own (``place_repair.tcl``), so that a change to the repair does not place the
block again. On run 16's placed database this took the worst slack from
-57.9 to +0.2 ps with 119 cells changed, since every failing endpoint lay
behind one table register. CI stops at global placement, before it. Signal
routing is set to M2 to M7 and clock routing to M6 and M7 for the later
stages. M1 holds the cell pins and rails and is reached only for pin access,
and M8 and M9 are left to the chip's grid.

Checks in CI
------------

``make ci-flow`` builds up to global placement without the placer's timing
loop (``PLACE_TIMING_DRIVEN=0``), which alone takes most of an hour at the
present size, and then runs:

* ``checks/floorplan_check.tcl`` on the floorplan and the placed database:
  utilization and aspect ratio at the floorplan, macro groups, orientation
  and clock pins, back-to-back pairs, channel widths, rows and cells clear of
  the macro halos, the partial blockages, pin sides and order, the routing
  layers, scan flops on ``scan_en`` and the clock gates of the netlist;
* the same check on a copy damaged by ``tests/cases/floorplan_damage.tcl``
  (one macro turned to R0, two pins swapped, one flop put back), which must
  fail;
* ``signoff run signoff/toe.toml --early`` on the placed database.

First full-size run
-------------------

The first run on the full RTL was made at commit a43846b, with the extractor
still in progress in the working tree, through ``make ci-flow`` (placement
without the timing loop).

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells after synthesis
   * - ``ingress``
     - 27,082
   * - ``cookie``
     - 18,519
   * - ``connection_table``
     - 15,257
   * - ``reasm``
     - 21,813
   * - ``extract``
     - 22,523
   * - ``resp``
     - 4,553
   * - ``ctrl``
     - 5,545
   * - top level (reset synchronizers, ties)
     - 39
   * - total
     - 115,331

The total is 2.3 times the plan's estimate. Of the cells, 27,072 are flops
and 175 are clock gates. SLVT is 15% of the cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - standard cell area
     - 16,683 um2
   * - macro area
     - 23,876 um2
   * - core
     - 250.938 x 351.270 um
   * - die
     - 253.098 x 353.430 um
   * - macro channel
     - 23.44 um
   * - utilization at the floorplan
     - 46.0%

The times were about 8 minutes for synthesis, 7 for floorplan, taps and grid
together, 20 for global placement and 4 for the early sign-off. An earlier
timing-driven placement of the same netlist spent 21 minutes in the placer's
first repair round (2,639 buffers in 1,140 nets) and 15 more in its rebuffering
before the second round, which is why CI leaves that loop out.

The floorplan check passed and failed the damaged copy as it should. The early
sign-off passed lock, taps, constraints and exceptions, and its ``sdc`` check
failed in the shift mode only::

    fail input_delay/shift: adm_ready: no [[timing.port]] gives input_ns
    (the SDC has [0, 0.51] ns as written at SS); ...

The shift SDC keeps the functional budgets on the functional ports, because
without any delay there the ``constrained`` check fails instead (549 inputs and
647 outputs without a delay, seen on a trial netlist). The limits give those
budgets for the functional mode only.

Before any repair the placed design reads a WNS of -8,727 ps at the slow
corner (``reasm.holes.searching_reg``). The worst paths are unbuffered nets
of the free-slot searches in the hole and extent allocators, so this figure
says little until the nets are repaired. No timing-driven placement of the
full design has finished yet.
