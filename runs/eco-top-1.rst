Clock-gate test enables on scan_en, dbf_top (eco-top-1)
=======================================================

The top's own 82 clock gates took their test enable from ``test_mode`` in
release 1.0. The same stage as the tile's (``runs/eco-tile-1.rst``) moved each
gate's SE pin to the nearest branch of the top's ``scan_en`` tree, on the
top's routed, filled and signed-off database, with the ECO tile's views in
place of release 1.0's. The top's ``test_mode`` tree keeps its other loads:
the reset synchronizers' bypass and the eight tiles' ``test_mode`` pins.

This was the development build, on the database of the release run of
``be850bb``: make ran the stage with 4 threads (``ECO_THREADS=4``), and
``signoff run signoff/dbf_top_eco.toml --record`` signed it off.

Run
---

::

    [INFO FLW-0182] scan_en tree: 81 nets, test_mode tree: 6 nets
    [INFO FLW-0185] 82 clock-gate test enables moved to 38 scan_en branches
    [INFO FLW-0188] branch limits met after 0 rounds of rebalancing
    [INFO FLW-0189] 43 nets to route again: net3652 net3852 net3853 ...
    [INFO DRT-0199]   Number of violations = 1016.
    [INFO DRT-0199]   Number of violations = 117.
    [INFO DRT-0199]   Number of violations = 25.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0180] detailed_route took 1920.1 s

The 43 nets are the 38 branches that gained gates and five nets of the
``test_mode`` tree. No branch missed its slew or capacitance limit. The
detailed route took 32 minutes on 4 threads, against 37 minutes on 8 for the
first route of the whole top (``runs/release-1.0.rst``). The flow's final
report::

    slow setup wns 1.9 ps tns 0.0 ps
    slow hold wns 28.6 ps tns 0.0 ps
    fast setup wns 251.7 ps tns 0.0 ps
    fast hold wns 6.6 ps tns 0.0 ps
    cells 26395, SLVT 6.1%, cell area 3574.3 um2

Sign-off::

    SIGNOFF PASS dbf_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The frozen check against ``build/dbf_top/final.odb`` found 0 changes in each
of ``base_layers``, ``ports``, ``pins``, ``pin_order``, ``outline`` and
``clock_tree``, and 47 nets rerouted. Equivalence proved 114 outputs, 3,560
registers and 1,918 macro inputs against the patched copy's netlist, and
``levels`` took the ECO tile's own run (``build/signoff/dbf_tile_eco``,
PASS).

Before and after
----------------

=====================  =====================  =================
figure                 release 1.0 (dbf_top)  ECO (dbf_top_eco)
=====================  =====================  =================
setup, func, SS (ps)   1.9                    1.9
setup, func, FF (ps)   246.1                  246.4
hold, func, SS (ps)    28.5                   28.6
hold, func, FF (ps)    6.4                    6.5
setup, shift, SS (ps)  4693.3                 4693.4
hold, shift, FF (ps)   6.4                    6.5
IR drop (%)            1.900                  1.900
power, TT (mW)         188.3                  188.3
wire length (um)       309730.5               309489.9
worst slew (ps)        292.4                  292.4
cells_added                                   0
cells_removed                                 0
cells_moved                                   0
cells_resized                                 0
nets_rerouted                                 47
verdict                PASS                   PASS
=====================  =====================  =================

The top's timing reads the tiles through their Liberty views, so the flat
figures of both levels come from ``make checks-eco``, in the release record
of 1.1.

Bench
-----

This sign-off ran the specification's bench unchanged. Its ``test_mode`` run
skips sums and register values, since every gate was open in release 1.0.
The ECO's configuration now runs the bench of ``eco/bench_test_mode_values.patch``,
which checks them (``eco/design_bench.patch`` points the ECO's ``design`` at
it). A first try placed it under ``[[extra_bench]]``, which signoff counts for
coverage and mutants only. With the patched design, ``signoff run
signoff/dbf_top_eco.toml --only lock,design,bench,gatesim`` passed: every run
on the RTL, and on the patched copy's synthesized netlist and the ECO's final
netlist from three random starts and from all ones. The same bench on release
1.0's netlists (a scratch configuration, ``--only gatesim``) fails in its
``test_mode`` run from every start::

    fail final/test=test_mode: fails from seed1, seed2, seed3, ones: BENCH FAIL after 12 errors,
    after: ERROR 220.000 ns edge 264: beam 0 dn_sum I 00197 Q ffeee, expected I 00000 Q 00000

Own checks
----------

``make checks-eco`` on the two ECO levels' signed-off netlists and databases
exited 0 (``build/checks-eco``):

==========================  ===================================================
check                       result
==========================  ===================================================
flat timing, SS             setup +1.9 ps, hold +19.5 ps, insertion 473.0 ps,
                            skew 57.8 ps
flat timing, FF             setup +243.0 ps, hold +0.9 ps, insertion 311.2 ps,
                            skew 43.0 ps
IR sum                      VDD 2.049%, VSS 2.092%
shares                      tile SLVT 18.6%, hold buffers 1.62%, read slack
                            +229.5 and +253.6 ps; top SLVT 6.1%
scan shift                  every chain of both levels, as in release 1.0
reset simulation            RESET XSIM PASS on the RTL, the patched copy's
                            synthesized netlists and the ECO's netlists
test enables                44 of 44 gates in the tile and 82 of 82 at the top
                            on the ``scan_en`` tree
scan capture, tile          0 mismatches of 2,022 registers; 35 of 44 gates
                            closed, 316 registers with D different from Q
scan capture, top           0 mismatches of 18,732 registers compared; 337 of
                            434 gates closed, 2,941 registers with D different
                            from Q; 992 not compared (unknown SRAM outputs)
reset pulses                0 of 135 failed on the RTL within the reset rule
                            of test_mode, 0 of 162 with test_mode low, 0 of 12
                            and 0 of 4 on the netlists; the mutant failed
==========================  ===================================================

Flat timing moved by at most 0.2 ps from release 1.0's. Release 1.0's
netlists fail the capture check (316 of 2,022 registers in the tile, 3,037 of
18,732 at the top, every gate's test enable high in capture).

