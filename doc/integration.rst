Integration notes
=================

The block is delivered flat with its GDS, a netlist, a LEF that keeps our pin
order, and Liberty views at the slow, typical and fast corners. These notes
give what the chip needs to place, clock, power and connect it.

Clock entry
-----------

``clk`` enters at the southwest corner, where the chip's spine drops beside
the SerDes. A trunk of LVT clock buffers on M6 and M7 with a non-default rule
carries it to the load centroid, and the tree below the trunk is built by CTS.
The chip must deliver ``clk`` to the pin with its own insertion delay, and
the block adds at most 350 ps with at most 80 ps of skew over every register
and SRAM clock pin, to match its neighbours. ``hclk`` enters on the north
edge with ``hresetn`` and the AHB port.

Both clocks must run during either reset. Each reset must stay asserted for
at least 16 ``hclk`` cycles.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins, in order
   * - West
     - ``s_axis_*`` (ingress)
   * - East
     - ``m_axis_*`` then ``rsp_*``
   * - North
     - ``adm_*`` then ``ahb_*``, ``hclk``, ``hresetn``
   * - South
     - ``clk`` at the southwest corner, ``rst_n``, ``scan_*``

The exact order within each edge is the one that the floorplan script places
and the LEF carries.

Power grid
----------

The block has M1 rails, M5 and M6 straps, M7, and M8 and M9 straps that follow
the chip's grid. The SRAMs' M4 supply pins are joined by M5. Signals use M1
to M7 only, so the chip's M8 and M9 can run over the block.

For static IR drop we model the chip's bumps as point sources on the M9
straps of each rail, one per bump, at an assumed bump pitch of 50 um for each
rail (VDD and VSS bumps interleaved). The block's share of the 3% drop limit
is its own drop from those points down to the cells, and the chip's drop from
the package to the bumps comes on top. A different bump pitch needs the
sources in the sign-off configuration moved and the drop run again.

Response descriptors
--------------------

A descriptor carries the resolver index (0 to 3), not the resolver's address
and port. The transmit rewriter must hold the same four resolver addresses and
ports as the block's ``RESOLVER_ADDRESS`` and ``RESOLVER_PORT`` registers, in
the same order, and must be reprogrammed with them. The descriptor's sequence
number is the acknowledgment number of the client's segment that caused it,
so the rewriter keeps our send sequence for each connection itself.
