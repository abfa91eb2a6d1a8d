Sign-off of the tile, route-3: SIGNOFF PASS
===========================================

``signoff run signoff/dbf_tile.toml --record`` on the tile of route-3 (flow of
commit ``17c99e2``, built in a second checkout of that commit with its own build
folder), 14 cores, about 12 minutes, 18:18 to 18:30:

    SIGNOFF PASS dbf_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    N/A   record       18 figures were written to runs/signoff.csv, not compared

The electrical miss of route-2 is gone: the test_mode net now has its two
buffers. A first run of this tile failed only on the pending row of that miss
("nothing fails under the pending row dbf_tile:electrical: remove the row"),
and the row was removed before this run.

.. list-table::
   :header-rows: 1

   * - figure
     - route-2
     - route-3
   * - setup slack (worst mode and corner)
     - +114.0 ps
     - +111.8 ps
   * - hold slack (worst mode and corner)
     - +4.1 ps
     - +3.8 ps
   * - power, workload at TT
     - 11.42 mW
     - 11.42 mW
   * - static IR drop
     - 0.19%
     - 0.19% (1.34 mV)
   * - cell area
     - 2,935.9 um2
     - 2,936.0 um2
   * - wire
     - 108,900 um
     - 108,944 um
   * - electrical
     - 45 pins over the slew limit
     - passes

The project's own tile checks (shares, read slack, scan shift) were first run
on route-2's netlist (``runs/signoff-tile-1.rst``). On this run's output
(``make scan-shift-tile design-shares-tile`` on the same build)
they pass again: scan shift through the four chains (505 and 506 flops),
SLVT 18.6% of 20,022 cells, hold buffers 654 (47.7 um2, 1.62% of the cell
area), register-file read slack +229.3 ps (beam 0) and +253.6 ps (beam 1) at
SS with extracted parasitics. The views for the top were written from
route-3's final database (``make views-tile``) before top-be-5.
