Clock-gate test enables on scan_en, dbf_tile (eco-tile-1)
=========================================================

Release 1.0 drives the test enable of all 44 of the tile's clock gates from
``test_mode``, so in scan capture every gate is open. Release 1.1 moves each
gate's SE pin onto the ``scan_en`` buffer tree by a metal-only ECO on the
tile's routed, filled and signed-off database (``flow/eco_scan_enable.tcl``,
``flow/eco.mk``). The synthesis script's new connection is
``eco/synth_scan_enable.patch``, and the patched copy's netlist
(``build/dbf_tile_eco/synth.v``) is the reference for equivalence.

This was the development build: the stage ran on the database of the release
run of ``be850bb`` with 4 threads, then make wrote the GDS and the views, and
``signoff run signoff/dbf_tile_eco.toml`` signed it off. The release record
of 1.1 repeats it from a clean checkout with the Makefile's 8 threads.

Run
---

The stage's own lines::

    [INFO FLW-0182] scan_en tree: 43 nets, test_mode tree: 4 nets
    [INFO FLW-0185] 44 clock-gate test enables moved to 14 scan_en branches
    [INFO FLW-0188] branch limits met after 0 rounds of rebalancing
    [INFO FLW-0189] 17 nets to route again: net1002 net1004 net1007 ...
    [INFO DRT-0199]   Number of violations = 380.
    [INFO DRT-0199]   Number of violations = 79.
    [INFO DRT-0199]   Number of violations = 42.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0180] detailed_route took 476.9 s

The 17 nets are the 14 branches that gained gates and the three test_mode
nets that lost them. Each gate took the branch with the nearest cell on it,
and no branch missed its slew or capacitance limit on the placement estimate
or after extraction, so no gate was moved to a second branch. The router's
first pass left 380 markers, and three more passes cleared them.

The first sign-off failed on two items, both mended without a new layout.
``structure`` found ``test_mode`` unread, because the gates were its only
readers in the tile; the port stays, and ``signoff/dbf_tile_eco.toml`` lists
it under ``[[allow]]`` with that reason. ``record`` had no row for the new
configuration, which the second run wrote with ``--record``::

    SIGNOFF PASS dbf_tile_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

The frozen check against ``build/dbf_tile/final.odb`` found 0 changes in each
of ``base_layers``, ``ports``, ``pins``, ``pin_order``, ``outline`` and
``clock_tree``, and the goals read 0 cells added, removed, moved and resized.
Sign-off counts 112 nets rerouted: the 17, and the neighbours whose wires the
router moved to make room. Equivalence proved 64 outputs and 2,022 registers
against the patched copy's netlist with ``scan_en`` and ``test_mode`` held at
0.

Before and after
----------------

From the two sign-off reports (``scripts/eco_compare.py``):

=====================  ======================  ==================
figure                 release 1.0 (dbf_tile)  ECO (dbf_tile_eco)
=====================  ======================  ==================
setup, func, SS (ps)   111.8                   111.8
setup, func, FF (ps)   213.4                   211.7
hold, func, SS (ps)    21.5                    21.6
hold, func, FF (ps)    3.8                     3.9
setup, shift, SS (ps)  9278.5                  9278.5
hold, shift, FF (ps)   3.8                     3.9
IR drop (%)            0.192                   0.192
power, TT (mW)         11.423                  11.423
wire length (um)       108943.6                108835.9
worst slew (ps)        236.4                   235.9
cells_added                                    0
cells_removed                                  0
cells_moved                                    0
cells_resized                                  0
nets_rerouted                                  112
verdict                PASS                    PASS
=====================  ======================  ==================

Power is the workload's, in the functional mode, where ``scan_en`` is
constant. The LEF written from the ECO's database equals release 1.0's. The
Liberty views' figures moved by up to 1.5 ps at SS and 0.65 ps at FF, and the
clock pin's capacitance from 7.337 to 7.329 fF, with the rerouted wires.

``scripts/gate_test_enable.tcl`` on the signed-off database::

    clock gates 44, SE on the scan_en tree 44, on the test_mode tree 0, elsewhere 0
    PASS every clock gate's SE is on the scan_en tree

and on release 1.0's, as its bad case, ``FAIL test_mode: 44 gates``.

The own checks on this netlist ran with the top's (``make checks-eco``,
``runs/eco-top-1.rst``).
