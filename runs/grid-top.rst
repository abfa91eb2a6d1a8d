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
