release-1.1: make signoff from a clean checkout of 004293f
==========================================================

``make signoff`` in a fresh clone of main at commit ``004293f`` with an empty
build folder (``/var/cache/sivakasi-dbf/run-004293f``), started at 04:14:22
UTC with the Makefile's own settings (8 threads a stage, four jobs, 8 cores
for each sign-off, five jobs for the checks and views). The clone was not
pulled during the run. It built release 1.0 from its RTL and scripts, then
the ECO of release 1.1 on each level's routed database, signed off all four
configurations, ran the own checks on both releases and built both hand-offs.
Commit ``004293f`` is release 1.1.

Sign-off
--------

The verdicts, as printed::

    SIGNOFF PASS dbf_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dbf_tile_eco: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dbf_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS dbf_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

``lock`` is not applicable here because the run's clone had no copy of the
locked files beside it. CI compares them on the same commit, in the function
runs of all four configurations, and passed.

Release 1.0 came out as recorded in ``runs/release-1.0.rst``: both levels'
``final.def`` equal those of that run byte for byte. The two ECO levels'
equal those of the development build (``runs/eco-tile-1.rst``,
``runs/eco-top-1.rst``), built here with 8 threads in place of 4, and their
stages printed the same lines:

==========================  =================================================
step                        result
==========================  =================================================
tile ECO                    44 test enables to 14 ``scan_en`` branches, 17
                            nets routed again, 0 router markers after four
                            passes (371 s)
top ECO                     82 test enables to 38 branches, 43 nets routed
                            again, 0 router markers after six passes
                            (1,196 s)
==========================  =================================================

Before and after
----------------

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

Both frozen checks found 0 changes in ``base_layers``, ``ports``, ``pins``,
``pin_order``, ``outline`` and ``clock_tree``, and every goal of zero cells
added, removed, moved or resized was met.

The project's own checks
------------------------

Release 1.1's into ``build/checks-eco``, release 1.0's into ``build/checks``,
side by side:

==========================  ==================================================
check                       release 1.1 (ECO netlists and databases)
==========================  ==================================================
IR sum                      PASS, VDD 2.049%, VSS 2.092%, as release 1.0
flat timing, SS             PASS, setup +1.9 ps, hold +19.5 ps, insertion
                            473.0 ps, skew 57.8 ps
flat timing, FF             PASS, setup +243.0 ps, hold +0.9 ps, insertion
                            311.2 ps, skew 43.0 ps
shares                      PASS, tile SLVT 18.6%, hold buffers 1.62%; top
                            SLVT 6.1%; read slack +229.5 and +253.6 ps at SS
                            in each of the eight copies (flat)
scan shift                  PASS, every chain of both levels (four of 505 and
                            506 in the tile; at the top 4,040 and 4,048
                            through the tiles, 1,736 in each of the top's
                            two, 76 on ``cfg_clk``)
reset simulation            RESET XSIM PASS on the RTL, the patched copy's
                            synthesized netlists and the ECO's netlists
reset pulses                PASS, 0 of 135 trials on the RTL within the
                            test_mode rule, 0 of 162 with test_mode low, 0 of
                            12 and 0 of 4 on the netlists with register
                            values; the mutant failed (2 of 2)
test enables                PASS, 44 of 44 gates in the tile and 82 of 82 at
                            the top on the ``scan_en`` tree
scan capture                PASS, 0 mismatches of 2,022 registers in the tile
                            and of 18,732 compared at the top; 337 of the
                            top's 434 gates closed in capture, 2,941
                            registers behind them with D different from Q
==========================  ==================================================

Release 1.0's own checks gave its recorded figures again (flat setup +1.9 ps
and hold +19.4 ps at SS, +242.8 ps and +0.8 ps at FF), and its reset pulses
the same counts without register values. On release 1.0's signed-off netlists and
databases, as the bad cases of the new checks (``make test-eco-checks``),
scan capture failed with 316 of 2,022 registers in the tile and 3,037 of
18,732 at the top taking their D behind a closed gate, and the test-enable
query with ``FAIL test_mode: 44 gates`` in the tile. Both failed on a missing
input too.

Hand-off
--------

``make handoff`` and ``make handoff-eco`` built every file of both levels of
each release (``build/handoff`` and ``build/handoff_eco``). Every view check
printed VIEW CHECK PASS at SS, TT and FF, and every SDC of both modes read
back with all its figures (248 for the tile, 393 for the top). In release
1.1 the largest difference between a Liberty view and its routed level was
+1.04 ps at the top (``cfg_rdata[1]``, output setup at SS) and +0.50 ps at the
tile, as in release 1.0.

The run ended at 08:19:37 UTC with ``make signoff: exit 0``, 4 hours 5 minutes after it
started.
