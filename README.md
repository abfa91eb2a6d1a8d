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

![dbf_tile after routing (route-2), M4 and M5](doc/images/dbf_tile.png)

## Targets and results

Figures come from the runs named in `runs/README.rst`. The tile is signed off
(SIGNOFF PASS on route-3, flow of commit `17c99e2`, `runs/signoff-tile-2.rst`).
Its figures below are from sign-off of route-2 (flow of commit `5817af9`,
`runs/signoff-tile-1.rst`), which route-3 repeats within 3 ps. The top's
come from the flow's own reports on the tile's clock-tree views (top-be-4),
since the top has not finished detailed routing, and the top is not signed
off. Commits after `17c99e2` change only the top's sign-off configuration,
`signoff/pending`, `runs/` and the documents.

| target | required | measured | run |
|---|---|---|---|
| sample clock at SS 0.63 V 100 C | 833.3 ps | tile +114.0 ps setup, +4.1 ps hold at FF (signoff, extracted); top -1.1 ps setup, -51.2 ps hold at global route | tile route-2, top-be-4 |
| throughput | 1 sum per cycle | 1.000 | bench `test=workload` |
| partial sums in to out | at most 4 cycles | 3 | bench `test=limits` |
| delay-word update to correlator input | at most 20 cycles | 19 | bench `test=refresh` |
| register-file read | 1 cycle | 1 (exact tile latency checked) | bench, all runs |
| tile size | about 27,000 cells | 20,025 placed (20,438 synthesized) | route-2 |
| top size | about 16,000 cells | 24,426 placed with its clock tree | top-be-4 |
| SLVT share | at most 35% | tile 18.6%, top 6.2% | route-2, top-be-4 |
| tile outline | square, 58% starting utilization | 72.90 um, 57.7% (59.1% routed) | tile-5, route-2 |
| top outline | 2:1 | 374.11 x 187.06 um | top-2 |
| insertion delay, skew | 595 ps, 100 ps through the hierarchy | tile alone 156.1 to 179.4 ps, skew 23.3 ps (extracted); top registers 494.8 to 586.7 ps and tile pins 333.8 to 337.4 ps at global route; flat figure not measured | route-2, top-be-4 |
| hold buffers | under 8% of tile area | 1.64% | route-2 |
| register-file read slack | not negative | +237.1 ps (beam 0), +259.7 ps (beam 1), extracted | route-2 |
| static IR drop | 3% per rail (0.5% tile, 2.5% top) | tile 0.19%; top not measured | route-2 |
| RTL coverage | 90% lines and branches | 100%, 100% | signoff coverage |
| mutants caught | 26 of 30, 14 of 20 in control | top 30 and 17, tile 30 and 16 | signoff mutants |
| gate-level simulation | every run passes | passes on the tile's final netlist; top on its placed netlist | signoff gatesim |

## What is closed and what is open

Closed: the specification and review table (`doc/`), the bit-exact model
(`model/`), the full-size RTL (frozen, `runs/rtl-freeze.rst`), the
self-checking testbench (twelve runs, plus a tile bench), coverage in CI,
and the tile from RTL to GDS with SIGNOFF PASS (route-3). Its first routed
build missed only the slew limit on the `test_mode` net, which reached the 44
clock gates' test-enable pins at up to 411 ps against 320 ps, since a net
held constant in both modes was never repaired. The clock-tree stage now
repairs it. The project's own checks pass on the routed tile's netlist of
route-2 (scan shift through its four chains, SLVT and hold-buffer shares,
register-file read slack).

Open: the top. Its detailed route came down to seven M4 spacing markers,
each between an SRAM's lowest read-data pin and the SRAM abutted below it,
which the router could not clear, and it was stopped. The floorplan script now
stacks the SRAMs 1.2 um apart, and the clock-tree stage gets a second hold pass
and the test-mode net repair, but the top has not been rebuilt with them, so it
has no GDS and its sign-off configuration still reads the placed database.
Also open: the project's flat timing and IR sum across both levels, the
four-state reset simulation and scan shift on the top's final netlist, a hold
ECO that reroutes only what it changes, and `make signoff` from a clean
checkout, which has not been run. `signoff/pending` lists every open item with
its figure. Mutant survivors and what was tried against them are in
`doc/verification.rst`.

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
| `make -k signoff` | every level to GDS, `signoff` on each, then the project's own checks (`make checks`) |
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
