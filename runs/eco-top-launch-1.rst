Launch gate of the register port, dbf_top (eco-top-launch-1)
============================================================

In ``test_mode`` the ``cfg_clk`` side of the register port sees ``rst_n``
straight through the bypass, while the ``clk`` side leaves its reset one
register later and must then see the request level low before it arms. A
``rst_n`` release in the last one or two ``clk`` periods before a ``cfg_clk``
edge, with ``cfg_req`` held, let the port launch at that edge while the
``clk`` side was still in reset. The ``clk`` side then saw the level high as
soon as it left reset, never armed, and ``cfg_ack`` stayed low until another
reset (DR-13). The mend makes the launch wait for the first stage of the
``cfg_clk`` ``rst_n`` synchronizer, which clears with ``rst_n`` and sets at the
first ``cfg_clk`` edge after it rises, in ``test_mode`` only.

On release 1.1's routed top, synthesis had given the whole launch term one
AND4 (``_31684_``), fed by an inverter behind the ``test_mode`` select. The
stage (``flow/eco_launch.tcl``) puts one AOI21x1 in front of that input:
``!(QN(capture[0]) & test_mode | !clk_rst_n)``. It takes the nearest run of
fillers as wide as the gate, so no cell moves, and routes the five nets that
changed.

This was the development build on a new machine: make built releases 1.0 and
1.1 again from their scripts (the tile's ECO printed the same lines as in
``runs/release-1.1.rst``, and the top's final report matched release 1.0's
26,395 cells, +1.9 ps setup and +6.4 ps hold), then this stage with 8
threads. ``signoff run signoff/dbf_top_launch.toml --record`` signed it off,
after ``signoff run signoff/dbf_tile_eco.toml`` had passed for the tile. The
sources are those of ``ca16646``.

Run
---

::

    [INFO FLW-0204] launch pin _31684_/A on _14678_, inputs _01900_ net3652 _14677_
    [INFO FLW-0206] eco_launch_gate placed at (193.428, 183.330) um, 1.944 um from the launch gate,
                    in place of FILLER_675_3562 FILLER_675_3564 FILLER_675_3566 FILLER_675_3568
    [INFO FLW-0206] 0 fillers placed in the sites left over
    [INFO FLW-0207] 5 nets to route again: _01900_ _14677_ _14678_ eco_launch_rst_n net3652
    [INFO DRT-0199]   Number of violations = 16.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0200] detailed_route took 869.3 s

The flow's final report::

    slow setup wns 2.0 ps tns 0.0 ps
    slow hold wns 28.6 ps tns 0.0 ps
    fast setup wns 251.7 ps tns 0.0 ps
    fast hold wns 6.6 ps tns 0.0 ps
    cells 26396, SLVT 6.1%, cell area 3574.5 um2

The new gate's worst path at SS runs from ``capture[0]`` through the AND4
and ``request_load`` to the enable of a clock gate, with 9,668 ps of slack on
the 10 ns ``cfg_clk``.

Before this edit was made on the database, the same AOI21 was written into
release 1.0's synthesized netlist by hand and that netlist simulated with
five long pulses of ``make test-mode-reset`` (``+resets=0 +releases=6``): it
passed 5 of 5, where the unedited netlist failed 3 of 5 (released 50, 650 and
1,250 ps before a ``cfg_clk`` edge).

Sign-off
--------

The first run failed ``frozen`` alone: the table excepted the four fillers,
and signoff reported them as names that match no change, since placement does
not compare fill. Without the exception, and with a goal of no cell removed::

    SIGNOFF PASS dbf_top_launch: 30 passed; not applicable: antenna, rebuilt, faults, record

``frozen`` found 0 changes in ``ports``, ``pins``, ``pin_order``, ``outline``,
``clock_tree`` and ``placement`` against ``build/dbf_top_eco/final.odb``, with
1 cell added, none removed, moved or resized and 5 nets rerouted.
Equivalence proved 114 outputs, 3,560 registers and 1,918 macro inputs
against the synthesis of the patched RTL, with ``scan_en`` and
``test_mode`` held at 0, where the gate changes nothing. The bench passed on
the RTL and the netlists, its ``test_mode`` run with the release sweep. The
mutants caught 30 of 30, 17 of 20 in control, and ``crossings`` passed with
its listed schemes. ``levels`` took the tile's own run
(``build/signoff/dbf_tile_eco``, SIGNOFF PASS, 29 passed).

Before and after
----------------

