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

![dbf_top after placement](doc/images/dbf_top_placed.png)

## Targets and results

Figures come from the runs named in `runs/README.rst`, made on the RTL and flow
of commit `aba1404` (placement) and `e0545be` (clock tree and global route).
Nothing is signed off yet: neither level has finished detailed routing, so the
timing figures come from the flow's own reports, not from `signoff`.

| target | required | measured | run |
|---|---|---|---|
| sample clock at SS 0.63 V 100 C | 833.3 ps | tile WNS +146.8 ps, top -2.2 ps after placement; tile +98.2 ps after global route | tile-5, top-3, tile cts-2 |
| throughput | 1 sum per cycle | 1.000 | bench `test=workload` |
| partial sums in to out | at most 4 cycles | 3 | bench `test=limits` |
| delay-word update to correlator input | at most 20 cycles | 19 | bench `test=refresh` |
| register-file read | 1 cycle | 1 (exact tile latency checked) | bench, all runs |
| tile size | about 27,000 cells | 19,072 | tile-5 |
| top size | about 16,000 cells | 20,741 | top-3 |
| SLVT share | at most 35% | tile 19.5%, top 7.5% | tile-5, top-3 |
| tile outline | square, 58% starting utilization | 72.90 um, 57.7% | tile-5 |
| top outline | 2:1 | 374.11 x 187.06 um | top-2 |
| insertion delay, skew | 595 ps, 100 ps | tile alone 208.6 to 232.0 ps, 2 ps over its 230 ps share (skew 23.5 ps); flat figure not measured | tile cts-2 |
| hold buffers | under 8% of tile area | 1.56% | tile cts-2 |
| register-file read slack | not negative | +268.7 ps (beam 0), +274.8 ps (beam 1) | `scripts/design_shares.tcl` on the tile's clock tree |
| static IR drop | 3% per rail | not measured | |
| RTL coverage | 90% lines and branches | 100%, 100% | `signoff --only coverage` |
| mutants caught | 26 of 30, 14 of 20 in control | top 30 and 17, tile 30 and 16 | `signoff --only mutants` |
| gate-level simulation | every run passes | passes on synthesized and placed netlists | `signoff --only gatesim` |

## What is closed and what is open

Closed: the specification and review table (`doc/`), the bit-exact model
(`model/`), the full-size RTL, the self-checking testbench (twelve runs, plus a
tile bench), and both levels placed on designed floorplans with scan chains and
clock gates in. In a full `signoff` run on the placed databases, lock, design,
bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings,
placement, grid and macros pass at both levels. The project's own checks pass
where their inputs exist: four-state reset simulation and scan shift on the
placed netlists, SLVT and hold-buffer shares, register-file read slack.

Open: detailed routing, GDS and everything that needs them (parasitics,
timing with a real clock, power, IR drop, DRC, LVS) at both levels. The tile's
first detailed route converged slowly (13 markers in its fifth pass, about
two hours at 8 threads) and had not finished, and
the top's clock tree misses the 330 ps budget to the tile pins on the placed
tile's abstract (505.7 to 522.8 ps). `signoff/pending` lists every open item
with its figure. Mutant survivors and what was tried against them are in
`doc/verification.rst`.

## Using it

The project needs the machine's `signoff` command (the sign-off), OpenROAD-flow-scripts
with the asap7 platform in `$FLOW_HOME`, Yosys, OpenROAD, Verilator, Icarus
Verilog, KLayout and Python 3 with pytest.

| command | what it does |
|---|---|
| `make ci` | the landing checks: model tests, function sign-off of both levels, the tile through placement, early sign-off of both levels, floorplan rules |
| `make place-tile`, `make place-top` | synthesis and the placement stages of one level |
| `make views-tile` | the tile's LEF and Liberty for the top |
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
