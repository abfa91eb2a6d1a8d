#!/usr/bin/env python3
"""Tile and top static IR drop added per rail, against the specification's 3%."""

import argparse
import json
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--tile", required=True, help="report.json of the tile's sign-off run")
parser.add_argument("--top", required=True, help="report.json of the top's sign-off run")
parser.add_argument("--limit", type=float, default=3.0, help="percent of the supply")
args = parser.parse_args()


def drops(path):
    """Drop per rail in percent, read from the ir check of one report."""
    if not Path(path).is_file():
        sys.exit(f"FAIL ir sum: {path} is missing")
    try:
        report = json.loads(Path(path).read_text())
    except json.JSONDecodeError as error:
        sys.exit(f"FAIL ir sum: {path} cannot be read ({error})")
    check = report.get("checks", {}).get("ir")
    # "open" is a finished check whose miss stands in signoff/pending.
    if not isinstance(check, dict) or check.get("status") not in ("pass", "fail", "open"):
        sys.exit(f"FAIL ir sum: {path} has no finished ir check")

    # Rails come from per-rail figures where the report has them, else from
    # the check's items, one per supply net.
    figures = {**report.get("figures", {}), **check.get("figures", {})}
    rails = {}
    for key, value in figures.items():
        found = re.fullmatch(r"ir_drop_(\w+)_pct", key)
        if found:
            rails[found[1]] = float(value)
    if not rails:
        for item in check.get("items", []):
            found = re.search(r"(-?\d+(?:\.\d+)?)\s*%", item.get("text", ""))
            if not found:
                sys.exit(f"FAIL ir sum: {path}: ir item '{item.get('name')}' gives no percentage: {item.get('text')}")
            rails[item["name"]] = float(found[1])
    if not rails:
        sys.exit(f"FAIL ir sum: {path} gives no drop for any rail")
    return rails


tile = drops(args.tile)
top = drops(args.top)
if set(tile) != set(top):
    sys.exit(f"FAIL ir sum: the tile reports rails {sorted(tile)} and the top {sorted(top)}")

failed = False
for rail in sorted(tile):
    total = tile[rail] + top[rail]
    passed = total <= args.limit
    failed |= not passed
    print(f"{'PASS' if passed else 'FAIL'} {rail}: tile {tile[rail]:.3f}% + top {top[rail]:.3f}% = {total:.3f}%, "
          f"at most {args.limit}%")
print("IR SUM " + ("FAIL" if failed else "PASS"))
sys.exit(1 if failed else 0)
