Flow notes: dbf_tile back end, from placed.odb to GDS
=====================================================

The tile enters from build/dbf_tile/placed.odb (tile-5: slow setup +146.8 ps with
ideal clocks, 19,072 cells, 2,803.8 um2 of cells). Figures below are the flow's own
reports in build/dbf_tile/reports/<stage>.txt. Parasitics are estimated from placement
up to the tree, from the global routes at grt, and extracted with the platform's
rcx_patterns.rules from routed on. Corners: slow = SS 0.63 V 100 C, fast = FF 0.77 V
25 C, both loaded in one session, with the SDC's 5% derates and 25 ps / 8 ps of
setup / hold uncertainty.

Clock insertion is the late arrival at the slow corner at every register clock pin
(get_property arrival_max_rise, derate included), and skew is the spread of those
arrivals. report_clock_latency, which is also kept in each report, sets the early
arrival against the late one, so its skew holds the 10% derate spread as well
(51 ps where the late spread was 22 ps in cts-1).

cts-1  clock tree with BUFx4/8/12 (LVT), BUFx12 root, clusters of 20 within 50 um,
       clock wire estimated on M5, hold margin 10 ps
  stage reached   cts
  tree            late insertion up to 232.1 ps at slow. The 44 ICGx1 gates make a
                  tree of their own, and the ungated registers' root got two BUFx12
                  delay buffers to meet their branches:
                    ^ delaybuf_4_clk/Y (BUFx12_ASAP7_75t_L)  30.86  43.94
                    ^ delaybuf_5_clk/Y (BUFx12_ASAP7_75t_L)  26.05  69.99
                  Spread by gate: the gated branches ran from 210.7 to 232.1 ps, the
                  ungated registers from 214.6 to 228.9 ps.
  after repair    slow setup +117.0 ps, fast hold +9.3 ps; 538 hold cells, 39.2 um2,
                  1.35% of 2,906.3 um2 of cells
  fix             trials of the tree alone on placed.odb (late insertion at slow):
                    stock clustering                         182.3 .. 241.0 (early..late)
                    -balance_levels                          the same
                    clusters of 30 within 60 um              up to 234.6
                    BUFx16f root and in the list, 30 / 60    200.6 .. 224.4, skew 23.8
                    BUFx16f, without BUFx4, 20 / 50          200.6 .. 233.2, skew 32.6
                  The flow takes BUFx16f as root and tree buffer, with clusters of 30
                  within 60 um.

cts-2  as cts-1 with BUFx16f root and tree buffer, clusters of 30 within 60 um
  stage reached   cts, then grt
  tree            late insertion 203.0 to 226.0 ps at slow straight after the tree,
                  201.2 to 223.3 ps after repair and legalization (skew 22.1 ps)
  after the tree  slow setup +119.9 ps, hold -15.8 ps at fast
  repair          func: "Found 390 endpoints with hold violations", "Inserted 628 hold
                  buffers"; the shift pass (shift SDC read over the func one) then found
                  nothing below the 10 ps margin:
                    shift mode before hold repair: ... fast setup 9411.7 ps, hold 10.1 ps
  cts             slow setup WNS +123.5 ps, TNS 0; fast setup +217.9 ps; hold +18.4 ps
                  slow, +7.5 ps fast (legalization took 2.5 ps of the margin); 19,994
                  cells, 18.7% SLVT, 2,933.6 um2 of cells; hold cells 628, 45.8 um2,
                  1.56% of the cell area (limit 8%)
  grt             no overflow at an adjustment of 0.25 on M2 to M5:
                    M2   131828   66587   50.51%   0 / 0 / 0
                    M3   171207   86445   50.49%   0 / 0 / 0
                    M4   136561   17020   12.46%   0 / 0 / 0
                    M5   127885   12796   10.01%   0 / 0 / 0
                  before repair: slow setup +102.7 ps, fast hold -0.0 ps; after
                  repair_design, repair_timing (34 more hold buffers) and legalization:
                  slow setup WNS +98.2 ps, TNS 0; fast setup +213.8 ps; hold +19.6 ps
                  slow, +10.2 ps fast; 20,028 cells, 18.6% SLVT, 2,936.1 um2 of cells.
                  check_antennas: 0 net and 0 pin violations (ASAP7 has no rules).
                  Late insertion on global-route parasitics 208.6 to 232.0 ps (skew
                  23.5 ps), 2 ps over the 230 ps budget, on a gated branch
                  (u_beam0.u_coefficients.taps_negated[10], gate of 100 registers).
  worst path      u_beam0.u_coefficients.weight_i[9] to u_beam0.u_weight.vectors_i_reg[17]
                  at slow, launched 30 ps later than it is captured:
                    223.28 clock network delay (propagated)          (launch)
                    192.84 1026.17 clock network delay (propagated)  (capture)
                    98.22 slack (MET)

