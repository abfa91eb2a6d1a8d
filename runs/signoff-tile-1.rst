Sign-off of the routed tile (route-2)
=====================================

``make signoff-tile`` on the tile of route-2 (``build/dbf_tile/final.odb`` and
``final.gds``, flow of commit ``5817af9``), 8 cores, 17 minutes. The verdict was
SIGNOFF FAIL, and every failure but one was a row of ``signoff/pending`` written
before the tile was routed, which sign-off rejects once its check passes:

    FAIL  slack        30 of 31 items passed, 260 s
            fail pending/*: nothing fails under the pending row dbf_tile:slack: remove the row

Those rows were removed. The one real miss is electrical:

    fail slew/func/SS: 45 pins over; worst _37742_/SE 0.4113 ns (at most 0.32)

The pins are the SE (test enable) pins of the 44 clock gates and one more,
all on the ``test_mode`` net. That net is a constant in both modes (case
analysis), as is ``scan_en``, so neither ``repair_design`` nor the repair after
the tree saw its slew. On the clock-tree database with the case analysis lifted,
the gates' SE pins read 336 to 358 ps at SS before the fix and 29 to 53 ps after
it (placement parasitics). The clock-tree stage
now lifts the case analysis of ``scan_en`` and ``test_mode`` for one
``repair_design`` with a 30% slew margin. That rerun had not finished when this
was written.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - +114.0 / +184.4 / +208.8 ps
   * - hold slack, func, SS / TT / FF
     - +22.5 / +11.0 / +4.1 ps
   * - power, workload at TT
     - 11.42 mW (clock 1.31 mW, leakage 0.07 mW)
   * - static IR drop
     - 0.19% (1.33 mV), against the tile's share of 0.5%
   * - wire
     - 108,900 um (M2 21,518, M3 41,391, M4 28,280, M5 17,712)
   * - cells in the synthesized netlist
     - 20,438

Passed: lock, design, placement, size, structure, crossings, grid, equiv, bench, rtl,
gatesim, coverage, mutants, timing (slack, corners, clocks, sdc, constrained,
exceptions, parasitics), power, ir, routing, drc and lvs (ASAP7 has no LVS deck,
so lvs traced metal and vias to the cells' pins). Not applicable: frozen, macros,
antenna, rebuilt, levels, goals, faults. Open: record, since ``runs/signoff.csv``
has no row yet.

The project's own checks on sign-off's final netlist and SPEF
(``make design-shares-tile scan-shift-tile CHECK_STAGE=final``):

    utilization 59.1% (2958.9 um2 of cells, taps and macros in 5004.1 um2 of core)
    PASS SLVT share: 18.6% of 20025 cells, at most 35%
    PASS hold-buffer share: 659 buffers, 48.0 of 2935.9 um2 of cells, 1.64%, under 8%
    PASS read slack beam 0: 237.1 ps at SS with extracted parasitics and propagated clocks, 32 to 150 registers
    PASS read slack beam 1: 259.7 ps at SS with extracted parasitics and propagated clocks, 32 to 150 registers
    PASS chain 0: 505 flops, 505 inversions, output after 504 edges 'x', 0 wrong bits after 505
    (chains 1 to 3 alike, 506, 505 and 506 flops)
