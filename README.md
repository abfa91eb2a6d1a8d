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

![dbf_top after routing in release 1.0's run (releases 1.1 and 1.2 change wires and add one gate), cells shaded by unit, with the eight tiles and the ten SRAMs outlined (the SRAMs have no layout)](doc/images/dbf_top_small.png)

Release 1.2 is the current design. In `test_mode` its register port launches
a request only from the second `cfg_clk` edge after `rst_n` rises, so that the
`clk` side, which leaves its reset a register later, sees the request level
low first (finding DR-13). The change is an ECO that adds one gate to release
1.1's routed top (`flow/eco_launch.tcl`), with the RTL, bench and reference
model changes as patches in `eco/launch/`. The tile is release 1.1's.
Release 1.2 is commit `ac24d99`, signed off by one `make signoff` from a
clean checkout of that commit (`runs/release-1.2.rst`): SIGNOFF PASS at
`dbf_tile_eco` (29 passed) and `dbf_top_launch` (31 passed), with one cell
added and none removed, moved or resized, every own check of
`make checks-launch` passed, every bad case of `make test-eco-checks`
failed as it must, and every view of `make handoff-launch` passed its check.

Release 1.1 is commit `004293f`: every clock gate's test enable moved from
`test_mode` to `scan_en` by a metal-only ECO on release 1.0's routed
databases (`flow/eco_scan_enable.tcl`, patches in `eco/`), signed off by one
`make signoff` from a clean checkout of that commit (`runs/release-1.1.rst`).
Release 1.0 is commit `be850bb` (`runs/release-1.0.rst`). At the head, `make`
still builds both, since release 1.2 starts from release 1.1's databases and
release 1.1 from release 1.0's. Their sign-off configurations
(`signoff/dbf_tile.toml`, `dbf_top.toml`, `dbf_top_eco.toml`), their own checks
(`make checks`, `make checks-eco`) and hand-offs (`make handoff-release`,
`make handoff-eco`) are left out of `make signoff` and CI, and run as recorded
at those commits.

## Targets and results

The release 1.1 column is as that release's run recorded it
(`runs/release-1.1.rst`), the release 1.2 column as its run recorded it
(`runs/release-1.2.rst`), which built releases 1.0 and 1.1 again from their
scripts, then the ECO of release 1.2, and signed off `dbf_tile_eco` and
`dbf_top_launch`. Its final DEFs equal those of the development build
(`runs/eco-top-launch-1.rst`). A row that names a bench run or check took it
from the same run.

| target | required | release 1.1 (`004293f`) | release 1.2 (`ac24d99`) |
|---|---|---|---|
| sample clock at SS 0.63 V 100 C | 833.3 ps | tile setup +111.8 ps at SS, hold +3.9 ps at FF; top setup +1.9 ps at SS, hold +6.5 ps at FF; flat (both levels' netlists) setup +1.9 ps at SS, hold +0.9 ps at FF | tile as release 1.1; top setup +2.0 ps, hold +6.6 ps; flat setup +2.0 ps, hold +0.9 ps |
| throughput | 1 sum per cycle | 1.000 (bench `test=workload`) | 1.000 |
| partial sums in to out | at most 4 cycles | 3 (bench `test=limits`) | 3 |
| delay-word update to correlator input | at most 20 cycles | 19 (`bench_loop_latency_max`, bench `test=refresh`) | 19 |
| register-file read | 1 cycle | 1 (exact tile latency checked in every bench run) | 1 |
| register port after a `test_mode` reset | `cfg_ack` within its bound | 11 of 34 releases in the bench's sweep and 13 of 26 long pulses in `make test-mode-reset` get no `cfg_ack` (DR-13) | 0 of 34 and 0 of 26 on the RTL, 0 of 5 on the netlists |
| scan capture | gates follow their enables | 0 mismatches of 2,022 tile and 18,732 top registers (`make scan-capture`) | 0 mismatches of 2,022 tile and 18,732 top registers |
| tile size | about 27,000 cells | 20,022 after routing (20,438 synthesized) | the same cells |
| top size | about 16,000 cells | 26,395 (19,432 synthesized) | 26,396, one gate added |
| SLVT share | at most 35% | tile 18.6%, top 6.1% | the same |
| tile outline | 72.900 um square (5,314.5 um2) | 72.90 um, 5,314.4 um2 | the same |
| top outline | 374.112 x 187.056 um | 374.11 x 187.06 um, 69,980 um2 | the same |
| insertion delay, skew | 595 ps, 100 ps through the hierarchy | 473.0 ps and 57.8 ps at SS, 311.2 ps and 43.0 ps at FF (flat) | 473.1 ps and 58.0 ps at SS, 311.2 ps and 43.0 ps at FF |
| hold buffers | under 8% of tile area | 1.62% | 1.62% |
| register-file read slack | not negative | +229.5 ps (beam 0) and +253.6 ps (beam 1) at SS in each of the eight copies (flat) | +229.5 ps and +253.6 ps |
| static IR drop | 3% per rail (0.5% tile, 2.5% top) | tile 0.19%, top 1.860% (VDD) and 1.900% (VSS), 2.049% and 2.092% in all | tile 0.19%, top 1.860% and 1.900%, 2.049% and 2.092% in all |
| RTL coverage | 90% lines and branches | 100% and 100% at both levels | 100% and 100% |
| mutants caught | 26 of 30, 14 of 20 in control | top 30 and 17, tile 30 and 16; the seven survivors are settled by formal proofs (`tests/formal/`) | top 30 and 17, tile as release 1.1 |
| gate-level simulation | every run passes | passes at both levels, on the synthesized and the routed netlists | passes, with the top's `test_mode` run also sweeping the `rst_n` release |
| power | | 188.31 mW at TT on `test=workload` | 188.31 mW |

The per-corner timing of both levels in both modes, each tile copy's read
slack and the hand-off views' checks are in the release records and in
`runs/eco-top-launch-1.rst`.

## What is closed and what is open

Closed: the specification and review table (`doc/`), the bit-exact model
(`model/`), the RTL of release 1.0 (frozen, `runs/rtl-freeze.rst`) with the
patches of releases 1.1 and 1.2, the self-checking testbench (twelve runs at
the top, plus a tile bench), both levels from RTL to GDS, the ECOs of
releases 1.1 and 1.2, and sign-off of the current tile and top by one
`make signoff` from a clean checkout (`runs/release-1.2.rst`). The project's own checks pass on the current release's
netlists and databases: flat timing at SS and FF, scan shift through every
chain of both levels, the four-state reset simulation on the RTL and the
netlists, the SLVT and hold-buffer shares, register-file read slack, the IR
sum, every gate's test enable on the `scan_en` tree, scan capture through the
gates, and the reset pulses within their rule in `test_mode`, long pulses
with a held write included. Each of these checks fails on its bad case:
release 1.1's RTL for the long pulses, release 1.0's netlists and tile for
scan capture and the test-enable query. `make handoff-launch` builds every view of
both levels, and each Liberty view agrees with its routed level within 2 ps on
the inputs and on output setup at every port (top +1.04 ps at most,
`runs/release-1.2.rst`; the views are described in `doc/integration.rst`).

Open, and known limits:
- The margins are thin. Setup at SS is +2.0 ps on the readback register
  `u_regs.rdata_held[8]`, whose multiplexer is a chain of about twenty levels,
  and flat hold at FF is +0.9 ps on a scan input inside two tiles, where the
  tile alone reads +3.9 ps.
- No timing mode times a change of `scan_en`, which both modes hold constant,
  to the scan registers' and the clock gates' test enables.
- The tile's `test_mode` input is read by nothing but its own input buffers,
  since the gates were its only readers; the metal-only ECO of release 1.1
  keeps the buffers.
- The SRAMs' Liberty is typical-only, so every figure of the top that passes
  through an SRAM, its views and its IR drop are estimates.
- In `test_mode` a reset must span a rising edge of both clocks. A `rst_n`
  pulse that only `clk` sees, while a register access is in flight, leaves
  `cfg_ack` low until the next reset that `cfg_clk` sees (`doc/interface.rst`,
  finding DR-12). `make test-mode-reset-hazard` shows it (12 of 162 trials)
  and fails; it stays listed in `signoff/pending`.
- Equivalence is proved in functional mode only, so the launch gate's
  `test_mode` behaviour rests on the bench and `make test-mode-reset`.
- The top's control mutant 103 (`ack_sync` stuck at 1, release 1.0's 101
  in the patched `cfg_port_host.sv`) survives. Its proof,
  `tests/formal/register_port.sby`, has been run on release 1.0's sources
  only, not on the patched ones (`doc/verification.rst`).
- The tile clock pins spread over 25 ps at SS after release 1.0's ECO
  (top-be-13 and top-be-14), where the clock-tree stage's delay cells were
  meant to bring them level.

Mutant survivors and what settles them are in `doc/verification.rst`.

## Using it

The project needs the machine's `signoff` command (the sign-off), OpenROAD-flow-scripts
with the asap7 platform in `$FLOW_HOME`, Yosys, OpenROAD, Verilator, Icarus
Verilog, KLayout and Python 3 with pytest.

| command | what it does |
|---|---|
| `make ci` | the landing checks: model tests, function sign-off of the current tile and top, the tile through placement, early sign-off of both levels, floorplan rules, the own checks on their bad cases |
| `make place-tile`, `make place-top` | synthesis and the placement stages of one level |
| `make views-tile` | the tile's LEF and Liberty for the top, from its final database (`TILE_VIEW_SOURCE=placed` or `cts` for earlier stages) |
| `make gds-tile`, `make gds-top` | a level through clock tree, routing and fill to GDS |
| `make signoff` | every level from a clean checkout to GDS, the release 1.1 ECO of each and the release 1.2 ECO of the top, `signoff` on the current tile and top (`dbf_tile_eco`, `dbf_top_launch`), the project's own checks on them (`make checks-launch`) and on the ECO stages' bad cases (`make test-eco-checks`), then the hand-off views (`make handoff-launch`) |
| `make handoff-launch` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of the current tile and top under `build/handoff_launch/`, each view checked (`make handoff` alike for release 1.0) |
| `make eco-top` | the top's ECO stage on its routed database (release 1.0's timing repair) |
| `make eco-scan-enable` | release 1.1: the patched copies, their synthesis, and the test-enable ECO of both levels with GDS and the tile's views |
| `make eco-launch` | release 1.2: the patched copies of `eco/launch/`, their synthesis, and the launch-gate ECO of the top with its GDS |
| `make test-model` | the model's own tests |
| `signoff run signoff/dbf_top_launch.toml` | sign-off of one level (`dbf_tile_eco` alike) |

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
| `eco/` | release 1.1's changes to the synthesis script, the bench and its design file, and in `eco/launch/` release 1.2's to the RTL, the bench, the reference model and the design file, as patches |
| `runs/` | table of runs and a record of each run that decided something |
| `scripts/` | the project's own checks |
