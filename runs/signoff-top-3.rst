Sign-off of the routed top after the ECO (top-be-13)
====================================================

``signoff run signoff/dbf_top.toml -j 8 --out build/signoff/dbf_top`` on
top-be-13's final database and GDS (development build, flow of commit
``f8409eb`` apart from the final stage's net renaming, which found nothing
to rename and has since been taken out), 12:08 to 12:25::

    SIGNOFF FAIL dbf_top (not signed off): 27 passed; failed: electrical, record; open: slack; not applicable: frozen, antenna, rebuilt, faults

Both failures were bookkeeping. ``electrical`` passed every item and failed
only on its pending row ("nothing fails under the pending row
dbf_top:electrical: remove the row"), which is now removed. ``record``
failed on the figures that this run changed; ``runs/signoff.csv`` now holds
this run's figures for the top.

======================  ======================  ======================
item                    top-be-8 (signoff-8)    top-be-13
======================  ======================  ======================
setup, SS               -47.4 ps, 26 endpoints  -6.0 ps, 3 endpoints
hold, FF                -14.1 ps, 148 endpoints +6.4 ps
slew, SS                334.8 ps, 4 pins        292.4 ps, none over
IR drop, VDD / VSS      1.817% / 1.592%         1.860% / 1.900%
power                   188.5 mW                188.3 mW
cell area               3,451.6 um2             3,575.7 um2
======================  ======================  ======================

The one open item::

    setup/func/SS  -0.006004 ns (at least 0), u_regs.common_reg[1][3]$_DFFE_PP_/QN to u_regs.rdata_held[3]$_DFFE_PP_/D; 3 of 9029 endpoints miss, by 0.01244 ns in all

Sign-off's setup figure equals the flow's own extraction after the ECO
(``runs/top-be-13.rst``). The other two endpoints are beam 0's
``product_high_q[13]`` and ``[11]``. DRC, LVS, routing, IR drop, power,
gate-level simulation, equivalence, crossings and the rest passed. The
project's own checks (flat timing, scan shift, reset simulation, shares, IR
sum) were started on this output after the run.
