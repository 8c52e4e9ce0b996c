Run 20: timing-driven placement of the rate revision
====================================================

Run 20 places the rate revision (RTL c55869f) in the held outline with the
placer's timing loop and then runs the placement repair stage, with
``make place-repair FLOW_THREADS=8`` on the synthesis, floorplan, taps and
grid of run 19. Global placement took 3 h 5 min (08:23 to 11:28), most of
it in the first repair of the timing loop, and the repair stage 2 minutes.

.. image:: 20_placement.png
   :width: 300

Result
------

The placed design misses the 5% bar (-47 ps) by a wide margin:

::

    3_1_place_global
    scan flops  36848
    clock gates 362
    worst slack max -243.31
    tns max -16665.86
    3_2_place_repair
    before repair: worst setup -243.3 ps, total -16665.9 ps
    worst slack max -142.27
    tns max -2650.43
    extract.room[1]_reg/D (SDFHx1_ASAP7_75t_L)  889.62 1031.89 -142.27 (VIOLATED)
    extract.room[3]_reg/D (SDFHx1_ASAP7_75t_L)  889.53 1024.93 -135.40 (VIOLATED)
    extract.room[2]_reg/D (SDFHx1_ASAP7_75t_L)  889.40 1023.50 -134.10 (VIOLATED)
    extract.room[0]_reg/D (SDFHx1_ASAP7_75t_L)  889.77 1014.59 -124.82 (VIOLATED)
    extract.room[4]_reg/D (SDFHx1_ASAP7_75t_L)  884.51 1003.41 -118.91 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ns)
   * - run 17, frozen RTL, after placement repair
     - +0.2
     - 0
   * - run 20, global placement
     - -243.3
     - -16.67
   * - run 20, after placement repair
     - -142.3
     - -2.65

Cause and fix
-------------

The five worst endpoints are the room bits of the extractor's walk slots,
behind the replay decision. The unit synthesis of the extractor had put
this path at 971 ps with ideal wires before the change that prepares the
query count and the room bit for a take and for an undo, so that the
replay decision only selects between them. That change and the
request-register change after it were made on the work branch after
c55869f was verified and were not in this run. They are the next RTL
change, with a full bench run and a new placement. Only the endpoint
summary above was read; the full paths were not reported by the stage.

Not run
-------

- No placement of the RTL with the extractor changes.
- Clock tree, routing and sign-off of the rate revision.
