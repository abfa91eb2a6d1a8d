#!/usr/bin/env python3
"""Before-and-after table of a release level and its ECO, from sign-off's reports."""

import argparse
import json
import re
import sys
from pathlib import Path

ROWS = [
    ("setup, func, SS (ps)", "setup_slack_func_SS_ns", 1000.0),
    ("setup, func, FF (ps)", "setup_slack_func_FF_ns", 1000.0),
    ("hold, func, SS (ps)", "hold_slack_func_SS_ns", 1000.0),
    ("hold, func, FF (ps)", "hold_slack_func_FF_ns", 1000.0),
    ("setup, shift, SS (ps)", "setup_slack_shift_SS_ns", 1000.0),
    ("hold, shift, FF (ps)", "hold_slack_shift_FF_ns", 1000.0),
    ("IR drop (%)", "ir_drop_pct", 1.0),
    ("power, TT (mW)", "power_mw", 1.0),
    ("wire length (um)", "wire_length_um", 1.0),
]
FROZEN = ["cells_added", "cells_removed", "cells_moved", "cells_resized", "nets_rerouted"]


def load(path):
    report = json.loads(Path(path).read_text())
    if "figures" not in report or "checks" not in report:
        sys.exit(f"eco_compare: {path} has no figures or checks")
    return report


def worst_slew(report, path):
    worst = None
    for item in report["checks"].get("electrical", {}).get("items", []):
        if not item["name"].startswith("slew/"):
            continue
        found = re.search(r"worst (\S+) ([0-9.]+) ns", item["text"])
        if not found:
            sys.exit(f"eco_compare: {path}: cannot read '{item['text']}'")
        value = float(found[2]) * 1000.0
        if worst is None or value > worst[0]:
            worst = (value, found[1])
    if worst is None:
        sys.exit(f"eco_compare: {path} has no slew items")
    return worst


def figure(report, path, name):
    if name not in report["figures"]:
        sys.exit(f"eco_compare: {path} has no figure {name}")
    return report["figures"][name]


parser = argparse.ArgumentParser()
parser.add_argument("release")
parser.add_argument("eco")
args = parser.parse_args()
before = load(args.release)
after = load(args.eco)

lines = [("figure", f"release 1.0 ({before['name']})", f"ECO ({after['name']})")]
for label, name, scale in ROWS:
    old = figure(before, args.release, name) * scale
    new = figure(after, args.eco, name) * scale
    digits = 3 if scale == 1.0 and abs(old) < 100 else 1
    lines.append((label, f"{old:.{digits}f}", f"{new:.{digits}f}"))
old_slew = worst_slew(before, args.release)
new_slew = worst_slew(after, args.eco)
lines.append(("worst slew (ps)", f"{old_slew[0]:.1f}", f"{new_slew[0]:.1f}"))
for name in FROZEN:
    lines.append((name, "", str(figure(after, args.eco, name))))
lines.append(("verdict", before["verdict"], after["verdict"]))

widths = [max(len(row[column]) for row in lines) for column in range(3)]
rule = "  ".join("=" * width for width in widths)
print(rule)
for index, row in enumerate(lines):
    print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    if index == 0:
        print(rule)
print(rule)
