Run 8: placement with the table, control and extractor cuts
============================================================

Commit 72f8c4e adds everything made after run 6: the control register decode
and two-level read mux (ff7747a), the table's second-stage loop (30b4295,
7c4214a), the reassembly op entry register (b531940), the extent allocator's
claim fix (b85a100) and two rounds of extractor cuts (58b672f, d4c4861).
Synthesis gave 146,000 cells (ingress 28,641, cookie 23,481, table 19,640,
reassembly 21,751, extractor 42,421, response 5,109, control 4,898). After
placement 13.9% of the 149,723 cells are SLVT. The core is 264.114 x
369.630 um at 46.0%, with 26.1 um channels. Timing-driven global placement
took about 105 minutes at 6 threads.

::

    worst slack max -47.27
    tns max -2495.48
    extract.rotate_data[220]_reg/D (SDFHx1_ASAP7_75t_L)  875.86  923.12  -47.27 (VIOLATED)

.. list-table:: Failing endpoints and worst slack (ps) by start and end unit
   :header-rows: 1

   * - Group
     - Run 6
     - Run 8
   * - table second stage loop
     - 28, -31
     - 0
   * - reassembly to table
     - 46, -75
     - 0
   * - table to reassembly
     - 1, -5
     - 0
   * - extractor internal
     - 441, -187
     - 161, -47

Every failing endpoint now lies inside the extractor. They fall in three
groups:

- ``flight_bank`` to ``rotate_data`` (101 endpoints, -47 ps). The returning
  read's bank select fans out to the whole rotator through an INVx1 with a
  239 ps slew and a chain of placement buffers, so the path is mostly wire.
- ``track.take_extent`` to ``track.entry_length_known`` (32, -45 ps), the
  known-length match of a new tracking entry against the per-extent store.
- ``track.take_extent`` to ``track.entry_end`` (50, -20 ps), and the ring's
  ``place`` registers (48, -7 ps).

.. image:: 08_placement.png

The 5% bar (-47.15 ps) is missed by 0.12 ps. WNS went from -187 to -47 ps
and TNS from -25.5 to -2.5 ns. The next extractor change replicates the bank
select of the returning read and registers the known-length match. Not
checked in this run: hold, routing, the clock tree.

Back end to global route
------------------------

Run 8's placement then went through scan, the clock tree of 2ef0a2f and
global routing (the RTL stays at 72f8c4e). Scan stitched 16 chains of 2,082
or 2,083 flops on ``clk`` and one of 107 on ``hclk``. The 318 core clock gates
became 2,459 with their clones.

After the clock tree, with estimated wires, setup repair closed the slow
corner to -1.3 ps (one endpoint, a clock gate enable in the extractor), and
hold repair inserted 23,558 buffers (counted in the database; run 5's tree
took 27,031, and the 1,347 of the repair log is its final pass only). Hold
repair stopped short (RSZ-0064) at -59.7 ps (slow) and -64.7 ps (fast). Global
routing ended without overflow at 26.9% usage after 15 extra iterations:

::

    corner    setup WNS      setup TNS     hold WNS       hold TNS
    slow         -509.3      -307711.5       -165.2       -46119.3
    fast         -102.6        -1858.7       -196.4      -172775.7

.. list-table:: Core clock over all sinks with global-route parasitics
   :header-rows: 1

   * - Corner
     - Run 5 insertion / skew
     - Run 8 insertion / skew
   * - slow
     - 728 / 402 ps
     - 608 / 255 ps
   * - typical
     - 627 / 370 ps
     - 539 / 254 ps
   * - fast
     - 579 / 359 ps
     - 510 / 259 ps

The tree is better but still misses 350 ps and 80 ps. Of about 2,970 tree
nets, 26 take more than 50 ps for their stage and 10 more than 75 ps, up to
125 ps. Those run from outside the macro array into its channels, where the
route takes three to five times the net's half-perimeter. The latest sink
(``connection_table.bank[7].sram.write_data_q[69]``) is such a channel
register, 608 ps after the pin.

Setup lost about 500 ps between the estimate and global routing, as in run 5
(-285 to -808 ps). The worst path, ``flight_bank`` to ``rotate_data`` in the
extractor, has two nets that the router takes about 300 um long (56 fF and
35 loads), each costing 280 to 380 ps. The hold misses sit on the scan input
pins of the SRAM wrapper registers in the channels, whose clocks arrive
150 ps apart.

Not run: detailed routing, the ECO stage and everything after it. The
congestion in and around the macro channels is the common cause of the
clock detours and of the setup loss, and it is the next thing to fix in the
floorplan (wider channels, or the wrapper registers and the tree buffers
kept out of them).
