Integration notes
=================

``dbf_top`` is one hard block of 374.11 x 187.06 um with eight copies of the
hard tile ``dbf_tile`` (72.90 um square) and ten SRAMs inside. This note says
what the chip around it must provide. Ports and registers are in
``interface.rst``.

Pins and routing
----------------

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - south
     - ``sample_i``, ``sample_q`` under the centre column; ``clk`` at the
       south-west corner
   * - west
     - ``up_sum``, ``up_valid``, in the spine
   * - east
     - ``dn_sum``, ``dn_valid``, in the spine
   * - north
     - register port, resets, ``test_mode``, ``scan_en``, ``scan_in``,
       ``scan_out``, above the centre column

Signals use M1 to M7. M8 and M9 are the block's power straps, which the chip
grid joins from above. Partial sums go from one chip's east edge to the next
chip's west edge, so a chain of nodes is placed east to west in sample order.

Clocks and resets
-----------------

``clk`` must reach the south-west pin from the converters with at most the
input budgets of the specification (samples 375 ps, partial sums 333 ps,
counted from the mean clock arrival at the port registers). Inside the block
the clock reaches every register within 595 ps of the pin, with at most 100 ps
of skew. ``cfg_clk`` is independent of ``clk`` and may be stopped while the
port is idle. Both resets may be asserted at any time; ``interface.rst`` gives
the outcome against every phase of the handshake.

Test
----

``test_mode`` is for scan test only and must be low in operation. With it high
the reset synchronizers are bypassed and every clock gate is open. Seven scan
chains leave on the north edge: chains 0 to 3 run through the eight tiles in
series (about 4,050 registers each), chains 4 and 5 hold the top's own ``clk``
registers (1,736 each) and chain 6 its ``cfg_clk`` registers (76). Shift at
100 MHz with ``test_mode`` and ``scan_en`` high. The scan register of the kit
has only an inverted output, so a chain inverts at every such register; the
chain lengths and inversions follow from the netlist.

Power
-----

The block draws its supply over the M9 straps, which the chip must feed at
points at most 40 um apart along each strap, including points over the SRAM
stacks in the centre column. The static IR budget of 3% per rail is shared as
2.5% in the top and 0.5% in each tile.

Hand-off views
--------------

The tile is routed. ``make gds-tile views-tile`` writes its GDS
(``build/dbf_tile/final.gds``), netlist (``final.v``), DEF and database, and its
abstract and Liberty for each corner from the final database, each corner in
a session of its own (``build/dbf_tile/views/``). The Liberty views are timed
on the tile's extracted wires with a 70 ps slew at ``clk``, about the slew
that the top's branch buffers deliver at the tile pins (48 to 71 ps in
top-be-7). Their arcs are scalars, so a much faster or slower clock edge at
the pin shifts the tile's insertion and its input hold times. Sign-off writes its SPEF for
each corner under ``build/signoff/dbf_tile/parasitics/``. The SDC is
``constraints/dbf_tile.sdc`` (functional) and ``constraints/dbf_tile_shift.sdc``
(scan shift). The top's final views follow the same pattern once it is
routed.
