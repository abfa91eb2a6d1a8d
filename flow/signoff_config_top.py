#!/usr/bin/env python3
"""Scratch sign-off configuration of dbf_top for the back end's own database and GDS."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("config")
parser.add_argument("sources")
parser.add_argument("--odb", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--tile-gds", default="")
args = parser.parse_args()

text = open(args.config).read()


def replace_once(pattern, replacement, text):
    result, count = re.subn(pattern, replacement, text, count=1, flags=re.MULTILINE)
    if count != 1:
        sys.exit(f"signoff_config_top: no match for {pattern!r} in {args.config}")
    return result


text = replace_once(r'^odb = ".*"$', f'odb = "{args.odb}"\ngds = "{args.gds}"', text)

# The tile's GDS joins its macro entry once its back end has written it.
if args.tile_gds.strip():
    text = replace_once(r'^(name = "dbf_tile"\nlef = .*)$', rf'\1\ngds = "{args.tile_gds.strip()}"', text)

sources = [line for line in open(args.sources).read().splitlines() if line.startswith("sources.")]
if len(sources) != 2:
    sys.exit(f"signoff_config_top: expected VDD and VSS sources in {args.sources}")
text = replace_once(r"^\[power\]$", "[power]\n" + "\n".join(sources), text)

sys.stdout.write(text)
