#!/usr/bin/env python3
"""Print a design's synthesis sources from its design JSON, without simulation models."""

import json
import sys

with open(sys.argv[1]) as handle:
    design = json.load(handle)
skipped = ("tb/", "sim/", "model/")
print(" ".join(name for name in design["files"] if not name.startswith(skipped)))
