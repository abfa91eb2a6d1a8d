Runs
====

Every run that decided something, in order. Figures are the flow's own
reports at SS (setup) and FF (hold), with placement parasitics and ideal
clocks unless the stage says otherwise. Hold before the clock tree is only
indicative. Before global routing, overflow is the placer's routability
estimate. The signed-off row of the tile gives signoff's own figures
(setup_slack_ns and hold_slack_ns over every mode and corner). top-be-3 used
the placed tile's abstract, whose clock has no insertion delay, and top-be-4
the tile's clock-tree views. top-be-5 to top-be-8 used the routed tile's
views (route-3), which top-be-8 first used as written with the tile's wires.
top-be-9 used those of the tile's global route, and top-be-10 on those of the
routed tile again. The ECO trials were timed on the flow's extraction of their
routed databases.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - trial
     - dbf_tile
     - synthesis
     -
     -
     -
     -
     -
     - 2,569
     - trial-synthesis.rst
   * - tile-1
     - dbf_tile
     - placed
     - +2.4
     - 0
     - +15.5
     - none
     - not run
     - 2,540.4
     - tile-1.rst
   * - tile-2
     - dbf_tile
     - placed
     - +153.8
     - 0
     - +15.3
     - none
     - not run
     - 2,418.5
     - tile-1.rst
   * - tile-3
     - dbf_tile
     - repair
     - +150.8
     - 0
     -
     -
     - not run
     -
     - grid-top.rst
   * - tile-5
     - dbf_tile
     - placed
     - +146.8
     - 0
     - +15.1
     - none
     - not run
     - 2,803.8
     - trial-synthesis.rst, rtl-freeze.rst
   * - top-1
     - dbf_top
     - placed
     - -67.3
     - -275.1
     - -14.3
     - none
     - not run
     - 2,963.7
     - top-3.rst, grid-top.rst
   * - top-2
     - dbf_top
     - placed
     - -13.6
     - -40.5
     - -14.0
     - none
     - not run
     - 3,000.0
     - top-3.rst, rtl-freeze.rst
   * - top-3
     - dbf_top
     - placed
     - -2.2
     - -2.2
     - -13.9
     - none
     - not run
     - 2,987.9
     - top-3.rst
   * - tile cts-2
     - dbf_tile
     - clock tree
     - +123.5
     - 0
     - +7.5
     -
     - not run
     - 2,933.6
     - tile-backend.rst
   * - tile cts-2
     - dbf_tile
     - global route
     - +98.2
     - 0
     - +10.2
     - 0
     - not run
     - 2,936.1
     - tile-backend.rst
   * - tile route-1
     - dbf_tile
     - detailed route, unfinished
     -
     -
     -
     - 0
     - 13 router markers in the fifth pass
     -
     - tile-backend.rst
   * - top-be-3
     - dbf_top
     - clock tree
     - -52.6
     -
     - -34.2
     -
     - not run
     - 3,591.9
     - top-backend.rst
   * - top-be-3
     - dbf_top
     - global route
     - -81.9
     -
     - -38.9
     - 0
     - not run
     -
     - top-backend.rst
   * - tile route-2
     - dbf_tile
     - global route
     - +99.3
     - 0
     - +9.6
     - 0
     - not run
     - 2,935.9
     - tile-backend.rst
   * - tile route-2
     - dbf_tile
     - GDS, signed off (extracted, signoff)
     - +114.0
     - 0
     - +4.1
     - 0
     - 0 router markers, drc passes
     - 2,935.9
     - tile-backend.rst, signoff-tile-1.rst
   * - top-be-4
     - dbf_top
     - clock tree
     - -1.6
     - -1.6
     - -36.9
     -
     - not run
     -
     - top-backend.rst
   * - top-be-4
     - dbf_top
     - global route
     - -1.1
     - -1.1
     - -51.2
     - 0
     - not run
     -
     - top-backend.rst
   * - top-be-4
     - dbf_top
     - detailed route, stopped in its 60th pass
     -
     -
     -
     - 0
     - 7 router markers (SRAM pin to the SRAM below)
     -
     - top-backend.rst
   * - tile route-3
     - dbf_tile
     - GDS, SIGNOFF PASS
     - +111.8
     - 0
     - +3.8
     - 0
     - 0 router markers, drc passes
     - 2,936.0
     - tile-backend.rst, signoff-tile-2.rst
   * - top-be-5
     - dbf_top
     - global route (not routed: top registers 108.6 ps apart)
     - -7.4
     -
     - -25.3
     - 0
     - not run
     -
     - top-backend.rst
   * - top-be-6
     - dbf_top
     - global route (not routed: tile pins 338 to 354 ps)
     - -7.9
     - -7.9
     - +4.2
     - 0
     - not run
     - 3,412.8
     - top-backend.rst
   * - top-be-7
     - dbf_top
     - global route
     - -7.0
     - -7.4
     - +3.2
     - 0
     - not run
     - 3,439.2
     - top-backend.rst
   * - top-be-7
     - dbf_top
     - GDS, SIGNOFF OPEN: slack, electrical, ir (extracted, signoff)
     - -18.7
     - -50.5
     - -4.6
     - 0
     - 0 router markers, drc passes
     - 3,440.8
     - top-backend.rst, signoff-top-1.rst
   * - top-be-8
     - dbf_top
     - global route
     - -49.0
     - -880.5
     - +2.0
     - 0
     - not run
     - 3,420.9
     - top-backend.rst
   * - top-be-8
     - dbf_top
     - GDS, signoff: slack and electrical open (extracted, signoff)
     - -47.4
     - -865.4
     - -14.1
     - 0
     - 0 router markers, drc passes
     - 3,451.6
     - top-backend.rst, signoff-top-2.rst, make-signoff-1.rst
   * - top-be-9
     - dbf_top
     - global route (tile views of its global route)
     - -14.6
     - -119.5
     - +16.5
     - 0
     - not run
     - 3,677.5
     - top-centre-stage.rst
   * - top-be-10
     - dbf_top
     - global route
     - -28.8
     - -203.8
     - +19.4
     - 0
     - not run
     - 3,666.7
     - top-centre-stage.rst
   * - top-be-11
     - dbf_top
     - global route
     - -37.2
     - -75.0
     - +17.9
     - 0
     - not run
     - 3,572.4
     - top-centre-stage.rst
   * - top-be-12
     - dbf_top
     - global route (trial, not kept)
     - -36.6
     - -64.7
     - +19.5
     - 0
     - not run
     - 3,625.0
     - top-centre-stage.rst
   * - tile ECO trial 1
     - dbf_tile
     - ECO on a copy of the routed tile, hold 10 ps, spacing rules kept
     - +112.1
     - 0
     - +7.3
     -
     - 0 router markers after 6 passes
     -
     - eco-stage.rst
   * - tile ECO trial 2
     - dbf_tile
     - ECO as committed (hold 10 ps, setup 120 ps, spacing rules lifted)
     - +124.2
     - 0
     - +7.3
     -
     - 0 router markers after 4 passes
     -
     - eco-stage.rst
   * - tile ECO trial 3
     - dbf_tile
     - ECO with hold 30 ps, spacing rules kept, stopped after 10 route passes
     -
     -
     -
     -
     - 905 router markers
     -
     - eco-stage.rst
   * - top ECO trial
     - dbf_top
     - ECO on a scratch copy routed from a global route that the record does
       not name
     - -3.5
     - -3.9
     - +10.2
     -
     - 0 router markers
     -
     - eco-stage.rst
   * - top-be-13
     - dbf_top
     - ECO on the routed top (flow's extraction)
     - -6.0
     - -12.4
     - +6.4
     - 0
     - 0 router markers
     - 3,574.1
     - top-be-13.rst
   * - top-be-13
     - dbf_top
     - GDS, signoff: slack open (extracted, signoff)
     - -6.0
     - -12.4
     - +6.4
     - 0
     - 0 router markers, drc passes
     - 3,575.7
     - top-be-13.rst, signoff-top-3.rst
   * - top-be-14
     - dbf_top
     - ECO with useful skew on the routed top (flow's extraction)
     - +1.9
     - 0.0
     - +6.4
     - 0
     - 0 router markers
     - 3,574.3
     - top-be-14.rst
   * - top-be-14
     - dbf_top
     - GDS, signoff in the development build: slack passes
     - +1.9
     - 0.0
     - +6.4
     - 0
     - 0 router markers, drc passes
     - 3,576.0
     - top-be-14.rst
   * - release-1.0
     - both
     - make signoff from a clean checkout of be850bb: SIGNOFF PASS at both levels
     - +1.9
     - 0.0
     - +6.4
     - 0
     - 0 router markers, drc passes
     - 3,576.0
     - release-1.0.rst
   * - eco-tile-1
     - dbf_tile
     - clock-gate test enables on scan_en, metal-only ECO in the development build: SIGNOFF PASS
     - +111.8
     - 0.0
     - +3.9
     - 0
     - 0 router markers, drc passes
     - 2,936.0
     - eco-tile-1.rst
   * - eco-top-1
     - dbf_top
     - clock-gate test enables on scan_en, metal-only ECO in the development build: SIGNOFF PASS
     - +1.9
     - 0.0
     - +6.5
     - 0
     - 0 router markers, drc passes
     - 3,576.0
     - eco-top-1.rst
   * - release-1.1
     - all four
     - make signoff from a clean checkout of 004293f: SIGNOFF PASS at dbf_tile, dbf_top, dbf_tile_eco and dbf_top_eco
     - +1.9
     - 0.0
     - +6.5
     - 0
     - 0 router markers, drc passes
     - 3,576.0
     - release-1.1.rst
   * - eco-top-launch-1
     - dbf_top
     - launch gate for test_mode resets, one-gate placement ECO in the development build: SIGNOFF PASS
     - +2.0
     - 0.0
     - +6.6
     - 0
     - 0 router markers, drc passes
     - 3,576.1
     - eco-top-launch-1.rst
   * - release-1.2
     - both current
     - make signoff from a clean checkout of ac24d99: SIGNOFF PASS at dbf_tile_eco and dbf_top_launch
     - +2.0
     - 0.0
     - +6.6
     - 0
     - 0 router markers, drc passes
     - 3,576.1
     - release-1.2.rst
