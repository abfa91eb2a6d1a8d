Useful skew in the ECO stage (top-be-14)
========================================

After top-be-13's ECO three endpoints still missed setup at SS, and sign-off
gave the same -6.0 ps (``runs/signoff-top-3.rst``). Cell swaps could not help,
since both paths are SLVT along most of their length. We read the paths on
top-be-11's global route again, with the derated clock arrivals that sign-off
uses:

=================================  ===================  ===================
path at global route, SS           launch clock         capture clock
=================================  ===================  ===================
``in_n_q[6]`` to                   534.9 ps             463.3 ps
``product_high_q[13]`` (beam 0)
``common_reg[0][12]`` to           542.1 ps             478.7 ps
``rdata_held[3]``
=================================  ===================  ===================

Both capture registers are clocked some 65 to 70 ps ahead of their launch
registers. About 50 ps of that is the 5% on-chip variation derate on a
500 ps insertion, so balancing the tree further could not remove it. Both
capture registers had 20 to 24 ps of hold slack at global route and more than
400 ps of setup slack on the paths that they launch.

Fix
---

The ECO stage (``flow/eco.tcl``) now follows the setup swaps with a useful
skew step. Each register whose endpoint is still below the target (5 ps) gets
a delay cell on its own clock pin, tried as each of four buffers, and the cell
kept is the one that gives the best worst of three figures: the endpoint's
setup slack, the setup slack of the paths that the register launches less
10 ps, and the register's hold slack at both corners less the ECO's hold margin
of 10 ps. Cells that do not raise that figure by at least 1 ps are taken out
again. The settings are ``TOP_ECO_SKEW_*`` in ``flow/backend_top.mk``. The
step was first run on the routed tile with a raised target, where it found
three registers, tried the cells and took them out again because of hold.

Run
---

The development build rebuilt the tile and the top from commit ``9ffcf15``'s
flow at 7 threads (the tile equal to the tile of ``184782a``, the top's global
route equal to top-be-11's: WNS -37.2 ps, TNS -75.0 ps), routed the top in
41 minutes with no marker, and ran the new ECO stage on it with the flow of
commit ``e4a649f``::

    [INFO FLW-0166] Useful skew: BUFx2_ASAP7_75t_SL on g_beam[0].u_loop.product_high_q[13]$_SDFF_PN0_/CLK, setup -6.0 to 7.4 ps, launched paths 421.6 to 406.9 ps, hold 23.6 to 15.4 ps
    [INFO FLW-0166] Useful skew: BUFx2_ASAP7_75t_SL on g_beam[0].u_loop.product_high_q[11]$_SDFF_PN0_/CLK, setup -0.8 to 10.7 ps, launched paths 453.1 to 438.8 ps, hold 21.9 to 15.1 ps
    [INFO FLW-0166] Useful skew: BUFx2_ASAP7_75t_SL on u_regs.rdata_held[3]$_DFFE_PP_/CLK, setup 1.3 to 11.8 ps, launched paths 700.2 to 685.8 ps, hold 22.4 to 13.3 ps
    [INFO FLW-0165] Useful skew: none for u_regs.rdata_held[8]$_DFFE_PP_/D (setup 1.8 ps, launched paths 698.1 ps, hold 21.2 ps)
    [INFO FLW-0161] ECO: 21 cells added, 2 resized, 0 removed, 54 nets to route again

Detailed routing of the changed nets took 14 minutes and ended with no
marker. The slacks that the step saw before routing were estimates for the
new nets. After routing and extraction ``rdata_held[3]`` kept 4.1 ps of its
11.8 ps, and the worst endpoint is now ``rdata_held[8]``, which the step left
alone because a delay cell would have cost more hold than it gained.

====================  ======================  ======================
figure                top-be-13               top-be-14
====================  ======================  ======================
setup, SS (flow)      -6.0 ps, 3 endpoints    +1.9 ps
setup, SS (signoff)   -6.0 ps                 +1.9 ps
hold, FF (signoff)    +6.4 ps                 +6.4 ps
cells after the ECO   26,392                  26,395
cell area (signoff)   3,575.7 um2             3,576.0 um2
flat setup, SS        -6.0 ps                 +1.9 ps
flat hold, FF         not run to its end      +0.8 ps
flat insertion, SS    465.7 ps                473.0 ps
flat skew, SS / FF    50.7 ps / not run       58.0 ps / 43.1 ps
====================  ======================  ======================

The development build's sign-off of this top (``signoff run
signoff/dbf_top.toml``) passed slack, electrical, DRC, LVS, IR and the rest,
and failed three items that are bookkeeping of that build, not the design:
the pending row for slack, which must go once slack passes, the ``levels``
check, because that build had no sign-off run of the tile of its own, and the
recorded power, which without the tile's run counted the tiles by their
Liberty views only (96.9 mW against 188.3 mW). The flat timing figures come
from ``make flat-timing`` on that sign-off's output with the tile's sign-off
of the same flow.

Open
----

The margins are thin. Setup at SS is +1.9 ps on ``rdata_held[8]``, and flat
hold at FF is +0.8 ps on the scan input of ``u_register_file.entries[4]``
inside ``u_tile0`` and ``u_tile4``, where the tile alone reads +3.8 ps. The
readback multiplexer into ``rdata_held`` is a priority chain of some twenty
levels, and a balanced multiplexer in the RTL would give it room; that would
be an RTL change and was not made.
