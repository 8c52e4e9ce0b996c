Run 15: the frozen RTL through make from a clean clone
=======================================================

Run 15 is the first run of the frozen RTL (eb8e11e) from a clean clone with
an empty build folder. ``make place`` ran at fcdd6d5 with 8 threads, and the
clone then took main at fd5331a (a tie cell per constant load, no derate
above M3 in global routing) for ``make global-route``, also at 8 threads.
The stages before the tree are the same at both commits, so nothing was
rebuilt. Detailed routing runs one iteration at 12 threads
(``ROUTE_ITERATIONS=1``).

.. figure:: 15_placement.png

   Run 15 after global placement, one colour per unit.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Setup WNS / TNS at SS
     - Hold slow / fast
     - Notes
   * - synthesis
     - 7.5 min
     - not timed
     - not timed
     - 148,679 cells, as in run 14
   * - global placement
     - 103 min (floorplan, taps and grid 5.5 min before it)
     - -23.7 ps / -0.71 ns
     - not timed
     - 34,431 scan flops, 353 clock gates
   * - scan, tree and repair
     - 5 min and 31 min
     - -1.7 ps / -4.3 ps
     - +25.7 / +7.4 ps
     - 760 tie cells, 7,966 hold buffers (12,346 in run 12b)
   * - global route
     - 13 min
     - -78.0 ps / -16.4 ns
     - -11.2 / -73.7 ps
     - no overflow, 21.1% usage (M2 36.9%, M3 42.8%)
   * - detailed route, one iteration
     - 56 min at 12 threads (pin access 13 min)
     - not timed
     - not timed
     - 51,074 router violations, peak 43.6 GB

At global route the core clock reaches its 34,360 sinks between 287.5 and
415.4 ps (1st percentile 316.6, median 365.6, 99th percentile 404.3 ps),
which still misses the insertion limit of 350 ps and the skew limit of
80 ps.

Worst paths at global route
---------------------------

The worst setup endpoints are clock-gate enables again, now in the verdict
queue's store:

::

    reasm.verdicts.place_store[7].store.gate.gate_clone_2085/ENA   -77.96 (VIOLATED)
    launch  connection_table.done_valid_reg/CLK   408.8 ps
    capture gate_clone_2085/CLK                   269.7 ps (after 943)

The enable is launched by a register 409 ps into the tree and checked at a
gate that the gates' own tree reaches at 270 ps. Two things make that gap.
The launching leaf hangs on ``clknet_4_9_0``, which still takes 115 ps
from its driver to that leaf. And the gates' tree reaches the gates about
95 ps before the median register, where the gate's own delay (about 40 ps)
would be enough. The worst hold endpoints are the table's SRAM write-data
registers at the fast corner (-73.7 ps), which the ECO stage repairs.

Detailed route
--------------

The router's first iteration took 41.5 minutes at 12 threads, against
about 2 hours at 6 threads in run 9b, and left 51,074 violations (62,056 in
run 9b). Of the 34,968 markers in its report, 21,645 are on M2 and 7,788 on
M3, led by M2 end-of-line keep-out (8,992) and M2 shorts (3,599). A third
of the markers lie in the channels east of the second and third macro
columns (x from 120 to 140 um and from 180 to 200 um), as in run 9b.

ECO stage
---------

``make gds ROUTE_ITERATIONS=1`` at 12 threads extracted the routed block
and repaired it, then stopped in its own detailed route:

::

    worst setup and hold before, slow then fast: -146.7 -35.3 203.4 -91.5
    setup repair   WNS -114.5 -> -26.2 ps, 1,193 -> 7 failing endpoints
    [INFO RSZ-0032] Inserted 3812 hold buffers.
    nets rerouted: 10168
    [ERROR DRT-1231] Pin ingress.writer.write_entry\[4\].reports\[4\]_reg/D does not have access point
    Error: eco.tcl, 114 DRT-1231

Four register inputs had no access point once the repaired cells were
legalized beside the kept wires. The ECO stage now takes every wire off
after the incremental global route and routes the whole block again along
its guides (079991f), which costs a full detailed-route iteration but
leaves the router nothing stale. That version has not run yet.

Still to run
------------

The ECO stage again, fill, GDS and the whole sign-off run
(``make signoff ROUTE_ITERATIONS=1`` in the same clone, after it takes
079991f or later, which rebuilds only the ECO stage and what follows).
