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

![dbf_top after routing in release 1.0's run (release 1.1 changes only wires), cells shaded by unit, with the eight tiles and the ten SRAMs outlined (the SRAMs have no layout)](doc/images/dbf_top_small.png)

Release 1.1 is commit `004293f`. It moves the test enable of every clock gate
from `test_mode` to `scan_en`, so that in scan capture each gate follows its
own enable, as a metal-only ECO on release 1.0's routed databases at both
levels (`flow/eco_scan_enable.tcl`, patches in `eco/`). One `make signoff`
from a clean checkout of that commit (`runs/release-1.1.rst`) rebuilt
release 1.0 unchanged, built the ECO of each level, and gave SIGNOFF PASS at
`dbf_tile`, `dbf_top`, `dbf_tile_eco` and `dbf_top_eco`, with no cell added,
removed, moved or resized. Every one of the project's own checks passed on
both releases. Release 1.1 is signed off.

Release 1.0 is commit `be850bb`, signed off by one `make signoff` from a clean
checkout of that commit (`runs/release-1.0.rst`).

## Targets and results

The release 1.0 column is as that release's run recorded it, and the release
1.1 column comes from the run of `004293f`. A row that names a bench run or
check took it from the same run.

| target | required | release 1.0 (`be850bb`) | release 1.1 (`004293f`) |
|---|---|---|---|
| sample clock at SS 0.63 V 100 C | 833.3 ps | tile setup +111.8 ps at SS, hold +3.8 ps at FF; top setup +1.9 ps at SS, hold +6.4 ps at FF; flat (both levels' netlists) setup +1.9 ps at SS, hold +0.8 ps at FF | tile setup +111.8 ps, hold +3.9 ps; top setup +1.9 ps, hold +6.5 ps; flat setup +1.9 ps, hold +0.9 ps |
| throughput | 1 sum per cycle | 1.000 (bench `test=workload`) | 1.000 |
| partial sums in to out | at most 4 cycles | 3 (bench `test=limits`) | 3 |
| delay-word update to correlator input | at most 20 cycles | 19 (`bench_loop_latency_max`, bench `test=refresh`) | 19 |
| register-file read | 1 cycle | 1 (exact tile latency checked in every bench run) | 1 |
| scan capture | gates follow their enables | every gate held open by `test_mode` (3,037 of 18,732 top registers take D behind a closed gate) | 0 mismatches of 2,022 tile and 18,732 top registers (`make scan-capture`) |
| tile size | about 27,000 cells | 20,022 after routing (20,438 synthesized) | the same cells |
| top size | about 16,000 cells | 26,395 after the ECO (19,432 synthesized) | the same cells |
| SLVT share | at most 35% | tile 18.6%, top 6.1% | the same |
| tile outline | 72.900 um square (5,314.5 um2) | 72.90 um, 5,314.4 um2 | the same |
| top outline | 374.112 x 187.056 um | 374.11 x 187.06 um, 69,980 um2 | the same |
| insertion delay, skew | 595 ps, 100 ps through the hierarchy | 473.0 ps and 58.0 ps at SS, 311.2 ps and 43.1 ps at FF (flat) | 473.0 ps and 57.8 ps at SS, 311.2 ps and 43.0 ps at FF |
| hold buffers | under 8% of tile area | 1.62% | 1.62% |
| register-file read slack | not negative | +229.3 ps (beam 0) and +253.6 ps (beam 1) at SS in each of the eight copies (flat) | +229.5 ps and +253.6 ps |
| static IR drop | 3% per rail (0.5% tile, 2.5% top) | tile 0.19%, top 1.860% (VDD) and 1.900% (VSS), 2.049% and 2.092% in all | the same |
| RTL coverage | 90% lines and branches | 100% and 100% at both levels | the same |
| mutants caught | 26 of 30, 14 of 20 in control | top 30 and 17, tile 30 and 16; the seven survivors are settled by formal proofs (`tests/formal/`) | the same |
| gate-level simulation | every run passes | passes at both levels, on the synthesized and the routed netlists | passes, with the top's `test_mode` run also checking sums and register values |

The per-corner timing of both levels in both modes, each tile copy's read
slack and the hand-off views' checks are in the two release records.

## What is closed and what is open

Closed: the specification and review table (`doc/`), the bit-exact model
(`model/`), the RTL (frozen, `runs/rtl-freeze.rst`), the self-checking
testbench (twelve runs at the top, plus a tile bench), both levels from RTL
to GDS, and release 1.1's ECO of both, with SIGNOFF PASS at all four in one
clean run. The project's own checks pass on the signed-off netlists of both
releases: flat timing at SS and FF, scan shift through every chain of both
levels, the four-state reset simulation on RTL and the netlists, the SLVT and
hold-buffer shares, register-file read slack, the IR sum, and the short-reset
bench within its rule in `test_mode`. On release 1.1 also every gate's test
enable is on the `scan_en` tree (by database query) and scan capture
through the gates passes at both levels; release 1.0 fails both, as it must.
`make handoff` and `make handoff-eco` build every view of both levels of each
release, and each Liberty view agrees with its routed level within 2 ps on
the inputs and on output setup at every port (`doc/integration.rst`).

Open, and known limits:
- The margins are thin. Setup at SS is +1.9 ps on the readback register
  `u_regs.rdata_held[8]`, whose multiplexer is a chain of about twenty levels,
  and flat hold at FF is +0.8 ps (+0.9 ps in release 1.1) on a scan input
  inside two tiles, where the tile alone reads +3.8 ps.
- No timing mode times a change of `scan_en`, which both modes hold constant,
  to the scan registers' and (in release 1.1) the clock gates' test enables.
- In release 1.1 the tile's `test_mode` input is read by nothing but its own
  input buffers, since the gates were its only readers; the metal-only ECO
  keeps the buffers.
- The SRAMs' Liberty is typical-only, so every figure of the top that passes
  through an SRAM, its views and its IR drop are estimates.
- In release 1.0 `test_mode` holds every clock gate open, so scan test does
  not exercise the gates' enable logic. Release 1.1 mends this (above).
- In `test_mode` a reset must span a rising edge of both clocks. A `rst_n`
  pulse that only `clk` sees, during a register access, leaves `cfg_ack` low
  until the next reset that `cfg_clk` sees (`doc/interface.rst`, finding DR-12).
  `make test-mode-reset-hazard` shows it and fails; it stays listed in
  `signoff/pending`.
- The tile clock pins spread over 25 ps at SS after the ECO (top-be-13 and
  top-be-14), where the clock-tree stage's delay cells were meant to bring
  them level.

Mutant survivors and what settles them are in `doc/verification.rst`.

## Using it

The project needs the machine's `signoff` command (the sign-off), OpenROAD-flow-scripts
with the asap7 platform in `$FLOW_HOME`, Yosys, OpenROAD, Verilator, Icarus
Verilog, KLayout and Python 3 with pytest.

| command | what it does |
|---|---|
| `make ci` | the landing checks: model tests, function sign-off of both levels, the tile through placement, early sign-off of both levels, floorplan rules, the own checks on their bad cases |
| `make place-tile`, `make place-top` | synthesis and the placement stages of one level |
| `make views-tile` | the tile's LEF and Liberty for the top, from its final database (`TILE_VIEW_SOURCE=placed` or `cts` for earlier stages) |
| `make gds-tile`, `make gds-top` | a level through clock tree, routing and fill to GDS |
| `make signoff` | every level from a clean checkout to GDS and the release 1.1 ECO of each, `signoff` on all four, the project's own checks on both releases (`make checks`, `make checks-eco`), then the hand-off views of both (`make handoff`, `make handoff-eco`) |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of both levels under `build/handoff/`, each view checked |
| `make eco-top` | the top's ECO stage on its routed database (release 1.0's timing repair) |
| `make eco-scan-enable` | release 1.1: the patched copies, their synthesis, and the test-enable ECO of both levels with GDS and the tile's views |
| `make test-model` | the model's own tests |
| `signoff run signoff/dbf_top.toml` | sign-off of one level (`dbf_tile` alike) |

Every result is written under `build/`. A stage runs again when the content
of its inputs changes.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | specification (`plan.rst`), ports and registers (`interface.rst`), integration notes, verification, review table |
| `rtl/`, `sim/` | RTL, one module per file; the SRAM simulation models |
| `model/` | bit-exact reference model |
| `tb/`, `tests/` | testbenches, model tests, generated vectors, the checks' bad cases, formal proofs of mutant survivors |
| `constraints/`, `flow/` | SDC by level and mode; synthesis settings and the flow's stages |
| `signoff/` | sign-off configurations and locked limits |
| `eco/` | release 1.1's changes to the synthesis script, the bench and its design file, as patches |
| `runs/` | table of runs and a record of each run that decided something |
| `scripts/` | the project's own checks |
