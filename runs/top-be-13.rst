Routed top with the ECO stage (top-be-13)
=========================================

top-be-11's global route (``runs/top-centre-stage.rst``), routed in the
development build with the flow of the working tree before commit
``833d592``: detailed routing from 7,875 markers through 991, 626 and 22 to
none in 46 minutes at 8 threads.

The ECO stage's first run stopped in the project's log check on over 800
``STA-1652`` lines::

    [WARNING STA-1652] build/dbf_top/routed.spef line 62445, pin clk_skew3969:24 not found.

The clock tree's skew buffers leave nets named like other instances, which the
final stage has renamed since top-be-7, but the ECO reads the routed database
before that stage. The stage now renames such nets (210 here) and extracts the
renamed database in its own session. Its second run took 15 minutes, 13 of
them in detailed routing (73 markers after the first pass, none after the
second)::

    [INFO FLW-0161] ECO: 18 cells added, 2 resized, 0 removed, 48 nets to route again

=====================  ====================  ====================
flow's extraction      before the ECO        after the ECO
=====================  ====================  ====================
setup, SS              -17.7 ps (TNS -24.1)  -6.0 ps (TNS -12.4)
hold, FF               -0.2 ps               +6.4 ps
hold, SS               +17.7 ps              +28.5 ps
cells                                        26,392
cell area (um2)                              3,574.1
=====================  ====================  ====================

Setup was -37.2 ps at global route on the same paths, so the routed
extraction read some 20 ps better. The worst endpoints after the ECO are
``u_regs.rdata_held[3]`` (-6.0 ps), beam 0's ``product_high_q[13]``
(-5.8 ps) and ``product_high_q[11]`` (-0.6 ps). The ECO swaps and sizes cells
only, and both paths are SLVT along most of their length.

The tile clock pins arrive from 252.8 to 277.6 ps at SS, and the top's
registers from 435.8 to 489.0 ps. Sign-off of this top was started after this
record was written.
