release-1.2: make signoff from a clean checkout of ac24d99
==========================================================

``make signoff`` in a fresh clone of main at commit ``ac24d99`` with an empty
build folder (``/var/cache/sivakasi-dbf/run-ac24d99``), started at 22:41:39
UTC with the Makefile's own settings (8 threads a stage, four jobs, 8 cores
for each sign-off, five jobs for the checks and views). The clone was not
pulled during the run, and the locked limits lay beside it, so ``lock`` ran
in both sign-offs. It built release 1.0 from its RTL and scripts, then
release 1.1's ECO of each level and release 1.2's launch-gate ECO of the top,
signed off the current tile and top (``dbf_tile_eco``, ``dbf_top_launch``),
ran the project's own checks on them (``make checks-launch``) and on the ECO
stages' bad cases (``make test-eco-checks``), and built the hand-off views
(``make handoff-launch``). Commit ``ac24d99`` is release 1.2.

The run ended at 02:46:43 UTC with ``make signoff: exit 0``, 4 hours 5
minutes after it started.

Sign-off
--------

The verdicts, as printed::

    SIGNOFF PASS dbf_tile_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dbf_top_launch: 31 passed; not applicable: antenna, rebuilt, faults

and the top's figures::

    figures: ... synth_cells=19381 die_area_um2=69980 core_area_um2=68692 cell_area_um2=3576.1
      wire_length_um=3.095e+05 power_mw=188.31 period_ns=0.83333 setup_slack_ns=0.001964
      hold_slack_ns=0.006554 timed_endpoints=18310 exceptions=17 excepted_endpoints=6211 max_delays_ns=12.5

``record`` passed at both levels against ``runs/signoff.csv`` (20 and 21
items). The final DEFs of all five built levels (``dbf_tile``, ``dbf_top``,
``dbf_tile_eco``, ``dbf_top_eco``, ``dbf_top_launch``) equal those of the
development build (``runs/eco-top-launch-1.rst``) byte for byte, and so does
the top's final netlist; the GDS files differ in their header's date.

The top's mutants left three survivors in control (90, 94 and 103), the tile's
four (97, 102, 104, 105), as in the development build; ``doc/verification.rst``
says what settles each.

Timing by mode and corner
-------------------------

From ``build/checks-launch/timing_excerpt.rst`` of this run. WNS is the worst
of every setup check, output ports included:

=========  =====  ======  ========  ========  ============  ===============
level      mode   corner  WNS (ps)  TNS (ps)  setup misses  worst hold (ps)
=========  =====  ======  ========  ========  ============  ===============
dbf_tile   func   SS      +111.8    0.0       0 of 4156     +21.6
dbf_tile   func   TT      +190.2    0.0       0 of 4156     +10.2
dbf_tile   func   FF      +211.7    0.0       0 of 4156     +3.9
dbf_tile   shift  SS      +9278.5   0.0       0 of 4156     +21.6
dbf_tile   shift  TT      +9368.0   0.0       0 of 4156     +10.2
dbf_tile   shift  FF      +9400.8   0.0       0 of 4156     +3.9
dbf_top    func   SS      +2.0      0.0       0 of 10354    +28.6
dbf_top    func   TT      +195.5    0.0       0 of 10354    +17.7
dbf_top    func   FF      +245.6    0.0       0 of 10354    +6.6
dbf_top    shift  SS      +4693.6   0.0       0 of 10396    +28.6
dbf_top    shift  TT      +4778.3   0.0       0 of 10396    +17.7
dbf_top    shift  FF      +4825.8   0.0       0 of 10396    +6.6
=========  =====  ======  ========  ========  ============  ===============

The top's worst setup at SS is ``u_regs.common_reg[0][8]`` to
``u_regs.rdata_held[8]`` (+2.0 ps), its worst hold at FF
``g_channel[0].u_delay.held[1]`` to the SRAM's ``wd_in[1]`` (+6.6 ps).

The project's own checks
------------------------

==========================  ==================================================
check                       result
==========================  ==================================================
IR sum                      PASS, VDD 0.189% + 1.860% = 2.049%, VSS 0.192% +
                            1.900% = 2.092% (at most 3%)
flat timing, SS             PASS, setup +2.0 ps, hold +19.5 ps, insertion
                            473.1 ps, skew 58.0 ps
flat timing, FF             PASS, setup +242.9 ps, hold +0.9 ps, insertion
                            311.2 ps, skew 43.0 ps
shares                      PASS, tile SLVT 18.6% of 20,022 cells, hold
                            buffers 1.62%; top SLVT 6.1% of 26,396 cells
read slack                  PASS, +229.5 and +253.6 ps at SS, +468.5 and
                            +488.8 ps at FF, in each of the eight copies (flat)
scan shift                  PASS, tile four chains of 505 and 506 registers;
                            top seven chains (4,040 and 4,048 through the
                            tiles, 1,736 twice, 76)
reset simulation            RESET XSIM PASS on the patched RTL, its
                            synthesized netlist and the final netlists
reset pulses                PASS, 0 of 161 trials on the patched RTL in
                            ``test_mode``, 0 of 188 with ``test_mode`` low, 0
                            of 12, 0 of 4 and 0 of 5 (long pulses) on the
                            netlists
reset pulses, bad cases     failed as they must: the mutant 2 of 2, release
                            1.1's RTL 13 of 26 long pulses
test enables                PASS, every clock gate's SE on the ``scan_en``
                            tree at both levels
scan capture                PASS, 0 mismatches of 2,022 tile and 18,732 top
                            registers
==========================  ==================================================

``make test-eco-checks``: every bad case failed as it must. The test-enable
query failed on release 1.0's tile (``FAIL test_mode: 44 gates``) and on a
missing database; scan capture failed on release 1.0's netlists (316 of
2,022 and 3,037 of 18,732 registers) and on a missing netlist; the ECO stage
stopped on the tight slew limit.

``make test-mode-reset-hazard`` is not part of ``make signoff`` and was not
run here; it stays listed in ``signoff/pending`` (12 of 162 in the
development build).

Hand-off views
--------------

``make handoff-launch``: every ``VIEW CHECK PASS``, at SS, TT and FF for both
levels. The largest difference of a view against its routed level was
-0.002 to +0.002 ps on the inputs at both levels, +0.501 ps on the tile's
output setup and +1.037 ps on the top's (``cfg_rdata[1]``, at SS), within the
2 ps tolerance.
