release-1.0: make signoff from a clean checkout of be850bb
==========================================================

``make signoff`` in a fresh clone of main at commit ``be850bb`` with an empty
build folder (``/var/cache/sivakasi-dbf/run-be850bb``), started at 18:00:46
UTC with the Makefile's own settings (8 threads a stage, two jobs, 8 cores for
each sign-off). The clone was not pulled during the run. Commit ``be850bb``
is release 1.0.

The two runs started before it, at ``e4a649f`` and ``68b1fc9``, were stopped
in the tile's and the top's back end, once the development build had shown
that their ``signoff/pending`` still held the rows for slack and flat timing
(which sign-off fails once the item passes) and that the hand-off of the top
failed on its own views (``runs/top-be-14.rst`` and the hand-off section
below). Neither reached a sign-off of the top.

Results
-------

==========================  =================================================
step                        result
==========================  =================================================
tile, RTL to GDS and views  18:00 to 18:45, routed in 35 minutes with no
                            marker; figures equal to the tile of ``184782a``
tile sign-off               SIGNOFF PASS dbf_tile: 28 passed (18:45 to 18:53)
top, to global route        18:01 to 19:06, WNS -37.2 ps, TNS -75.0 ps, equal
                            to top-be-11
top, detailed route         19:08 to 19:45, 37 minutes, no marker
top, ECO and GDS            the ECO's useful skew on the same three registers
                            as top-be-14, 21 cells added, 54 nets routed again
top sign-off                SIGNOFF PASS dbf_top: 30 passed
==========================  =================================================

The sign-off verdicts, as printed::

    SIGNOFF PASS dbf_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dbf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

and the top's figures::

    figures: ... synth_cells=19432 die_area_um2=69980 core_area_um2=68692 cell_area_um2=3576
      wire_length_um=3.0973e+05 power_mw=188.31 period_ns=0.83333 setup_slack_ns=0.001869
      hold_slack_ns=0.006368 timed_endpoints=18310 exceptions=17 excepted_endpoints=6211 max_delays_ns=12.5

Setup, hold, cell count and area equal top-be-14's in the development build,
and the top's ``final.def`` equals top-be-14's byte for byte. The layout
pictures ``doc/images/dbf_top.png`` and ``dbf_top_small.png`` were drawn from
that file by ``make picture-top``.

The project's own checks
------------------------

==========================  ==================================================
check                       result
==========================  ==================================================
IR sum                      PASS, VDD 0.189% + 1.860% = 2.049%, VSS 0.192% +
                            1.900% = 2.092% (at most 3%)
flat timing, SS             PASS, setup +1.9 ps, hold +19.4 ps, insertion
                            473.0 ps, skew 58.0 ps
flat timing, FF             PASS, setup +242.8 ps, hold +0.8 ps, insertion
                            311.2 ps, skew 43.1 ps
==========================  ==================================================

Flat hold at FF is worst on the scan input of
``u_register_file.entries[4]`` in ``u_tile0`` and ``u_tile4`` (+0.8 ps), a
path on which the tile alone reads +3.8 ps.

Register-file read slack of each tile copy, in the flat run:

=========  ===============  ===============  ===============  ===============
copy       beam 0, SS       beam 1, SS       beam 0, FF       beam 1, FF
=========  ===============  ===============  ===============  ===============
u_tile0    +229.3 ps        +253.6 ps        +468.5 ps        +488.8 ps
u_tile1    +229.3 ps        +253.6 ps        +468.5 ps        +488.8 ps
u_tile2    +229.3 ps        +253.6 ps        +468.5 ps        +488.8 ps
u_tile3    +229.3 ps        +253.6 ps        +468.5 ps        +488.8 ps
u_tile4    +229.3 ps        +253.6 ps        +468.5 ps        +488.8 ps
u_tile5    +229.3 ps        +253.6 ps        +468.5 ps        +488.8 ps
u_tile6    +229.3 ps        +253.6 ps        +468.5 ps        +488.8 ps
u_tile7    +229.3 ps        +253.6 ps        +468.5 ps        +488.8 ps
=========  ===============  ===============  ===============  ===============

The copies agree because the read's address and data registers sit in the
same tile behind the same clock pin, so a copy's clock arrival moves both
ends alike.

