Run 26: the verdict read in the table, routed
=============================================

Run 26 takes the RTL of 516db5a, the same as run 25, through the whole flow
from synthesis on a new machine with an empty build folder. The flow is that
of 1ca578f. Every stage up to global route ran as ``make STAGE
FLOW_THREADS=12``, detailed route and the ECO stage at ``FLOW_THREADS=11
ROUTE_ITERATIONS=2 ECO_REPAIR=1``. Run 25's router was stopped by the kernel
at 47.0 GB, so this run gave the machine a 32 GB swap file under
``/var/cache`` before detailed routing, and nothing else ran beside the
router but the testbench.

Synthesis to global route
-------------------------

Every stage up to global route repeated run 25 to the last digit, so the
flow is repeatable at a fixed thread count across machines. Synthesis took
4 minutes, global placement 36, the tree stage 38, the alignment 9 and the
global route stage 35.

::

    3_1_place_global    worst slack max -128.93   tns max -26626.19
    3_2_place_repair    worst slack max -46.64    tns max -659.09

    corner    setup WNS      setup TNS     hold WNS       hold TNS    (after the tree)
    slow         -102.0       -20458.3         19.3            0.0
    fast           98.4            0.0          4.6            0.0

    alignment on global_routing parasitics: 3140 groups, floor 449.1 ps, 0 delay buffers removed, 10467 inserted

    corner    setup WNS      setup TNS     hold WNS       hold TNS    (global route, after repair)
    slow         -150.8       -35534.5          2.6            0.0
    fast          126.2            0.0         -9.7          -36.8
    clk sinks 37076: earliest 396.8, 1st percentile 406.2, median 425.4, 99th percentile 443.9, latest 447.6 ps

Detailed route
--------------

Pin access took 6 minutes and the two iterations 28 and 32 minutes, 1 h 9
min for the stage. The router peaked at 47.8 GB (48.9 GB resident for the
whole process) and used up to 3 GB of swap, so without the swap file it
would have been stopped again.

::

    [INFO DRT-0199]   Number of violations = 59655.    (iteration 0)
    [INFO DRT-0199]   Number of violations = 8973.     (iteration 1)
    [INFO DRT-0267] cpu time = 09:49:07, elapsed time = 00:59:30, memory = 42604.45 (MB), peak = 47789.90 (MB)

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
     - 3,246
     - 416
     - 389
     - 87
     - 0
   * - metal spacing
     - 163
     - 128
     - 1,271
     - 94
     - 36
     - 0
   * - end of line
     - 0
     - 632
     - 129
     - 86
     - 22
     - 0
   * - short
     - 0
     - 284
     - 212
     - 133
     - 20
     - 10
   * - cut spacing
     - 0
     - 0
     - 0
     - 0
     - 0
     - 355
   * - recheck, rect only, other
     - 6
     - 711
     - 445
     - 35
     - 63
     - 0

The mix is that of runs 16 and 18 after two iterations (7,435 and 7,471):
M2 end-of-line keep-outs and M3 spacing. The block needs more iterations
to route clean, each about half an hour at this size.

ECO stage
---------

On the extracted parasitics of the routed block the stage read -159.7 ps
of setup at SS and -19.3 ps of hold at FF:

::

    worst setup and hold before, slow then fast: -159.719 -1.428 156.159 -19.252

Setup repair took the worst path to -111.9 ps (455 cells resized, 317 of
them Vt swaps, 10 buffers, 2 clones), still on the enable of a table
write-buffer gate clone, and hold repair inserted 824 buffers. The 1,270
changed cells took 20,717 nets off for the reroute.

The incremental reroute did not converge. After pin access (7.5 min), its
first iteration over the whole block counted violations of a kind that no
earlier route had shown, and the process ran into swap:

::

    Completing 10% with 0 violations.          elapsed 00:02:35, 37.8 GB
    Completing 20% with 1446494 violations.    elapsed 00:07:39, 46.4 GB
    Completing 30% with 2245244 violations.    elapsed 00:09:47, 45.3 GB

It was stopped at 30%, with 12 GB in swap, since at that pace the stage
could not end in the session and a layout with millions of markers serves
no later stage. The cause is not found. Run 18's ECO reroute (677 changed
cells) also began the whole block again, but it was stopped by the session's
end, not by its markers. The stage was then run again with
``ECO_REPAIR=0``, which extracts and reports the routed block unchanged, so
the final layout of this run carries the two-iteration route without ECO
repairs.

Final stages
------------

The close-by-RST change (d17c863) was merged into the checkout while the
ECO stage ran, so ``make gds`` then began the flow again from synthesis,
since the RTL's content had changed. It was stopped in the power grid
stage. The stage databases from placement repair to the ECO stage were
untouched, and the via caps stage, the final stage, the stream and the
hand-off views ran from the ECO stage's database by their own commands,
as ``flow/backend.mk`` gives them, with the same settings. The layout of
this run therefore holds the RTL of 516db5a, not d17c863.

The via caps stage patched 163,883 of 163,924 first-level via stacks whose
upper via had only its pads on M2, with no gap under 25 nm:

::

    VIA12 under VIA23 with pads only    163924
      patched east                      81666
      patched west                      82217
    stacks enclosed by own M2           24633
    stacks under M2 of another net      41

The final stage wrote ``6_final.odb`` at 10:53, the stream wrote the GDS,
and ``make handoff`` wrote the six Liberty views (functional and shift
mode, slow, typical and fast), the SDC of both modes, three SPEFs, the LEF
abstract and the netlist between 10:53 and 10:59. The machine was replaced
before their logs were read and before a picture of the layout was taken,
so nothing of the final layout of this run is checked, and none of it
came to a sign-off run.

Not done
--------

- A clean route: two iterations leave 8,973 router violations.
- The ECO repair: its reroute did not converge and its cause is not found.
- Timing: -159.7 ps of setup at SS and -19.3 ps of hold at FF on the
  extracted routed block.
- A router that fits in the machine's memory without swap.
- A whole sign-off run, and any check of the final layout, GDS or hand-off
  views.
