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

Figures come from the runs named, on commit `aba1404` unless noted. Nothing is
signed off yet: neither level has been routed, so every timing figure is from
placement with ideal clocks.

| target | required | measured | run |
|---|---|---|---|
| sample clock at SS 0.63 V 100 C | 833.3 ps | tile WNS +146.8 ps, top WNS -2.2 ps after placement | tile-5, top-3 |
| throughput | 1 sum per cycle | 1.000 | bench `test=workload` |
| partial sums in to out | at most 4 cycles | 3 | bench `test=limits` |
| delay-word update to correlator input | at most 20 cycles | 19 | bench `test=refresh` |
| register-file read | 1 cycle | 1 (exact tile latency checked) | bench, all runs |
| tile size | about 27,000 cells | 19,072 | tile-5 |
| top size | about 16,000 cells | 20,741 | top-3 |
| SLVT share | at most 35% | tile 19.5%, top 7.5% | tile-5, top-3 |
| tile outline | square, 58% starting utilization | 72.90 um, 57.7% | tile-5 |
| top outline | 2:1 | 374.11 x 187.06 um | top-2 |
| insertion delay, skew | 595 ps, 100 ps | not measured (no clock tree yet) | |
| hold buffers | under 8% of tile area | not measured | |
| static IR drop | 3% per rail | not measured | |
| RTL coverage | 90% lines and branches | 100%, 100% | `signoff --only coverage` |
| mutants caught | 26 of 30, 14 of 20 in control | top 30 and 17, tile 30 and 16 | `signoff --only mutants` |

## What is closed and what is open

Closed: the specification and review table (`doc/`), the bit-exact model
(`model/`), the full-size RTL, the self-checking testbench (twelve runs, plus a
tile bench), and both levels placed on designed floorplans with scan chains and
clock gates in.

Open: clock trees, routing, GDS and the full `signoff` run at both levels, the
project's own checks that need a routed design (flat timing, scan shift, IR
sum), and the remaining mutant survivors, whose reasons are in `tb/pending`
notes and `doc/design_review.rst`. See `signoff/pending` for the items that
`signoff` reports open.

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