========================  =====================  ====================
figure                    release 1.1            release 1.2
========================  =====================  ====================
setup, func, SS (ps)      1.9                    2.0
setup, func, FF (ps)      246.4                  263.4
hold, func, SS (ps)       28.6                   28.6
hold, func, FF (ps)       6.5                    6.6
setup, shift, SS (ps)     4693.4                 4743.2
hold, shift, FF (ps)      6.5                    6.6
IR drop, VSS (%)          1.900                  1.900
power, TT (mW)            188.3                  188.3
wire length (um)          309489.9               309498.5
worst slew (ps)           292.4                  292.4
cells_added                                      1
cells_removed                                    0
cells_moved                                      0
cells_resized                                    0
nets_rerouted                                    5
verdict                   PASS                   PASS
========================  =====================  ====================

The release 1.1 column is that of ``runs/eco-top-1.rst``. Its setup rows at
FF and in shift equal, to 0.1 ps, release 1.1's worst output setup below,
whose path ends at an output port; this run's rows are the register setup
check alone, so the two columns do not compare there. ``signoff run
signoff/dbf_top_eco.toml --only timing`` on release 1.1's routed top in this
build, with the same signoff (1.6d), read each item within 1 ps of release
1.2:

=============================  ===================  ===================
item                           release 1.1          release 1.2
=============================  ===================  ===================
setup, func, FF (ps)           262.6                263.4
output setup, func, FF (ps)    246.4                245.6
setup, shift, SS (ps)          4743.3               4743.2
output setup, shift, SS (ps)   4693.4               4693.6
=============================  ===================  ===================

The worst register setup paths are the same in both: ``up_valid`` to
``u_chain.upstream[0]`` at FF and ``cfg_req`` to a clock gate's enable in
shift. The worst output setup path is ``u_chain.dn_sum[58]`` to
``dn_sum[58]`` at FF and ``u_port_host.state[1]`` to ``cfg_rdata[10]`` in
shift.

The project's own checks
------------------------

``make checks-launch`` targets, run by hand in this build into
``build/checks-launch`` (the long ones beside the sign-off, the rest once it
had passed):

==========================  ==================================================
check                       release 1.2 (current tile and top)
==========================  ==================================================
IR sum                      PASS, VDD 2.049%, VSS 2.092%
flat timing, SS             PASS, setup +2.0 ps, hold +19.5 ps, insertion
                            473.1 ps, skew 58.0 ps
flat timing, FF             PASS, setup +242.9 ps, hold +0.9 ps, insertion
                            311.2 ps, skew 43.0 ps
shares                      PASS, tile SLVT 18.6%, hold buffers 1.62%; top
                            SLVT 6.1% of 26,396 cells; read slack +229.5 and
                            +253.6 ps at SS in each of the eight copies (flat)
scan shift                  PASS, every chain of both levels
reset simulation            RESET XSIM PASS on the patched RTL, its
                            synthesized netlist and the final netlists
reset pulses                PASS, 0 of 161 trials on the patched RTL within
                            the test_mode rule (26 long pulses included), 0
                            of 188 with test_mode low, 0 of 12, 0 of 4 and 0
                            of 5 (long pulses) on the netlists with register
                            values; the mutant failed 2 of 2, and release
                            1.1's RTL failed 13 of the 26 long pulses
test enables                PASS, every gate of both levels on ``scan_en``
scan capture                PASS, 0 mismatches of 2,022 tile and 18,732 top
                            registers; 335 of the top's gates closed in
                            capture, 2,941 registers behind them with D
                            different from Q
==========================  ==================================================

``make test-mode-reset-hazard`` on the patched RTL fails 12 of 162 trials,
all ``rst_n`` pulses that a ``clk`` edge catches and no ``cfg_clk`` edge,
from the launch to busy 3. Release 1.1's RTL failed 13: the pulse just
before a launch no longer hangs, since it clears the synchronizer's first
stage and so holds the launch one edge.

The ECO checks' bad cases (``make test-eco-checks``), which now read release
1.0's routed netlists and database from ``build/``, failed as they must: scan
capture with 316 of 2,022 tile and 3,037 of 18,732 top registers taking D
behind a closed gate, the test-enable query with ``FAIL test_mode: 44
gates``, and the release 1.1 ECO stage stopping on its tight slew limit.

Not checked
-----------

No clean ``make signoff`` of this commit has been run, so release 1.2 is
signed off in the development build only. ``make
handoff-launch`` built every view of both levels: VIEW CHECK PASS at SS, TT
and FF for each, every SDC read back with all its figures (393 for the top),
and the largest difference between a view and its routed level +1.04 ps at
the top (``cfg_rdata[1]``, output setup) and +0.50 ps at the tile.
