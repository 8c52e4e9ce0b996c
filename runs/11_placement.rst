Run 11: placement with the new writer and verdict queue
=======================================================

Commit 62df3e2 carries the ingress writer that takes its writes out of order
around the bank under the cursor (46eb60f, be603ca) and the verdict queue
that sends ``OP_OPEN`` before the writer's report (17b7399), on top of the
table and extractor changes after run 9. Synthesis gave 148,070 cells
(ingress 28,970, cookie 23,479, table 22,091, reassembly 22,078, extractor
41,386, response 5,109, control 4,898). The core is 265.734 x 372.060 um at
46.0%, with 26.4 um channels. After placement 12.9% of the 151,534 cells are
SLVT. Timing-driven global placement took 2 h 40 min at 4 threads, most of it
single-threaded repair, slowed further by a detailed route beside it that
pushed the machine into swap.

::

    worst slack max -0.72
    tns max -1.01
    extract.pass_length[27]_reg/D (SDFHx1_ASAP7_75t_L)  878.04  878.76   -0.72 (VIOLATED)
    extract.pass_length[9]_reg/D (SDFHx1_ASAP7_75t_L)  879.20  879.49   -0.29 (VIOLATED)
    extract.place[594]_reg/D (SDFHx1_ASAP7_75t_L)  889.18  888.99    0.18 (MET)

.. list-table:: Placed timing, slow corner, estimated wires
   :header-rows: 1

   * - Run
     - RTL
     - WNS (ps)
     - TNS (ns)
     - Failing endpoints
   * - 9
     - 3afccab
     - -15.16
     - -0.015
     - 1 (reassembly allocator)
   * - 11
     - 62df3e2
     - -0.72
     - -0.001
     - 2 (extractor pass length)

.. image:: 11_placement.png

The writer's new write queue and the verdict-queue change place within the
5% bar with room to spare. The table's change after 62df3e2 (1e2baac, an
``idle_ahead`` register beside the issue path, +267 cells in the unit
alone) is not in this run. Not checked in this run: hold, routing, the
clock tree.
