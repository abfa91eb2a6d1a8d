The chain's centre stage across the centre column (top-be-9 to top-be-11)
==========================================================================

top-be-8 missed setup at SS by 47.4 ps on 26 endpoints into
``u_chain.centre_sum`` (``runs/signoff-top-2.rst``). The delay-line and
tap-table stacks were four SRAMs tall and filled the centre column across the
spine, so nothing could stand between x 158 and 207 um at the spine's height.
The placer put the centre add at x 139 um and its registers at x 254 um, and
one BUFx10 drove 114 um of wire for 160 ps. These three runs went to global
route only, in a build of their own with the flow of the working tree, and
were judged there. The chain's paths had to show 25 ps of setup slack at SS
before detailed routing.

top-be-9: a passage through the column
--------------------------------------

Each stack was split at the spine, its halves against the core's south and
north edges, which leaves a passage from y 86.30 to 100.46 um through all
three stacks inside the frozen outline (``FLW-0121``). The same run raised the
global-route hold margin to 20 ps, repaired slew and capacitance there with
15% and 10% margins, narrowed the top's skew window from 50 to 40 ps, and gave
early tile clock pins a delay cell each. It ran on views of the tile's global
route, before the routed tile existed.

The chain still failed. The placer spread the chain along the spine
(``u_chain.upstream`` x 98 to 262 um, ``centre_sum`` x 252 to 340 um), and the
adder of bit 25 sat at x 110 to 125 um::

    1   39.93   61.43   30.60 1234.07 v place2136/Y (BUFx6f_ASAP7_75t_L)
                228.70   75.98 1310.05 v u_chain.centre_sum[25]$_DFF_P_/D
                                 -1.32   slack (VIOLATED)

top-be-10: the centre registers held in the passage
---------------------------------------------------

``gpl``'s ``placement_cluster`` on the 1,610 cells of the stage (the
``node_sum`` and ``centre_sum`` registers and their fan-in cones, 1,454 cells)
made the placer diverge (``GPL-0305``, +204% routability inflation) in a trial
run, so it was not used. Instead, global placement now holds the 156
``node_sum`` and ``centre_sum`` registers in the passage, two rows for each of
the four parts with the bits spread across it, and lets them go for
legalization and repair (``FLW-0103``). Their adders then settle between
them: at global placement ``centre_sum`` spans x 163.8 to 200.6 um and the
worst chain endpoint has +65.9 ps with ideal clocks, against a spread over
x 252 to 340 um without the hold. From here on the runs used the routed
tile's views.

At global route the chain had +18.3 ps. The worst path had a BUFx2 driving
the saturation select of 19 bits (72 ps), which repair left alone since the
path met timing.

top-be-11: repair to a margin, chains along the tree
----------------------------------------------------

Global-route setup repair now works to a 25 ps margin, and the top's scan
chains are ordered along the clock tree after it is built
(``flow/scan_order.tcl``), which cut the clock-tree stage's hold buffers from
2,304 to 1,703 in a trial on top-be-10's database.

======================  ==========  ==========  ==========
global route, SS        top-be-9    top-be-10   top-be-11
======================  ==========  ==========  ==========
chain, worst slack      -1.3 ps     +18.3 ps    +25.2 ps
setup WNS               -14.6 ps    -28.8 ps    -37.2 ps
setup TNS               -119.5 ps   -203.8 ps   -75.0 ps
hold WNS, FF            +16.5 ps    +19.4 ps    +17.9 ps
cells                   27,820      27,676      26,374
cell area (um2)         3,677.5     3,666.7     3,572.4
======================  ==========  ==========  ==========

What is left
------------

The chain passes its 25 ps. The top's worst paths are now elsewhere: two
product registers of beam 0's tracking loop (-37.2 and -25.2 ps) and four
bits of the register read-back (``u_regs.rdata_held``, down to -5.9 ps). The
loop's multiplier is SLVT throughout (707 ps of logic), and its launch
register is clocked 47 ps after its capture register (534.9 against
487.7 ps, before the 5% early derate), more than the 40 ps window. The
read-back path carries three hold buffers (74 ps) ahead of a 20-level
multiplexer chain. Neither was judged after routing in these runs.

At global route the tile pins spread from 321.3 to 356.5 ps at SS. The delay
cells that the clock-tree stage gave tiles 1 and 5 to bring them level had
made them the latest by 35 ps once the wires were routed. Tile 1's pin is
over the plan's 330 ps.

top-be-12: a narrower window, no pin delay cells
------------------------------------------------

A trial of top-be-11 with the top's skew window at 25 ps in place of 40 and
without the tile pins' delay cells. At global route setup was -36.6 ps
(TNS -64.7 ps), no better on the loop's products, and the top's registers
spread from 433.0 to 534.2 ps at SS, against 501.8 to 557.5 ps in top-be-11.
The narrower window at the tree stage does not hold through repair and
global route, so the flow keeps 40 ps.
