Run 12c: global-route derate and tree trials on run 12b
=========================================================

Run 12b lost almost 300 ps of setup between the clock tree and global
routing (-55 to -348 ps). We read its worst path with the global-route
parasitics and then routed its tree database again with other settings.
Every trial below starts from run 12b's ``4_2_cts.odb`` (RTL 62df3e2) at
2 threads, and every figure is at global route.

Cause
-----

The worst path, ``reasm.extents.first_valid_reg`` to
``connection_table.bypass_cb[111]_reg``, launched at 501 ps and was
captured at 266 ps. The launching leaf buffer took 255 ps, because the
net above it reached its input with a 598 ps slew. That net,
``clknet_4_10_0``, drives twelve leaf buffers west of its driver at
(124, 293) um, but its guides went north to the die edge at y = 370 um and
came back down, so its wire grew from 58 fF estimated to 84 fF and its
worst load slew from 131 to 631 ps. A two-load clock net next to it
(``clknet_3_6``) went 50 um south and back, from 12 to 42 fF. Data nets did
the same: ``_010545_``, about 70 um of half-perimeter, was routed 50 um
south of its pins with 30 fF of wire, and its three wires on the path added
217 ps.

All of these cross the macro array, where the macros block M1 to M4 and
only M5 to M7 are free. The global router derated every layer above M3 by
0.25, so the clock nets, which may only use M6 and M7 between buffers, and
the table's nets went round the array.

Derate above M3
---------------

.. list-table::
   :header-rows: 1

   * - Derate on M4 to M7
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold slow / fast (ps)
     - Clock sinks, earliest / 99th percentile / latest (ps)
     - Usage M4 / M5 / M6 / M7
   * - 0.25 (run 12b)
     - -348.2
     - -239.9
     - -126.9 / -193.3
     - 299.8 / 500.4 / 539.7
     - not recorded
   * - 0.1
     - -109.8
     - -13.7
     - -7.2 / -63.8
     - 296.6 / 447.3 / 453.4
     - 23.1% / 21.4% / 18.5% / 6.7%
   * - 0
     - -80.5
     - -10.7
     - +3.3 / -26.5
     - 291.5 / 412.2 / 419.2
     - 19.1% / 17.8% / 16.7% / 3.5%

M2 and M3 kept their derates of 0.5 and 0.35, and no trial overflowed. The
flow now routes with no derate above M3 (e1a40f6). The worst setup
endpoints are now the write-buffer gate clones' enables (-80 ps), and the
worst hold endpoints the table's SRAM write-data registers at the fast
corner.

Smaller leaves
--------------

Two trials built the tree again with register leaves of 30 sinks within
30 um and of 20 sinks within 20 um, in place of 60 within 60 um, and routed
it with the old derate of 0.25 and no repair. They are compared with the
tree trial C of run 12, which had the same settings and leaves of 60:

.. list-table::
   :header-rows: 1

   * - Register leaves
     - Leaf buffers
     - Clock sinks, 1st / median / 99th percentile / latest (ps)
     - Leaf stage, median / latest (ps)
     - Setup WNS (ps)
   * - 60 within 60 um (trial C)
     - not recorded
     - 305.6 / 367.0 / 442.3 / 481.0
     - not recorded
     - -574.3
   * - 30 within 30 um
     - 373
     - 314.7 / 367.0 / 628.7 / 635.0
     - 37.2 / 96.0
     - -651.0
   * - 20 within 20 um
     - 525
     - 315.6 / 367.3 / 579.5 / 583.9
     - 30.3 / 91.3
     - -725.0

The leaf stage, from a leaf buffer's input to its latest sink, stays under
100 ps, and more leaves only put more nets above them across the array.
The leaves stay at 60.

Repair at global route
----------------------

A trial with setup and hold repair on the global-route parasitics (derate
0.1) had not finished its first setup pass over 552 endpoints after
30 minutes and was stopped. Repair stays in the clock tree stage and in
the ECO stage after detailed routing.

Tie cells
---------

Run 9b's sign-off found 3,867 pins over the slew limit, the worst at
9.3 ns. The worst 528 are the loads of one tie cell, whose net
(``cookie_count[0]``) reached 529 pins across the core, since synthesis
leaves one tie cell a constant and ``repair_design`` does not buffer a
tie net. The clock tree stage now gives every load its own tie cell
(dbf8f1f); on run 12's scan database the 8 tie cells became 759. Most
other misses are between 350 and 600 ps on nets that run 9b's ECO stage,
which ran without repair, left as routed.

Not run
-------

Detailed routing of any of these trials. The derate change is judged at
global route only.
