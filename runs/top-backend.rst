Flow notes: deciding runs of the top's back end
===============================================

dbf_top from build/dbf_top/placed.odb (top-4) through the clock tree, global and
detailed routing, fill and GDS, with flow/*_top.tcl and flow/backend_top.mk at
4 threads. Figures are from the stages' own reports (build/dbf_top/reports/),
slow = SS 0.63 V 100 C, fast = FF 0.77 V 25 C.

Every run below uses the placed tile's abstract (build/dbf_tile/views/ as of
09:31), since the routed tile's views did not exist yet. That abstract was
written with an ideal clock: its clk pin shows the whole clock net (556 fF),
its max_clock_tree_path is 244 ps at slow and 129 ps at fast, and its
min_clock_tree_path is 0. The tile clock figures and the timing across the tile
boundary below are therefore not those of the real tile, and the clock tree
and everything after it must be rerun once the routed views are in place.

top-be-1  stock tree with the tiles and SRAMs on it
  decided by  a trunk of three BUFx16f from clk to the spine, then
              clock_tree_synthesis without -clk_nets:
                [WARNING CTS-0105] Net "clk_trunk_04357" already has clock buffer
                clk_trunk_24363. Skipping...
              The builder refuses a root net whose driver is one of its own buffer
              cells, so 2,000 sinks hung on one net and 702 delay buffers followed.
  fix         trunk cells of BUFx24 (in neither -buf_list nor -root_buf), roots given
              with -clk_nets (the trunk's root, cfg_clk and all 82 gated clocks).

top-be-2  tiles and clock gates on the builder's macro tree
  decided by  the macro tree clustered four tiles on one buffer (diameter 146 um),
              each tile pin carrying the abstract's 556 fF:
                slow: u_tile3/clk 3591.7 ps (limit 330)
              -macro_clustering_size 1 crashed the builder in writeClockNetsToDb
              (signal 11, "Created 4294967293 clock nets"). Size 2 ran, but the
              tile pins still read 1,340 to 3,200 ps.
  fix         tile and SRAM clock pins are disconnected before the tree and hung on
              it after, by script: a BUFx24 at each tile pin, a branch buffer between
              the two tile pairs of each half of the die, both branches on the root
              net. The top's registers are then delayed by BUFx4 stages ahead of the
              register tree until the tiles' registers (pin plus Liberty insertion)
              are within 15 ps of their mean. Each SRAM gets a BUFx4 fed from the
              register-tree net whose arrival lets it lead the registers.

top-be-3  balanced tree, two trunk stages (current cts.odb)
  clock       trunk clk -> BUFx24 at (6.0, 93.4) -> BUFx24 root at (156.9, 93.4)
              tile pins 505.7 to 522.8 ps at slow (limit 330), tiles' registers
              1.2 to 18.3 ps before the top's mean of 768.0 ps; 10 balance stages;
              SRAM clocks 5 to 23 ps ahead of the registers
  why 330 is missed here: the leaf buffer into the abstract's 556 fF takes 163 ps
              and its wire 54 ps. Without them the pins would read about 350 ps on
              the placement estimate (M5 resistance for every clock wire).
  after repair  slow setup -52.6 ps (u_tile0/scan_in[0]), slow hold -80.0 ps,
              fast hold -34.2 ps; 26,630 cells, 3,591.9 um2
  hold        every remaining hold miss starts at a tile output: the abstract's
              clk-to-output arcs hold no internal clock latency while the tile's
              Liberty insertion (244 ps) moved the top's registers later, so the
              tile appears to launch 244 ps early. Hold repair stopped with RSZ-0064.

Global route
  The non-leaf clock nets held to M6 and M7 (set_routing_layers -clock M6-M7)
  kept their double-spaced nets in overflow: 50 plus 50 congestion passes at 10
  to 25 s each before the run was stopped. Free, the same database routed in 45 s
  with no overflow. On a trial of five passes the restriction ended with no
  overflow after 4 minutes, which is the way back to an M6/M7 trunk.

top-be-3, global route (current grt.odb)
  route       no overflow on M2 to M7 (11.1% of the derated resources, 359,465 um);
              the clock took the signal layers
  timing      slow setup -98.0 ps before repair and -81.9 ps after it (TNS -179.6 ps),
              all but two misses on u_tile0/scan_in[0..3] from the scan_in ports on
              the north edge; slow hold -86.7 ps, fast hold -38.9 ps (tile outputs,
              as after the tree)
  clock       on global-route parasitics the tile pins read 598.5 to 628.4 ps and
              the top's registers 851.8 ps on average: the trunk's segment from the
              spine's west end to the root went on M2 (99 um of guides), M4 and M6
  hold repair on global-route parasitics sat in its first pass for over six minutes,
              twice (once with its buffers capped at 1%), and is left to the tree
              stage

Detailed route, fill, GDS and sign-off
  Detailed routing of grt.odb started at 11:48 with the tile's own detailed route
  (8 threads) and other sign-off runs on the machine (load average 41 on
  15 cores). Its first pass stood at 30% with 2,344 violations after 12.5 minutes
  and at 70% with 4,392 after 37.7 minutes.
  Fill, final.odb, the GDS, the picture and the full sign-off run on the scratch
  configuration (build/top_be/dbf_top.toml, --out build/top_be/signoff) are queued
  behind it, one at a time. None of them had run when these notes were written.

Power feed points
  flow/power_sources_top.py reads the M9 straps of VDD and VSS from the database and
  puts a point every 40 um or less along each (five on each strap, 36.9 um apart,
  the end ones 18.5 um in), plus one at the middle of every SRAM stack that a
  strap crosses unless a point already lies within 1 um of it. On placed.odb that
  gave 95 points a net. The straps at x = 166.08 and 168.08 um run over the west
  delay-line stack and those at 186.08 and 188.08 um over the tap tables. No M9
  strap crosses the east delay-line stack (171.5 to 179.9 um), whose nearest
  points are 3.6 um (VSS) and 6.2 um (VDD) from its edges.

top-be-4  the same scripts on the tile's clock-tree views, clock nets on M4 to M7
  views       make views-tile TILE_VIEW_SOURCE=cts: the tile's clk pin is 8.8 fF and its
              insertion 204.1 ps at slow (max_clock_tree_path), 139.3 ps at fast. The
              top was placed again on these views (slow setup -0.5 ps, fast hold
              -13.4 ps before the tree, 20,633 cells).
  cts         two balance stages in place of ten, and the SRAM feed skipped the tree
              builder's dummy loads (the first run stopped with ODB-0440 on a buffer
              that drives nothing). Slow, placement parasitics:
                tile pins        311.1 to 314.8 ps (limit 330)
                top registers    466.6 to 565.9 ps, mean 522.0 ps
                tiles' registers 515.2 to 518.9 ps (pin plus the view's 204.1 ps)
                SRAM clocks      42.9 ps ahead of the mean to 1.0 ps ahead
              after repair: slow setup -1.6 ps (u_regs.rdata_held[5]), slow hold
              -28.6 ps, fast hold -36.9 ps, 24,409 cells. Hold repair stopped early:
                final |  0 |  45 |  0 | +0.4% | -37.304 | -141.619 | g_channel[0].u_delay.delay[0]$_DFF_P_/SI
                [WARNING RSZ-0064] Unable to repair all hold checks within margin.
              The same repair_timing -hold run alone on cts.odb in a new session met
              its 5 ps margin with 68 buffers, so a second hold pass belongs in the
              stage. The misses are scan paths (QN to SI) between top registers whose
              clocks lie 73 ps apart at fast.
  grt         no overflow with 0.65 on M2, 0.5 on M3 and 0.15 above:
                M2  24.4%  M3  17.7%  M4  23.7%  M5  16.4%  M6  14.4%  M7  1.6%
              the clock nets took M4 to M6 (clk_trunk_0: 162 um on M4, 62 um on M6,
              14 um on M5). On global-route parasitics:
                tile pins        333.8 to 337.4 ps at slow, 4 to 7 ps over 330
                top registers    494.8 to 586.7 ps, mean 548.7 ps
              slow setup -1.1 ps, slow hold -45.0 ps, fast hold -51.2 ps (hold is not
              repaired at this stage, see top-be-3)
  route       started on 4 threads next to the tile's route, stopped after 23 minutes
              at 40% of the first pass and started again on 8 threads at 14:26.
              Markers by pass: 7,847, 924, 702, 24, 10, 9, 9, then 7 from the eighth
              pass on, each of them an M4 spacing marker between an SRAM's lowest
              read-data pin and the obstruction of the SRAM abutted below it:
                violation type: Metal Spacing
                  srcs: inst:g_channel\[0\].u_delay.u_ram.u_macro net:g_channel\[4\].u_delay.ram_rdata\[0\]
                  bbox = (162.8640, 92.6400) - (162.8880, 92.6880) on Layer M4
              Six are in the delay-line stacks and one between the tap tables. The
              router cannot clear them, and its later passes (1.7 minutes each,
              13 minutes for the sixtieth) only repeated them. The run was stopped
              at 18:00 in its sixtieth pass, so no routed database was saved. The
              floorplan script now stacks the SRAMs 1.2 um apart (commit 17c99e2),
              not yet run through the top.

top-be-5  commit 17c99e2 on the routed tile's views (route-3, make views-tile, 19:08)
  views       final.odb of route-3: the tile's max_clock_tree_path is 157.1 ps at slow
              and 92.5 ps at fast, against 204.1 and 139.3 ps on the clock-tree views.
  floorplan   SRAMs stacked 1.2 um apart; 97 power feed points a net (95 before), which
              signoff/dbf_top.toml now lists.
  cts         one BUFx4 balance stage moved the top's registers 76 ps, from 30.8 ps
              before the tiles' registers to 45.8 ps after them. Slow, placement
              parasitics: top registers 464.6 to 568.0 ps (103.4 ps apart on their
              own), tile pins 311.2 to 326.6 ps. The spread is the tree builder's:
              the 2,000 registers off the root net (no clock gate) arrived 511.5 to
              568.0 ps, four gated groups as early as 464.6 ps.
  grt         top registers 475.9 to 584.5 ps, tile pins 322.1 to 330.7 ps; slow
              setup -7.4 ps, fast hold -25.3 ps (no hold repair at this stage).
  decision    the top's registers alone would break the 100 ps skew of the whole
              hierarchy, so not routed.

top-be-6  balance by delay-cell choice, skew step, hold repair at global route
  cts         the balance stage now tries each of TOP_DELAY_CELLS and keeps the one
              that puts the tiles' registers nearest the middle of a 50 ps window
              below the latest top register, or none (none here: +12.1 ps). The
              skew step then gives every leaf net that drives only top registers
              and starts more than 55 ps before the latest one a BUFx4 at its
              driver, in rounds: 113 then 8 buffers (the first try skipped leaves
              that also carry the tree builder's dummy loads, and left 331
              registers early). Slow: top registers 431.3 to 489.2 ps, tile pins
              313.7 to 329.4 ps.
  grt         top registers 455.8 to 512.0 ps, tile pins 338.2 to 353.9 ps (over the
              330 ps split). Each tile pin had a BUFx24 leaf of 38 ps behind a
              BUFx24 branch, a leftover from the placed tile's 556 fF pin.

top-be-7  tile pins on the branch buffers directly (current grt.odb)
  cts         slow: top registers 431.3 to 489.2 ps, tile pins 287.7 to 304.3 ps;
              slow setup +0.8 ps, fast hold +4.1 ps, 23,782 cells.
  grt         no overflow (M2 24.0%, M3 18.0%, M4 23.0%, M5 15.5%, M6 15.0%, M7
              1.3%). Before repair slow setup -31.3 ps and fast hold -17.4 ps;
              after setup and hold repair slow setup -7.0 ps, fast hold +3.2 ps,
              24,522 cells, 3,439.2 um2.
                top registers  452.3 to 529.1 ps at slow (76.8 ps apart)
                tile pins      301.0 to 350.2 ps at slow: u_tile0, 1, 4 and 5
                               (the west branch) 349.5 to 350.2 ps, over 330
              The west branch's input comes 55 ps after the root's output
              (33 ps in top-be-6): the root net took 51 um of M2 and 16 um of M3
              after repair. On a fresh global route of cts.odb the east branch net
              took 43 um of M2 too: the router does not count the tile branch
              nets as clock nets, so TOP_CLOCK_LAYERS does not hold them. The
              root buffer stands at x 202.3 um, not at the 156.9 um asked for.
              Not yet fixed; routed as it is.
  route       8 threads, 20:40 to 22:04. Markers by pass: 7,332 (22 minutes),
              798, 525, 12, 0. No SRAM spacing marker: the 1.2 um gaps cleared
              the seven of top-be-4.
  final       fill, then extraction by the flow (one SPEF, read for each
              corner). The first try stopped on over 1,000 STA-1652 warnings:
              insert_buffer numbers buffers and nets from one counter, and 123
              nets of the skew step were named like other skew buffers, so a
              SPEF reader took NET:N for a pin of the instance NET. The final
              stage now gives such nets a suffix before writing the database.
              On the flow's extraction:
                top registers  404.9 to 469.5 ps at slow (64.6 ps apart)
                tile pins      247.8 to 285.2 ps at slow (within 330)
                slow setup     -18.7 ps (u_adder_tree.node_sum[20] to
                               u_chain.centre_sum[37]), 6 endpoints
                fast hold      -8.3 ps (up_sum[32] to u_chain.upstream[32])
              24,522 cells, 3,439.2 um2. GDS with the tile's GDS merged and
              the SRAMs empty; doc/images/dbf_top.png. Sign-off:
              runs/signoff-top-1.rst.

top-be-8  views with the tile's wires, M8/M9 pairs at 10 um, balance to the tiles' middle
  decided by  flat timing of top-be-7 read -29.1 ps of hold at FF into
              u_tile4/sample_reg[6], where the top's sign-off on the views passed
              the same pin by +15.1 ps. The tile's views had been written with no
              wire at all: extract_parasitics does not annotate the timer until
              its SPEF is read back, and write_timing_model then saw bare pins.
              Writing the fast view again in OpenSTA from the same netlist:
                no parasitics          hold at sample_q[6] 57.3 / 66.1 ps (the view)
                extracted SPEF         81.8 / 91.3 ps
                SPEF, 70 ps at clk     89.3 / 98.9 ps
              The slow view's clock tree paths went from 123.7 to 157.1 ps to
              169.6 to 207.1 ps. The views are now written from the read-back
              SPEF with set_input_transition 70 on clk (TILE_VIEW_CLOCK_SLEW),
              about the 48 to 71 ps that top-be-7 gave at the tile pins.
  first cts   (stopped in detailed routing) balanced the top's registers to the
              tiles' latest register, 207.1 ps inside: top registers 538.3 to
              598.4 ps at slow on global-route parasitics, past the 595 ps limit,
              with tile registers from about 482 ps. The balance now aims at the
              middle of the tile's registers (188.3 ps at slow).
  cts         no balance buffer needed (tiles 9.2 ps after the middle of the
              top's window); the skew step added 297 delay buffers. Slow: top
              registers 435.4 to 508.3 ps.
  grt         no overflow. After repair slow setup -49.0 ps (TNS -880.5 ps),
              fast hold +2.0 ps, 24,280 cells.
                top registers  452.1 to 522.0 ps at slow
                tile pins      304.0 to 346.9 ps at slow (fast 214.9 to 256.2)
              The worst paths are u_adder_tree.node_sum to u_chain.centre_sum
              again: 823 ps of data, of which 160 ps is one buffered wire
              (place2183 BUFx10 into 46 fF) to the saturation select.

  route       8 threads on a shared machine (load 14 to 20), 107.6 minutes, 01:33
              to 03:20. Markers by pass: 7,647, 921, 642, 55, 0.
  final       flow's extraction, one SPEF read for each corner:
                top registers  417.5 to 490.0 ps at slow
                tile pins      268.0 to 304.8 ps at slow (within 330)
                slow setup     -47.4 ps, TNS -865.4 ps (u_chain.centre_sum)
                fast hold      -14.1 ps, TNS -695.1 ps
              24,582 cells, 3,449.9 um2, SLVT 6.4%. GDS with the tile's GDS
              merged. The same commit rebuilt from a clean checkout gave the
              same tile, bit for bit, and the same top (runs/make-signoff-1.rst).
  ECO trial   a scripted ECO on the routed database (extraction, repair_design,
              setup and hold repair with 10 ps margins, legalization of the new
              cells only, incremental global and detailed routing) repaired
              top-be-7's copy on estimates to setup +10.3 ps, fast hold +8.0 ps
              and 300.9 ps of worst slew, with 468 cells added. Its detailed
              route was stopped after 109 minutes at 4 threads: every pass
              covered the whole die, as a full route does. On top-be-8 it
              stopped at its first setup move with
                [ERROR GRT-0703] No segment was found in the routing that
                connects to the pin position.
              from the incremental global router. The stage is not in the flow.

Not run or not checked (top-be-3 and top-be-4; top-be-7 has since been routed and signed off)
  detailed routing to the end, fill, extraction, GDS, DRC, LVS, IR drop, the
  routed picture and every sign-off check of the routed top; the top built on the
  final tile's views (top-be-4 used the tile's clock-tree views, whose insertion
  is 204.1 ps against 179.4 ps extracted); hold repair on global-route parasitics.

Before and after, from the stages' own reports:

  stage        tile pins (ps)   top regs mean (ps)   slow setup WNS   slow hold   fast hold   cells
  cts, be-2    1,339 to 3,209          444                  -                -           -         -
  cts, be-3      505.7 to 522.8        768.0            -52.6 ps       -80.0 ps    -34.2 ps   26,630
  grt, be-3      598.5 to 628.4        851.8            -81.9 ps       -86.7 ps    -38.9 ps   26,654
