Run 16: the proved netlist through the tree, global and detailed route
=====================================================================

Run 16 takes the netlist that keeps every RTL register (synthesis 95ed721,
RTL eb8e11e) from its placement (``16_clock_tree.rst``) through the tree,
global route, detailed route, the ECO stage and GDS in the clean clone.
The tree and later stages ran at 4e9250f with ``FLOW_THREADS=12`` and
``ROUTE_ITERATIONS=2``. The placed, scan and tree stages are the same at
that commit as at b3dbc69, where placement ran, so nothing before global
route was rebuilt.

Placed setup
------------

Every one of the 70 failing endpoints after placement (-57.9 ps) lies
behind ``connection_table.reasm_entry[84]``, the top bit of the queued
reassembly op's index. It reaches the verdict queue's ``header_space`` and
the table's SRAM address registers through the index compare of the
arbitration. On the placed database, with the stage's constraints and
placement parasitics, one ``repair_timing -setup`` closed it with Vt swaps:

::

       Iter |  Resized |    WNS   |   EnTNS   | Viol | Worst
         0* |        0 |  -57.904 |   -1327.9 |   70 | reasm.verdicts.header_space_reg/D
     final  |      119 |    0.195 |       0.0 |    0 | ingress.header_op[65]_reg/D
    Resized 119 instances: 2 up, 0 up match, 0 down, 117 VT

So the path does not call for an RTL change. The step belongs in the
placement stage (dea0fb2), but it waits for the next placement (88c95ed),
since this clone keeps its placed stages for routing.

Tree stage
----------

