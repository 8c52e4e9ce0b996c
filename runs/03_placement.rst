Run 3: placement after the cross-unit registers
===============================================

Run 2 showed that most of the worst paths crossed units. Every unit then
registered its cross-unit signals: the table registers the header op on entry
and computes its second stage for both candidates, the reassembly unit
registers the table's takes and keeps its arbiter to one gate, the ingress
drives every output from a flop, the cookie registers its request, the
response queues got a two-place output stage, and the extractor registers
its request to the buffer and picks precomputed next states with the grant.
The SipRound adders were also mapped on their own against a 250 ps target.

Synthesis of commit f9a9f6c gave 124,530 cells (the table grew by 2,200 for
its duplicated second stage, the cookie by 4,800 for its fast adders). The
floorplan gave a core of 255.042 x 356.940 um at 46.0% with 24.3 um channels.
Timing-driven global placement took about 85 minutes:

::

    worst slack max -307.07
    tns max -335492.75
    cookie.exit_hash[29]_reg/D (SDFHx1_ASAP7_75t_L)  888.81 1195.89 -307.07 (VIOLATED)

.. list-table:: Failing endpoints and worst slack (ps) by unit
   :header-rows: 1

   * - Unit
     - Run 2
     - Run 3
   * - reasm
     - 93, -224
     - 0
   * - ingress
     - 278, -149
     - 0
   * - ctrl
     - 666, -63
     - 0
   * - connection_table
     - 327, -172
     - 138, -119
   * - extract
     - 1,978, -172
     - 1,996, -148
   * - cookie
     - 744, -191
     - 1,313, -307
   * - resp
     - 14, -28
     - 1, -16
   * - ``outputs_held`` in the top
     - 1, -51
     - 1, -91

The reassembly unit, the ingress and the control unit now close at
placement. The cookie is worse: a SipRound is two dependent 64-bit additions,
and with the adders mapped for speed the ring's paths still need about
1,000 ps of logic at the slow corner, so the ring's exit and entry registers
miss by up to 307 ps. Closing it needs a change to the ring (half a round per
cycle with ten units, for example), which moves the cookie verdict and the
latency of a handshake that carries a query, so it goes through the design
review first. The extractor's prefix walk (918 ps of logic for the unit
alone) and the table's issue path remain. ``outputs_held`` takes the three
output readies from the east and north edges to one flop in the middle.

.. image:: 03_placement.png

The 5% bar (WNS no worse than -47 ps) is still not met. Not checked in this
run: hold, routing, the clock tree.
