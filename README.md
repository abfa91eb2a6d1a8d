# Sivakasi-DBF

Sivakasi-DBF is the two-beam true-time-delay digital beamformer of an array
node chip. In every cycle of a 1.2 GHz sample clock it takes one complex sample
from each of eight channels, delays each channel twice over (a whole-sample
delay line in SRAM, then a five-tap interpolating filter), weights it, sums the
eight channels of each beam and adds the result to the 20-bit partial sums
arriving from the upstream chip of a daisy chain. A delay-locked loop per beam
steers the beam's base delay to the upstream sum. It is hardened on ASAP7 in
two levels: eight copies of the channel tile `dbf_tile` and the top `dbf_top`
with ten SRAMs.

![dbf_tile after routing (route-3), M4 and M5](doc/images/dbf_tile.png)

![dbf_top after routing (top-be-8), M5 to M7, with the tiles' GDS merged; the SRAMs have no layout](doc/images/dbf_top.png)

## Targets and results

Figures come from the runs named in `runs/README.rst`. The tile is signed off
(SIGNOFF PASS on route-3, flow of commit `17c99e2`, `runs/signoff-tile-2.rst`;
the clean rebuild of `make signoff` gave the same tile bit for bit and PASS
again). The top is routed to GDS (top-be-8, flow of commit `0001138`, with
the tile's views as now written) and is not signed off: slack and slew are
open (`runs/signoff-top-2.rst`, `runs/make-signoff-1.rst`). The flat timing,
IR sum, scan shift, reset simulation and shares figures are the project's
own checks on the two levels' sign-off outputs.

| target | required | measured | run |
|---|---|---|---|
| sample clock at SS 0.63 V 100 C | 833.3 ps | tile +111.8 ps setup, +3.8 ps hold (signoff); top -47.4 ps setup at SS, -14.1 ps hold at FF (signoff and flat alike) | route-3, top-be-8 |
| throughput | 1 sum per cycle | 1.000 | bench `test=workload` |
| partial sums in to out | at most 4 cycles | 3 | bench `test=limits` |
| delay-word update to correlator input | at most 20 cycles | 19 | bench `test=refresh` |
| register-file read | 1 cycle | 1 (exact tile latency checked) | bench, all runs |
| tile size | about 27,000 cells | 20,022 placed (20,438 synthesized) | route-3 |
| top size | about 16,000 cells | 24,582 routed (19,432 synthesized) | top-be-8 |
| SLVT share | at most 35% | tile 18.6%, top 6.4% | route-3, top-be-8 |
| tile outline | square, 58% starting utilization | 72.90 um, 57.7% (59.1% routed) | tile-5, route-3 |
| top outline | 2:1 | 374.11 x 187.06 um | top-2 |
| insertion delay, skew | 595 ps, 100 ps through the hierarchy | flat: 500.8 ps and 103.2 ps at SS (skew missed), 351.4 ps and 85.2 ps at FF; tile pins 268.0 to 304.8 ps (flow's extraction) against the plan's 330 ps | route-3, top-be-8 |
| hold buffers | under 8% of tile area | 1.62% | route-3 |
| register-file read slack | not negative | +229.3 ps (beam 0), +253.6 ps (beam 1), extracted | route-3 |
| static IR drop | 3% per rail (0.5% tile, 2.5% top) | tile 0.19%, top 1.82%: 2.01% in all | route-3, top-be-8 |
| RTL coverage | 90% lines and branches | 100%, 100% | signoff coverage |
| mutants caught | 26 of 30, 14 of 20 in control | top 30 and 17, tile 30 and 16 | signoff mutants |
| gate-level simulation | every run passes | passes in both levels' sign-off runs | signoff gatesim |

## What is closed and what is open

Closed: the specification and review table (`doc/`), the bit-exact model
(`model/`), the full-size RTL (frozen, `runs/rtl-freeze.rst`), the
self-checking testbench (twelve runs, plus a tile bench), coverage in CI,
and the tile from RTL to GDS with SIGNOFF PASS (route-3), its own checks
passing on route-3's netlist (scan shift through four chains, shares, read
slack). The top is routed with no router marker, filled and streamed with the
tiles' GDS; in its sign-off, routing, DRC, LVS, IR drop, power, clocks, SDC,
crossings, gate-level simulation and the rest pass. Scan shift through all
seven chains of the top's final netlist passes, and so do the four-state
reset simulation, the SLVT share, the IR sum (2.01%) and flat insertion
delay. `make signoff` has been run once from a clean checkout
(`runs/make-signoff-1.rst`): the tile passed again, the top gave SIGNOFF OPEN.

Open (every sign-off and own-check miss stands in `signoff/pending` with its figure):
- the top's timing: setup -47.4 ps at SS on 26 endpoints into
  `u_chain.centre_sum`, whose adder was placed 114 um from its registers, and
  hold -14.1 ps at FF on 148 scan paths. A scripted ECO on the routed top
  repaired an earlier copy on estimates but did not finish routing, and stops
  on the current top with GRT-0703 (`runs/top-backend.rst`); it is not in the
  flow;
- four pins over the slew limit at the top (334.8 ps against 320 ps);
- flat skew 103.2 ps at SS against 100 ps: the top's earliest registers sit a
  little early against the tiles' latest;
- the tile's routed and final stages print timing without wire parasitics
  (extract_parasitics without reading the SPEF back), so their "extracted"
  lines in `runs/tile-backend.rst` are wire-free; the tile's sign-off
  extracts on its own and is not affected.
Mutant survivors and what was tried against them are in `doc/verification.rst`.

## Using it

The project needs the machine's `signoff` command (the sign-off), OpenROAD-flow-scripts
with the asap7 platform in `$FLOW_HOME`, Yosys, OpenROAD, Verilator, Icarus
Verilog, KLayout and Python 3 with pytest.

| command | what it does |
|---|---|
| `make ci` | the landing checks: model tests, function sign-off of both levels, the tile through placement, early sign-off of both levels, floorplan rules |
| `make place-tile`, `make place-top` | synthesis and the placement stages of one level |
| `make views-tile` | the tile's LEF and Liberty for the top, from its final database (`TILE_VIEW_SOURCE=placed` or `cts` for earlier stages) |
| `make gds-tile`, `make gds-top` | a level through clock tree, routing and fill to GDS |
| `make signoff` | every level from a clean checkout to GDS, `signoff` on each, then the project's own checks (`make checks`); about five and a half hours on 15 shared cores |
| `make test-model` | the model's own tests |
| `signoff run signoff/dbf_top.toml` | sign-off of one level (`dbf_tile` alike) |

`build/` holds every result; a stage reruns when the content of its inputs
changes.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | specification (`plan.rst`), ports and registers (`interface.rst`), review table |
| `rtl/`, `sim/` | RTL, one module per file; the SRAM simulation models |
| `model/` | bit-exact reference model |
| `tb/`, `tests/` | testbenches, model tests, generated vectors |
| `constraints/`, `flow/` | SDC by level and mode; synthesis settings and the flow's stages |
| `signoff/` | sign-off configurations and locked limits |
| `runs/` | table of runs and a record of each run that decided something |
| `scripts/` | the project's own checks |