route-1  detailed route of cts-2's grt.odb (8 threads, machine shared with CI runs)
  stage reached   detailed route, iteration 5 running when this was written, so there
                  is no routed.odb, final.odb, GDS, routed view or signoff run yet
  decided by      a slow router. The first three iterations took 18 to 25 minutes each
                  and converged slowly, then the fourth and fifth came down fast:
                    [INFO DRT-0199]   Number of violations = 8021.   (iteration 0)
                    [INFO DRT-0199]   Number of violations = 1598.   (iteration 1)
                    [INFO DRT-0199]   Number of violations = 1330.   (iteration 2)
                    [INFO DRT-0199]   Number of violations = 103.    (iteration 3)
                    [INFO DRT-0199]   Number of violations = 13.     (iteration 4)
                  After iteration 2 most markers were on M2 and M3 (eolKeepOut 357 on
                  M2, metal spacing 250 on M3, 155 on M1 at pin access), where global
                  route had put 75% of the wire (30,544 um on M2 and 51,655 um on M3
                  against 6,799 um on M5).
  next            global route with a higher adjustment on M2 and M3 than on M4 and M5,
                  so that more of the wiring climbs to M4 and M5, judged at global route
                  by the layer split, should shorten the first iterations. Not tried.

route-2  global route with per-layer adjustments, then detailed route, fill and GDS
  grt             the same cts.odb, with adjustments of 0.65 on M2, 0.5 on M3 and 0.15
                  on M4 and M5 in place of 0.25 everywhere. Trials of the global route
                  alone on cts.odb (usage of each layer's adjusted resource):
                    adjustment                 M2      M3      M4      M5
                    0.25 everywhere          50.5%   50.5%   12.5%   10.0%
                    0.55 0.45 0.15 0.15      62.7%   59.5%   24.7%   21.4%
                    0.65 0.5 0.15 0.15       66.7%   60.3%   29.4%   22.9%
                  The last moved 28,500 um of demand off M2 and 17,600 um off M3 at no
                  cost in slack (slow setup +101.7 ps before repair). After repair:
                  slow setup +99.3 ps, fast hold +9.6 ps, 31 more hold cells.
  route           8 threads, 91 minutes (13:24 to 14:55), seven iterations:
                    6,202   1,223   754   33   1   1   0
                  against 8,021, 1,598, 1,330, 103 and 13 for route-1 in about the
                  same time per pass early on. 108,900 um of wire, 234,853 vias.
  extracted       slow setup +180.0 ps, slow hold +5.6 ps, fast setup +229.1 ps,
                  fast hold -2.7 ps (TNS -15.4 ps, scan shift paths QN to SI timed in
                  the func mode); clock insertion 156.1 to 179.4 ps, skew 23.3 ps
                  over 2,022 register clock pins
                    u_beam0.u_coefficients.staged_taps[7] QN -> port_taps[7] SI
                      80.00 launch clock, 101.44 capture clock, -2.69 slack (VIOLATED)
  hold ECO        repair_timing -hold on the routed database inserted 32 cells
                  (64 nets), but the detailed route after global_route
                  -start_incremental / -end_incremental in a new session re-routed
                  every net (track assignment of 187,098 wires) and stood at 395,701
                  markers at 60% of its first pass. It was stopped and the stage
                  taken out of the flow. The 12 ps that hold lost from global route
                  to extraction call for a larger hold margin at grt instead.
  fill            plain fillers only; with the LVT fillers alone filler_placement
                  stopped with DPL-0050 (no fillers for SLVTN), so both flavors are
                  listed.
  GDS             118 cells, 9 via cells, no error (flow/stream_gds.py)

route-3  route-2 with the test_mode and scan_en nets repaired in the clock-tree stage
  flow            commit 17c99e2 (the tile's scripts as at HEAD), built in a second
                  checkout beside the top's route, at low priority until 18:00
  cts             repair_design with its case analysis lifted: "Found 1 slew
                  violations", "Inserted 2 buffers in 1 nets" (test_mode). The
                  clock gates' SE pins went from 336..358 ps to 29..53 ps at SS on
                  placement parasitics. Otherwise as cts-2: 630 hold cells, 1.58%.
  grt             slow setup +97.6 ps, fast hold +10.0 ps, 26 more hold cells
  route           seven passes, 6,150  983  820  55  5  5  0 markers
  extracted       (flow) slow setup +180.0 ps, fast hold -2.7 ps, clock insertion
                  156.1 to 179.4 ps, skew 23.3 ps; 20,022 cells
  GDS             120 cells, 9 via cells, no error
  signoff         SIGNOFF PASS (runs/signoff-tile-2.rst)

Not run or not checked yet: a hold ECO that routes only what it changes, and IR
drop on the tile's own supply pins outside sign-off.

The lines marked "extracted (flow)" above are not extracted. The routed and
final stages call extract_parasitics and report at once, but OpenROAD's timer
sees no wire until the SPEF is written and read back (found in top-be-8: the
same session gave a hold slack of +19.9 ps at ``sample_reg[6]`` before the
read and +6.7 ps after it). Those figures are therefore wire-free. The tile's
views are now written from the read-back SPEF; the two stage reports are not
mended yet, since that reruns the tile's route. The tile's sign-off extracts
on its own and is not affected.
