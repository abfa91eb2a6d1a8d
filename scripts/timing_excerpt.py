#!/usr/bin/env python3
"""Per-corner timing excerpt of a level from what the sign-off command wrote.

For each mode and corner under OUT/timing/MODE/CORNER/ it reads sta.tsv (the
worst slacks and every endpoint's slack, in ns) and setup.rpt and hold.rpt
(the worst paths of each path group), and prints WNS, TNS and the number of
failing endpoints for setup, the worst hold slack, and the worst setup and
hold path of each path group, as reStructuredText.

A missing mode, corner or file, a row that does not parse, or a report
without its worst path stops it with exit code 1: nothing is left out
silently.
"""

import argparse
import pathlib
import re
import sys

CORNERS = ("SS", "TT", "FF")
SIDES = {
    "max": ("setup", "recovery", "output setup", "gating setup"),
    "min": ("hold", "removal", "output hold", "gating hold"),
}


class ExcerptError(Exception):
    pass


def read_tsv(path):
    """Worst slacks and endpoint slacks from sta.tsv, in ps."""
    if not path.is_file():
        raise ExcerptError(f"{path} is missing")
    worst = {}
    endpoints = {"setup": [], "hold": []}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "worst":
            if len(fields) != 3 or fields[1] not in ("max", "min"):
                raise ExcerptError(f"{path}:{number}: unparsed worst row: {line}")
            worst[fields[1]] = float(fields[2]) * 1000.0
        elif fields[0] == "slack":
            # slack SIDE CHECK FLAG VALUE ENDPOINT STARTPOINT. The late side
            # (setup, recovery, output setup) counts as setup and the early
            # side as hold.
            if len(fields) < 6 or fields[1] not in SIDES or fields[2] not in SIDES[fields[1]]:
                raise ExcerptError(f"{path}:{number}: unparsed slack row: {line}")
            check = "setup" if fields[1] == "max" else "hold"
            value = fields[4]
            try:
                endpoints[check].append(float(value) * 1000.0)
            except ValueError:
                raise ExcerptError(f"{path}:{number}: unparsed slack row: {line}") from None
    for side in ("max", "min"):
        if side not in worst:
            raise ExcerptError(f"{path}: no worst {side} row")
    if not endpoints["setup"] or not endpoints["hold"]:
        raise ExcerptError(f"{path}: no endpoint slack rows")
    return worst, endpoints


PATH_START = re.compile(r"^Startpoint: (\S+)")
PATH_END = re.compile(r"^Endpoint: (\S+)")
PATH_GROUP = re.compile(r"^Path Group: (.+?)\s*$")
PATH_SLACK = re.compile(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)")


def read_paths(path):
    """The first (worst) path of each path group in a report, slack in ps."""
    if not path.is_file():
        raise ExcerptError(f"{path} is missing")
    groups = {}
    current = {}
    for line in path.read_text().splitlines():
        for key, pattern in (("start", PATH_START), ("end", PATH_END), ("group", PATH_GROUP)):
            found = pattern.match(line)
            if found:
                current[key] = found.group(1)
        found = PATH_SLACK.match(line)
        if found:
            if set(current) != {"start", "end", "group"}:
                raise ExcerptError(f"{path}: a slack line without its start, end and group")
            slack = float(found.group(1)) * 1000.0
            group = current["group"]
            if group not in groups or slack < groups[group]["slack"]:
                groups[group] = dict(current, slack=slack)
            current = {}
    if not groups:
        raise ExcerptError(f"{path}: no path")
    return groups


def excerpt(out, level, modes):
    lines = []
    title = f"{level}: timing by mode and corner (signoff's {out}/timing)"
    lines += [title, "-" * len(title), ""]
    rows = []
    paths = []
    for mode in modes:
        for corner in CORNERS:
            folder = out / "timing" / mode / corner
            if not folder.is_dir():
                raise ExcerptError(f"{folder} is missing")
            worst, endpoints = read_tsv(folder / "sta.tsv")
            failing = [slack for slack in endpoints["setup"] if slack < 0]
            rows.append((mode, corner, f"{worst['max']:+.1f}", f"{sum(failing):.1f}",
                         f"{len(failing)} of {len(endpoints['setup'])}", f"{worst['min']:+.1f}"))
            for check, report in (("setup", "setup.rpt"), ("hold", "hold.rpt")):
                for group, found in sorted(read_paths(folder / report).items()):
                    paths.append((mode, corner, check, group, f"{found['slack']:+.1f}",
                                  f"``{found['start']}`` to ``{found['end']}``"))
    lines += table(("mode", "corner", "WNS (ps)", "TNS (ps)", "setup misses", "worst hold (ps)"), rows)
    lines += ["", "Worst path of each path group:", ""]
    lines += table(("mode", "corner", "check", "group", "slack (ps)", "path"), paths)
    return lines


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header, *rows]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", action="append", required=True, help="LEVEL=signoff output folder")
    parser.add_argument("--modes", default="func,shift")
    args = parser.parse_args()
    lines = []
    try:
        for entry in args.out:
            level, _, folder = entry.partition("=")
            if not folder:
                raise ExcerptError(f"--out {entry}: expected LEVEL=FOLDER")
            lines += excerpt(pathlib.Path(folder), level, args.modes.split(","))
            lines.append("")
    except ExcerptError as error:
        print(f"FAIL {error}")
        return 1
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
