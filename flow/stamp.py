#!/usr/bin/env python3
"""Rewrite a stage's stamp only when the content of its inputs changes."""

import argparse
import hashlib
import pathlib
import sys

parser = argparse.ArgumentParser()
parser.add_argument("stamp", type=pathlib.Path)
parser.add_argument("--files", nargs="*", default=[])
parser.add_argument("--settings", nargs="*", default=[])
args = parser.parse_args()

lines = []
for name in args.files:
    path = pathlib.Path(name)
    if not path.is_file():
        sys.exit(f"stamp: {name} is missing")
    lines.append(f"{hashlib.sha256(path.read_bytes()).hexdigest()}  {name}")
for setting in args.settings:
    lines.append(f"setting  {setting}")
text = "\n".join(lines) + "\n"

if not args.stamp.is_file() or args.stamp.read_text() != text:
    args.stamp.parent.mkdir(parents=True, exist_ok=True)
    args.stamp.write_text(text)
