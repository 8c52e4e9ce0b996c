Runs
====

Each run that decided something has a record beside this table. Slacks are at
the slow corner (SS, 0.63 V, 100 C) with 5% derates and 30 ps of setup
uncertainty. Placement figures use estimated wire parasitics and ideal clocks.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Core (um)
     - Record
   * - 1
     - a43846b
     - global placement, no timing loop
     - -8,727 (no repair)
     - -71,100
     - not run
     - not run
     - not run
     - 250.9 x 351.3
     - flow notes, first full-size run
   * - 2
     - 97d37bb
     - timing-driven global placement
     - -224
     - -313
     - not run
     - not run
     - not run
     - 250.9 x 351.3
     - ``02_placement.rst``
   * - 3
     - f9a9f6c
     - timing-driven global placement
     - -307
     - -335
     - not run
     - not run
     - not run
     - 255.0 x 356.9
     - ``03_placement.rst``
   * - 4
     - f9a9f6c
     - detailed route, stopped at 60% of the first pass
     - -738 (global route)
     - -1,019
     - -703 (slow), -571 (fast)
     - 0
     - 22,367 (partial)
     - 255.0 x 356.9
     - ``04_full_pass.rst``
   * - 5
     - 8a5ff32
     - timing-driven global placement
     - -102
     - -21
     - not run
     - not run
     - not run
     - 259.2 x 362.9
     - ``05_placement.rst``
   * - 5, back end
     - 8a5ff32
     - global route, reworked clock tree
     - -808 (global route)
     - -1,080
     - -325 (slow), -324 (fast)
     - 0
     - not run
     - 259.2 x 362.9
     - ``05_placement.rst``
   * - 6
     - 810f606
     - timing-driven global placement
     - -187
     - -25
     - not run
     - not run
     - not run
     - 263.0 x 368.3
     - ``06_placement.rst``
   * - 8
     - 72f8c4e
     - timing-driven global placement
     - -47
     - -2.5
     - not run
     - not run
     - not run
     - 264.1 x 369.6
     - ``08_placement.rst``
   * - 5, detailed route
     - 8a5ff32
     - first pass of detailed routing, then stopped
     - not run
     - not run
     - not run
     - 0
     - 59,887 after the first pass
     - 259.2 x 362.9
     - ``05_detail_route.rst``
   * - 8, back end
     - 72f8c4e
     - global route, gate clones in the clock tree
     - -509 (global route)
     - -308
     - -165 (slow), -196 (fast)
     - 0
     - not run
     - 264.1 x 369.6
     - ``08_placement.rst``
   * - 9
     - 3afccab
     - timing-driven global placement
     - -15
     - -0.015
     - not run
     - not run
     - not run
     - 264.6 x 370.4
     - ``09_placement.rst``
   * - 9, back end
     - 3afccab
     - global route; detailed route stopped after its first iteration
     - -543 (global route)
     - -376
     - -311 (slow), -326 (fast)
     - 0
     - 62,319 after the first iteration
     - 264.6 x 370.4
     - ``09_back_end.rst``
   * - 11
     - 62df3e2
     - timing-driven global placement
     - -0.72
     - -0.001
     - not run
     - not run
     - not run
     - 265.7 x 372.1
     - ``11_placement.rst``
   * - 9b, back end
     - 3afccab
     - global route, leaves of 60 registers or 40 gates
     - -571 (global route)
     - -344
     - -261 (slow), -284 (fast)
     - 0
     - not run
     - 264.6 x 370.4
     - ``09_back_end.rst``
   * - 9b, final pass
     - 3afccab
     - detailed route (one iteration), fill, GDS, whole sign-off run
     - -620 (extracted)
     - -401
     - -244 (slow), -265 (fast)
     - 0
     - 62,056 after the first iteration
     - 264.6 x 370.4
     - ``09_back_end.rst``
   * - 12, back end
     - 62df3e2
     - global route, scan chains stitched by leaf
     - -414 (global route)
     - -191
     - -122 (slow), -203 (fast)
     - 0
     - not run
     - 265.7 x 372.1
     - ``12_back_end.rst``
   * - 12b, back end
     - 62df3e2
     - global route, clock tree on M6 and M7
     - -348 (global route; -55.4 after the tree)
     - -240
     - -127 (slow), -193 (fast)
     - 0
     - not run
     - 265.7 x 372.1
     - ``12_back_end.rst``
   * - 14
     - eb8e11e
     - synthesis and floorplan at RTL freeze (placement not finished at the time of this record)
     - not run
     - not run
     - not run
     - not run
     - not run
     - 265.8 x 372.1
     - outline in the plan, Floorplan and budgets
   * - 12c, trials
     - 62df3e2
     - global route of run 12b's tree again with no derate above M3; tree trials with smaller leaves
     - -81 (global route, no derate above M3)
     - -11
     - +3 (slow), -27 (fast)
     - 0
     - not run
     - 265.7 x 372.1
     - ``12c_global_route.rst``
   * - 15
     - eb8e11e
     - make from a clean clone to GDS (one detailed-route iteration, ECO stage with a full reroute) and a whole sign-off run
     - -151 at sign-off (-148 extracted after the ECO stage; -78 at global route, -23.7 placed, -1.7 after the tree)
     - -10.2
     - -4.2 (fast), -66 in the shift mode
     - 0
     - 53,125 router violations; sign-off DRC fails 22 of 24 items, LVS 2,593 shorts
     - 265.8 x 372.1
     - ``15_release.rst``
   * - 16, trials
     - eb8e11e
     - tree and global route rebuilt on run 15's scan database (wide trunk, wide upper nets on M7, leaves of 30 registers, delay buffers at early leaves, port buffers, repair at global route)
     - -10.2 at global route after repair (-61.4 before it; -18.3 after the tree)
     - -0.04
     - +13.6 (slow), +3.7 (fast) at global route
     - 0 (wide rule on M7 only above the trunk)
     - not run
     - 265.8 x 372.1
     - ``16_clock_tree.rst``
   * - 16
     - eb8e11e, synthesis 95ed721
     - global placement of the netlist that keeps every RTL register
     - -57.9
     - -1.33
     - not run
     - not run
     - not run
     - 265.8 x 372.1
     - ``16_clock_tree.rst``
   * - 16, routed
     - eb8e11e, synthesis 95ed721, flow 4e9250f
     - GDS after two detailed-route iterations, ECO stage without repair; whole sign-off run (make signoff)
     - -30.9 after the tree, -51.4 at global route after repair, -95.8 extracted
     - -0.39, -1.43, -4.16
     - -4.3 (slow), -25.0 (fast) extracted
     - 0 (upper tree nets on the default rule)
     - 7,435 router violations
     - 265.8 x 372.1
     - ``16_routed.rst``
   * - 17
     - eb8e11e, synthesis 95ed721, flow 5fc9db0
     - global route (placement repair stage, tree balance with gate groups, wide rule on tree levels 0 to 4, alignment on global-route parasitics)
     - +0.2 after placement repair, -28.4 after the tree, -10.7 at global route after repair (-11.6 in the stage's report)
     - 0, -0.16, -0.08
     - +13.8 (slow), -1.1 (fast) at global route
     - 0
     - not run
     - 265.8 x 372.1
     - ``17_global_route.rst``
   * - 18
     - eb8e11e, synthesis 95ed721, flow 1152fb7 (placement of run 17)
     - two detailed-route iterations; ECO stage with repair, stopped during its reroute
     - -28.4 after the tree, -25.1 at global route after repair, -79.6 extracted, -12.3 after the ECO repair before its reroute
     - -0.16, -0.26, -2.35 extracted
     - +19.3 (slow), +3.0 (fast) at global route; -0.9 (slow), -23.8 (fast) extracted; +5.0 after the ECO repair
     - 0
     - 7,471 router violations
     - 265.8 x 372.1
     - ``18_routed.rst``
   * - 19
     - c55869f (rate revision)
     - global placement, no timing loop (CI flow)
     - -14,480 (no repair)
     - -31,336
     - not run
     - not run
     - not run
     - 265.8 x 372.1 (held outline, 47.2%)
     - ``19_rate_revision.rst``
   * - 20
     - c55869f (rate revision)
     - timing-driven global placement and placement repair
     - -243.3 placed, -142.3 after repair
     - -16.67, -2.65
     - not run
     - not run
     - not run
     - 265.8 x 372.1
     - ``20_placement.rst``
   * - 21
     - c55869f (rate revision)
     - global placement without the timing loop, placement repair and scan stitching, early sign-off
     - -14,480 placed, -3,579.5 after repair (CI placement)
     - -31,336, -29,765
     - not run
     - not run
     - not run
     - 265.8 x 372.1
     - ``21_port_budgets.rst``
   * - 22
     - e02c41e (RST free, two-bit incarnation)
     - timing-driven global placement and placement repair
     - -172.2 placed, -75.2 after repair
     - -19.99, -0.90
     - not run
     - not run
     - not run
     - 265.8 x 372.1
     - ``22_placement.rst``
   * - 23
     - 2998c91 (RST free, 7-bit incarnation), flow 4cd9fee
     - timing-driven global placement with the SE pins off ``scan_en``, placement repair, scan stitching, clock tree
     - -121.4 placed, -53.7 after repair, -97.9 after the tree
     - -12.73, -0.71, -15.11
     - +16.5 SS, +6.1 FF after the tree (13,433 hold buffers)
     - not run
     - not run
     - 265.8 x 372.1
     - ``23_back_end.rst``
   * - 24
     - 3475846 (RST verdict wait, 23-bit connection tag), flow 4cd9fee
     - timing-driven global placement, placement repair, scan stitching, clock tree, clock alignment on global-route parasitics
     - -264.2 placed, -137.4 after repair, -145.5 after the tree
     - -24.08, -3.64, -20.25
     - +22.9 SS, +3.1 FF after the tree (11,761 hold buffers)
     - not run
     - not run
     - 265.8 x 372.1
     - ``24_back_end.rst``
   * - 25
     - 516db5a (verdict read in the table), flow 906a09b and 47e4d79
     - timing-driven global placement, placement repair, scan stitching, clock tree, clock alignment, global route with repair, detailed routing stopped for lack of memory at 90% of its first iteration
     - -128.9 placed, -46.6 after repair, -102.0 after the tree, -150.8 at global route
     - -26.63, -0.66, -20.46, -35.53
     - +19.3 SS, +4.6 FF after the tree; -9.7 FF at global route
     - not run
     - not run
     - 265.8 x 372.1
     - ``25_back_end.rst``
   * - 26
     - 516db5a (verdict read in the table), flow 1ca578f
     - run 25 repeated to global route, detailed routing of two iterations (with swap), ECO stage without repair (its repair reroute stopped), via caps, final, GDS and hand-off views, none of them checked
     - -128.9 placed, -46.6 after repair, -102.0 after the tree, -150.8 at global route, -159.7 extracted after routing
     - -26.63, -0.66, -20.46, -35.53, -38.77
     - -9.7 FF at global route; -1.4 SS, -19.3 FF extracted after routing
     - 0
     - 8,973 router violations
     - 265.8 x 372.1
     - ``26_back_end.rst``
   * - 27
     - d17c863 (close by RST), flow 1ca578f to the tree, 267dc51 from the alignment
     - whole flow from an empty build folder: two detailed-route iterations (with swap), ECO stage without repair, via caps, final, GDS, hand-off views of both modes; sign-off groups in separate runs
     - -176.2 placed, -85.0 after repair, -67.1 after the tree, -73.1 at global route, -115.2 extracted after routing
     - -34.82, -1.02, -3.14, -13.21, -15.04
     - +14.1 SS, +3.8 FF after the tree; -17.1 FF at global route; +2.1 SS, -20.7 FF extracted after routing
     - 0
     - 8,522 router violations
     - 265.8 x 372.1
     - ``27_back_end.rst``
   * - 28
     - 2a2c700 (close by FIN in the header op), flow 267dc51
     - whole flow from an empty build folder to the first route of the global route stage, stopped in overflow there; the alignment route converged only after the router dropped one tree net's wide rule
     - -134.7 placed, -19.3 after repair, -89.6 after the tree
     - -11.82, -0.11, -6.67
     - +22.9 SS, +5.4 FF after the tree
     - 0 at the alignment after 64 extra iterations; in overflow after 28 at global route
     - not run
     - 265.8 x 372.1
     - ``28_back_end.rst``
