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

![dbf_tile after routing, cells shaded by unit (build of commit 184782a)](doc/images/dbf_tile.png)

![dbf_top after routing (top-be-8), M5 to M7, with the tiles' GDS merged; the SRAMs have no layout](doc/images/dbf_top.png)

The design is not signed off. The tile is (SIGNOFF PASS); the top is not yet.

## Targets and results

Figures come from the runs named in `runs/README.rst`. The tile was rebuilt
from the flow of commit `184782a` (its routed and final reports now read the
extracted SPEF back) and gave SIGNOFF PASS, 28 passed, with the same figures
as route-3. The top was rebuilt with a passage through the centre column and
its centre stage held in it (top-be-11, `runs/top-centre-stage.rst`), routed
with no marker and taken through the new ECO stage (top-be-13). Its sign-off
leaves only slack open (setup -6.0 ps at SS on three endpoints). Flat
timing and hand-off views have not been run on it yet
(`runs/signoff-top-3.rst`).

| target | required | measured | run |
|---|---|---|---|
| sample clock at SS 0.63 V 100 C | 833.3 ps | tile +111.8 ps setup, +3.8 ps hold (signoff). Top: -6.0 ps setup at SS on 3 endpoints, hold met (signoff; flow's extraction +6.4 ps at FF after the ECO); chain's centre stage +25.2 ps at global route | tile of 184782a, top-be-11, top-be-13 |
| throughput | 1 sum per cycle | 1.000 | bench `test=workload` |
| partial sums in to out | at most 4 cycles | 3 | bench `test=limits` |
| delay-word update to correlator input | at most 20 cycles | 19 | bench `test=refresh` |
| register-file read | 1 cycle | 1 (exact tile latency checked) | bench, all runs |
| tile size | about 27,000 cells | 20,022 placed (20,438 synthesized) | tile of 184782a |
| top size | about 16,000 cells | 26,392 after the ECO (19,432 synthesized) | top-be-11 |
| SLVT share | at most 35% | tile 18.6%, top 6.1% (after the ECO) | tile of 184782a, top-be-13 |
| tile outline | 72.900 um square (5,314.5 um2) | 72.90 um, 5,314.4 um2 | tile of 184782a |
| top outline | 374.112 x 187.056 um | 374.11 x 187.06 um | top-be-11 |
| insertion delay, skew | 595 ps, 100 ps through the hierarchy | flat timing not yet run on the current top (top-be-8: 500.8 ps and 103.2 ps at SS); top's own registers 501.8 to 557.5 ps at global route | top-be-11 |
| hold buffers | under 8% of tile area | 1.62% | tile of 184782a |
| register-file read slack | not negative | +229.3 ps (beam 0), +253.6 ps (beam 1), extracted | tile of 184782a |
| static IR drop | 3% per rail (0.5% tile, 2.5% top) | tile 0.19%, top 1.86% (VDD) and 1.90% (VSS) in its sign-off; the sum not yet run | tile of 184782a, top-be-13 |
| RTL coverage | 90% lines and branches | 100%, 100% | signoff coverage |
| mutants caught | 26 of 30, 14 of 20 in control | top 30 and 17, tile 30 and 16; five survivors proved equivalent outside the signoff check (`tests/formal/`) | signoff mutants |
| gate-level simulation | every run passes | passes in both levels' sign-off runs | signoff gatesim |

## What is closed and what is open

Closed: the specification and review table (`doc/`), the bit-exact model
(`model/`), the full-size RTL (frozen, `runs/rtl-freeze.rst`), the
self-checking testbench (twelve runs, plus a tile bench), coverage in CI,
and the tile from RTL to GDS with SIGNOFF PASS, its own checks passing on its
netlist (scan shift through four chains, shares, read slack, reset
simulation on RTL). The top's centre stage now meets its 25 ps at global
route. The ECO stage (`flow/eco.tcl`, `runs/eco-stage.rst`) is part of the
flow. Of the seven surviving mutants, five are proved equivalent and two
change an output only inside the window that the specification leaves open
(`tests/formal/`, run outside CI with `python3 tests/formal/run.py`).

Open (every sign-off and own-check miss stands in `signoff/pending` with its figure):
- the top's sign-off (top-be-13) leaves slack open: setup -6.0 ps at SS on
  three endpoints, the same figure as the flow's extraction after the ECO;
  electrical limits, hold, DRC, LVS and IR drop pass. Flat timing, scan shift, the
  netlists' reset simulation and the IR sum have not yet been run on it. The
  three endpoints are `u_regs.rdata_held[3]` and two of beam 0's
  tracking-loop products, whose launch register was clocked 47 ps after its
  capture register at global route;
- `make signoff` has not been run from a clean checkout of this commit, and
  `make handoff` (`flow/handoff.mk`) has not been run at either level;
- the top's tile clock pins spread from 252.8 to 277.6 ps at SS after the
  ECO (flow's extraction), 25 ps, where the clock-tree stage's delay cells
  were meant to bring them level;
- the layout picture of the top is still top-be-8's; the new picture script
  has drawn only the tile.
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
| `make signoff` | every level from a clean checkout to GDS, `signoff` on each, the project's own checks (`make checks`), then the hand-off views (`make handoff`) |
| `make eco-top` | the top's ECO stage on its routed database |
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
