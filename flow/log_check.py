#!/usr/bin/env python3
"""Fail a stage whose log shows a constraint that matched nothing or an error."""

import re
import sys

faults = re.compile(
    r"\[ERROR"
    r"|\[WARNING STA-\d+\].*(not found|no valid objects)"
    r"|^Warning: There (is|are) \d+ (unconstrained endpoint|unclocked register|combinational loop)"
)
log = sys.argv[1]
with open(log) as handle:
    hits = [line.rstrip() for line in handle if faults.search(line)]
for line in hits:
    print(f"{log}: {line}", file=sys.stderr)
sys.exit(1 if hits else 0)