Per-corner timing
-----------------

From ``make timing-excerpt`` on the two sign-off outputs (the full table,
with the worst path of every group in both modes and at every corner, is
``build/checks/timing_excerpt.rst``):

=========  =====  ======  ========  ========  ============  ===============
level      mode   corner  WNS (ps)  TNS (ps)  setup misses  worst hold (ps)
=========  =====  ======  ========  ========  ============  ===============
dbf_tile   func   SS      +111.8    0.0       0 of 4156     +21.5
dbf_tile   func   TT      +190.1    0.0       0 of 4156     +10.0
dbf_tile   func   FF      +213.4    0.0       0 of 4156     +3.8
dbf_tile   shift  SS      +9278.5   0.0       0 of 4156     +21.5
dbf_tile   shift  TT      +9368.3   0.0       0 of 4156     +10.0
dbf_tile   shift  FF      +9399.2   0.0       0 of 4156     +3.8
dbf_top    func   SS      +1.9      0.0       0 of 10354    +28.5
dbf_top    func   TT      +196.6    0.0       0 of 10354    +16.6
dbf_top    func   FF      +246.1    0.0       0 of 10354    +6.4
dbf_top    shift  SS      +4693.3   0.0       0 of 10396    +28.5
dbf_top    shift  TT      +4778.2   0.0       0 of 10396    +16.6
dbf_top    shift  FF      +4825.7   0.0       0 of 10396    +6.4
=========  =====  ======  ========  ========  ============  ===============

Worst paths of the functional mode, by path group:

=========  ======  =====  ==========  =======  ============================================================================
level      corner  check  group       slack    path
=========  ======  =====  ==========  =======  ============================================================================
dbf_tile   SS      setup  clk         +111.8   ``u_beam0.u_coefficients.weight_i[9]`` to ``u_beam0.u_weight.vectors_i_reg[17]``
dbf_tile   FF      hold   clk         +3.8     ``u_beam1.u_read_port.g_port[4].select[26]`` to ``u_register_file.entries[4]``
dbf_top    SS      setup  clk         +1.9     ``u_regs.common_reg[0][8]`` to ``u_regs.rdata_held[8]``
dbf_top    SS      setup  cfg_clk     +4693.3  ``u_port_host.state[1]`` to ``cfg_rdata[10]``
dbf_top    SS      setup  path delay  +556.4   ``u_port_host.req_addr[1]`` to ``u_regs.rdata_held[3]``
dbf_top    FF      hold   clk         +6.4     ``g_channel[0].u_delay.held[1]`` to the SRAM ``g_channel[0].u_delay.u_ram.u_macro``
dbf_top    FF      hold   cfg_clk     +16.2    ``scan_in[6]`` to ``u_port_host.rdata_captured[21]``
=========  ======  =====  ==========  =======  ============================================================================

Register names are shortened here by their ``$_DFF...`` suffixes.

The run ended at 21:18:54 with ``make signoff: exit 0``, 3 hours 18 minutes
after it started.

Scan shift, reset simulation and hand-off
-----------------------------------------

==========================  ==================================================
check                       result
==========================  ==================================================
shares                      PASS, tile SLVT 18.6%, hold buffers 1.62%; top
                            SLVT 6.1%
scan shift, tile            PASS, four chains of 505 and 506 registers
scan shift, top             PASS, seven chains: 4,040 and 4,048 registers
                            through the tiles, 1,736 in each of the top's
                            two, 76 on ``cfg_clk``
reset simulation            RESET XSIM PASS on the RTL, the synthesized and
                            the routed netlists
hand-off views              every file of both levels built; VIEW CHECK PASS
                            at SS, TT and FF for both levels; every SDC of
                            both modes reads back with all its figures
==========================  ==================================================

The largest difference between a Liberty view and its routed level was
+1.04 ps at the top (``cfg_rdata[1]``, output setup at SS) and +0.5 ps at the
tile, against the check's 2 ps. The output hold side is reported only, since
each view's clock-to-output arc is the latest arrival (up to +106.6 ps at the
top's ``cfg_rdata[10]``). ``rst_n`` and ``cfg_rst_n`` are timed at the top
only under ``set_max_delay`` and are noted, not compared.
