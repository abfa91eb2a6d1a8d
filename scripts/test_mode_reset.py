#!/usr/bin/env python3
"""Short rst_n and cfg_rst_n pulses on dbf_top, on the RTL or a netlist, mostly with test_mode high."""

import argparse
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests/test_mode_reset/test_mode_reset_tb.sv"

parser = argparse.ArgumentParser()
parser.add_argument("--sources", nargs="+", required=True, help="RTL, or cell and macro models")
parser.add_argument("--netlist", help="dbf_top gate netlist")
parser.add_argument("--block", nargs="*", default=[], help="netlists of the blocks that it instantiates")
parser.add_argument("--define", nargs="*", default=[])
parser.add_argument("--plusargs", nargs="*", default=[])
parser.add_argument("--expect-fail", action="store_true",
                    help="pass only when the bench runs to its end and reports failed trials")
parser.add_argument("--out", required=True)
parser.add_argument("--timeout", type=int, default=3600)
args = parser.parse_args()

inputs = [*args.sources, *args.block] + ([args.netlist] if args.netlist else [])
for path in [BENCH, *inputs]:
    if not Path(path).is_file():
        sys.exit(f"test_mode_reset: missing input {path}")

work = Path(args.out)
work.mkdir(parents=True, exist_ok=True)

started = time.monotonic()
build = subprocess.run(["iverilog", "-g2012", *[f"-D{name}" for name in args.define], "-o", str(work / "bench.vvp"),
                        "-s", "test_mode_reset_tb", str(BENCH), *inputs], capture_output=True, text=True)
if build.returncode != 0:
    errors = [line for line in build.stderr.splitlines() if "sorry:" not in line]
    sys.exit("test_mode_reset: Icarus build failed\n" + "\n".join(errors[:20]))
built = time.monotonic()

log = work / "run.log"
try:
    with open(log, "w") as output:
        subprocess.run(["vvp", "-n", str(work / "bench.vvp"), *args.plusargs], stdout=output,
                       stderr=subprocess.STDOUT, timeout=args.timeout)
except subprocess.TimeoutExpired:
    sys.exit(f"test_mode_reset: no result within {args.timeout} s, see {log}")
finished = time.monotonic()

lines = log.read_text().splitlines()
shown = False
for line in lines:
    if line.startswith("failed trials"):
        shown = True
    if shown or line.startswith("test_mode ") or "FAIL" in line or line.startswith("    port state"):
        print(line)
print(f"test_mode_reset: build {built - started:.0f} s, run {finished - built:.0f} s")

verdicts = [line for line in lines if line.startswith("TEST MODE RESET ")]
if not verdicts:
    print(f"TEST MODE RESET FAIL: the bench gave no verdict, see {log}")
    sys.exit(1)
if args.expect_fail:
    if verdicts != ["TEST MODE RESET FAIL"] or not any(line.startswith("trial ") for line in lines):
        print("test_mode_reset: the bench was expected to fail and did not")
        sys.exit(1)
    print("test_mode_reset: failed as expected")
elif verdicts != ["TEST MODE RESET PASS"]:
    sys.exit(1)
