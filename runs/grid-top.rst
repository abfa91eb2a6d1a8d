top-1: M5 straps over the pin channels
======================================

The top's first grid stopped in ``check_power_grid``::

    [WARNING PDN-0195] Removing 3 via(s) between M2 and M5 at (151.4280 um, 5.4000 um) for VSS   (249 such)
    [ERROR PSM-0069] Check connectivity failed on VDD.

The M5 straps at a pitch of 2.976 um landed on the edges of the 3 um strips of
rows in the SRAM pin channels, so those rails got no via. At 2.592 um every
strip of 2.9 um or more holds a whole pair of straps, and PDN-0195 went to
zero. The remaining reports came from tie cells that ``repair_tie_fanout`` had
put beside their loads before placement, so the metal check before
legalization now leaves the cells' own pins out
(``check_power_grid -floorplanning``) and the full check runs after detailed
placement. A related miss in the tile (tile-3) was found by the supply check
after detailed placement: the port and repair buffers came after
``global_connect`` (``FLW-0130``, 1,220 supply pins), and ``global_connect`` now
follows every step that adds cells.

top-be-8: M8 and M9 pairs at 10 um
==================================

Sign-off of top-be-7 read 4.05% of static drop on VDD and 3.80% on VSS
against 2.5%, worst at the east delay-line stack (``g_channel[3]``, at
175.7, 73.0 um), with 2 to 4% over the whole centre column. The M9 and M8
straps are 1.6 um wide at 0.40 ohm a square in sign-off's table, so 18 um
of strap between a feed point and a load already costs about 4.6 ohm, and
the column draws about 63 mA. We reran sign-off's own IR script from
``build/signoff/dbf_top-3/ir`` on the same final database, with the grid
rebuilt in the session before the analysis:

.. list-table::
   :header-rows: 1

   * - grid
     - feed points
     - VDD drop
   * - M8/M9 pairs every 20 um (top-be-7)
     - 97 points of 1.6 um
     - 4.05%
   * - M8/M9 pairs every 10 um
     - the same 97 points
     - 2.00% (VSS 1.88%)
   * - every 20 um
     - 16 um of strap under each of the 97 pads
     - 1.58%
   * - every 10 um
     - 16 um under each pad
     - 1.15%

The pairs now stand 10 um apart (``flow/grid_top.tcl``). Signals end at M7, so
the change costs no routing track. The feed points stay single points on the
straps of the old 20 um pattern (``--pad-spacing 20``), so the denser grid
brings no extra pads, plus one point over the middle of each SRAM stack that
a strap crosses, which adds one for each rail over the east stack.