The balance step inserted 248 delay buffers in four rounds (68 on run 15's
netlist), against a latest sink of 401.6 ps on placement parasitics. Setup
repair took the worst slack from -282.5 to -29.5 ps, and hold repair
inserted 12,060 buffers (11,485 on run 15's netlist).

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
   * - slow
     - -30.9 ps
     - -392.8 ps
     - +15.0 ps
   * - fast
     - +143.6 ps
     - 0
     - +2.1 ps

The worst setup endpoints are again the write buffers' gate clones in the
table, whose enables are checked at gates that the tree reaches early.

Global route
------------

The first global route of this tree did not converge. After 69 rounds of
overflow removal (about 80 minutes) it was stopped. A probe of the same
database with three rounds and ``-allow_congestion`` left overflow only on
the clock layers:

::

    Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
    M6       2403688   395534      16.46%       1 /  0 /  45
    M7       2438700    92458       3.79%       0 /  2 / 217

With the wide rule taken off the 77 tree nets above the leaves, and kept on
the trunk and the tree roots, the same probe had no overflow. The rule on
nets in the north of the block only (bounding box above 200 or 250 um) also
routed, but made the tree less even:

.. list-table::
   :header-rows: 1

   * - Wide rule on
     - Overflow
     - Core clock sinks, slow corner (min / p99 / max)
   * - trunk, roots and upper nets
     - 262 (three rounds)
     - not read
   * - trunk and roots
     - 0
     - 261.1 / 380.4 / 389.4 ps
   * - trunk, roots, upper nets below y = 250 um
     - 0
     - 263.1 / 427.8 / 442.0 ps
   * - trunk, roots, upper nets below y = 200 um
     - 0
     - 261.0 / 388.5 / 403.3 ps
   * - none
     - 0
     - 299.4 / 415.5 / 427.7 ps

The global-route stage therefore takes the rule off the upper nets
(4e9250f). The tree stage still assigns it, and moves to the trunk alone
when that stage runs again. On run 15's placement the same upper rule had
routed after six rounds, so this placement crowds the clock layers more at
the same places.

With the trunk and roots alone on a wide rule, global routing had no
overflow after two rounds. Repair there took 286 resizes and 93 buffers for
setup and 427 hold buffers:

.. list-table::
   :header-rows: 1

   * - Global route
     - Setup WNS / TNS, slow
     - Hold, slow / fast
   * - before repair
     - -50.0 ps
     - -16.8 ps (slow)
   * - after repair
     - -51.4 ps / -1.43 ns
     - +6.1 / +4.7 ps

The setup that remains is the table write buffers' gate clones again:

::

    connection_table.bank[6].write_buffer.slot[1].gate.gate_clone_182/ENA  -51.35 (VIOLATED)
    connection_table.bank[2].write_buffer.slot[0].gate.gate_clone_64/ENA   -44.64 (VIOLATED)

Their enables start at registers about 390 ps into the tree and are checked
at gate clones that the tree reaches about 140 ps earlier. The core clock
reaches its 34,887 sinks between 261.1 and 389.4 ps (1st percentile 326.7,
median 347.5, 99th percentile 380.4 ps). The tree's delay buffers were
placed on placement parasitics, and on global-route parasitics the earliest
groups are 128 ps ahead of the latest sink, so the balance has to be made
again at global route, outside the incremental session in which it failed
last time.

Detailed route
--------------

Detailed routing ran two iterations at 12 threads, with the machine to
itself. Pin access took 11.4 minutes, and the two iterations 42.1 and 47.4
minutes, with a peak of 47.8 GB:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations
     - Time
     - M2 end-of-line keep-out
     - M3 spacing
   * - 0
     - 49,618
     - 42.1 min
     - 16,848
     - 2,459
   * - 1
     - 7,435
     - 47.4 min
     - 2,751
     - 1,009

Run 15 stopped after its first iteration at 51,074. The second iteration
removed 85% of the violations, so the router is converging on this
placement, and the next run lets it run to the end.

Extraction and GDS
------------------

The ECO stage ran without repair (``ECO_REPAIR=0``), so that the layout
reached GDS and the checks in this session. Its extraction of the routed
layout gives:

::

    slack            before      after
    slow setup        -95.8      -95.8
    slow hold          -4.3       -4.3
    fast setup        170.9      170.9
    fast hold         -25.0      -25.0
    tns max -4164.28

Setup is 44 ps worse extracted than on the global-route estimate, and hold
at the fast corner is 30 ps worse. Final and GDS took 6 minutes. The
picture shows M3 to M7 of the GDS. M6 and M7 carry most of the traffic over
the macro array, and M7 the table's nets over the middle column.

.. figure:: 16_routed.png

   Run 16's GDS, M3 to M7.

Checks on the GDS
-----------------

Sign-off groups ran one by one on run 16's final layout, each with
``signoff run signoff/toe.toml --only`` and a folder of its own, so there is
no whole sign-off run of this layout yet. The own checks ran through
``make own-checks``.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 16
     - Run 15
   * - rtl
     - pass (162 of 107,883 compare points on 20,000 random cycles)
     - 6,928 of 34,778 registers and 104 macro inputs not proved
   * - equiv, crossings, placement
     - pass
     - pass
   * - structure
     - fails only on 11 allowance names that match nothing (the
       registers that drive ``m_axis_tuser[127:117]`` are now kept), so
       the allowance is dropped
     - pass
   * - lvs
     - 232 shorts, every other item passes
     - 2,593 shorts
   * - slack, functional mode (sign-off's own reports)
     - setup -95.8 ps at SS, hold -8.8 ps at SS (``scan_in[7]`` into the
       verdict queue) and -25.0 ps at FF
     - setup -151 ps, hold -4.2 ps at FF
   * - drc
     - 3 of 15 items pass; V1 enclosure by M2 51,463, M3 corner spacing
       3,438, M2 corner spacing 583, M4 spacing 40 and 30, M4 bends 38 and
       seven more rules with 1 to 32
     - 22 of 24 items fail; M3 corner spacing 3,985, M2 corner spacing 757
       (no V1 enclosure count in the record)
   * - scan shift through all 17 chains
     - pass
     - pass
   * - four-state reset
     - pass
     - pass
   * - clock tree, functional mode (SS, TT, FF)
     - insertion 423.9, 355.3, 321.7 ps; skew 129.2, 111.6, 104.1 ps
     - insertion 436.4, 376.0, 347.2 ps; skew 146.5, 143.8, 144.5 ps

The latest core clock sink is a table write-buffer register at 423.9 ps and
the earliest an ingress rotator register at 294.6 ps. The extracted tree is
35 ps slower at its latest sink than its global-route estimate.

Whole sign-off run
------------------

Later, ``make signoff ROUTE_ITERATIONS=2 ECO_REPAIR=0`` ran in the same
clone, brought to 32f79f0 (after 4e9250f only records, the README,
``signoff/pending`` and ``signoff/toe.toml`` changed), where every stage was
up to date, so it went straight to
``signoff run signoff/toe.toml`` and the own checks. The sign-off run took
4 h 51 min (13:04 to 17:59) and ended ``SIGNOFF FAIL``:

::

    SIGNOFF FAIL toe (not signed off): 14 passed; failed: routing, clocks,
    goals, record; open: bench, coverage, mutants, gatesim, power, ir, drc,
    lvs, slack, electrical, sdc; not applicable: frozen, antenna, rebuilt,
    levels, faults

.. list-table::
   :header-rows: 1

   * - Group
     - Result on run 16's layout
   * - lock, size, structure, design, equiv, crossings, rtl, placement,
       parasitics, corners, grid, exceptions, constrained, macros
     - pass
   * - clocks
     - every item passes; the group fails only because its pending row
       (run 15's clock slew and port-register skew) no longer covers a
       miss, so the row is removed
   * - bench, coverage, mutants, gatesim, power, ir
     - stop at the workload's rate (983 and 491 per 1,000 cycles)
   * - goals
     - no figure for the two throughput goals, for the same reason
   * - slack
     - setup -95.8 ps at SS in the functional mode (215 of 74,730
       endpoints, -4.16 ns in all), met in the shift mode; hold -8.8 ps at
       SS, -9.5 ps at TT and -25.0 ps at FF (226 endpoints) in both modes
   * - electrical
     - 97 pins over the 320 ps slew limit at SS (worst 393.8 ps, the scan
       enables of the table write buffers' gate clones), 51 at TT and 66
       at FF; the port items pass
   * - routing
     - 3 of 43 items pass; the router's own rules find corner spacing on
       M3 11,193, M4 3,029, M2 1,645 and more, and 7 cut shorts
   * - drc, lvs
     - as above (3 of 15 items, 232 shorts)
   * - sdc
     - the scan ports' budgets and the functional ports in the shift mode,
       which the locked limits do not give
   * - record
     - ``runs/signoff.csv`` has no row, since no whole run has recorded

The worst setup path runs from
``connection_table.bank[7].write_buffer.lookup_match[1]_reg`` to
``connection_table.second_read[100]_reg``, and the hold misses at FF are
scan inputs of the verdict queue's stores. The routing group reported
last. It runs the router's rule check strip by strip, and its first strip
took from 14:36 to 16:50 while the timing audits ran beside it; the other
strips took 2 to 4 minutes each. The own checks followed in the same
``make signoff``: the scan shift through all 17 chains and the four-state
reset run pass, and the clock check fails at the slow corner in the
functional mode as before; its other corners and modes, the SLVT share
and the floorplan check of the target were still to come when the session
stopped it. The SLVT share and the floorplan check, run on the same
final layout beside it, pass: SLVT is 13.7% of 173,263 cells (LVT 28.8%,
RVT 57.5%), and the pins, macro orientations, routing layers, scan flops
and clock gates are as the floorplan sets them.

Not run or not finished
-----------------------

- The ECO stage did not repair, so its incremental reroute has not run.
- Detailed routing stopped after two iterations by setting.

Next
----

- Run the placement stage's setup repair from the next placement.
- Balance the tree on global-route parasitics outside the incremental
  session: one round that inserts as many delay buffers as each early group
  needs, then global routing again before repair.
- Delay the write buffers' gate clones, whose enables are checked about
  140 ps before their launching registers.
- Route to the end alone, repair in the ECO stage, then the whole sign-off
  run from the clean clone.
