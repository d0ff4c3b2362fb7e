#!/usr/bin/env python3
"""Judge the route step's overflow record: the global routes before and after the
repairs, and the last one ahead of detailed routing, must end with no gcell edge
short of free tracks. The nets whose double
rule was dropped are reported."""

import re
import sys

STAGES = ("before repair", "after repair", "before detailed routing")

if len(sys.argv) != 2:
    sys.exit("usage: route_overflow.py OVERFLOW_REPORT")
figures = {}
dropped = None
for number, line in enumerate(open(sys.argv[1]), 1):
    if not line.strip():
        continue
    rule = re.fullmatch(r"rules dropped: (\d+) nets, (\d+) of them planned clock nets ?(.*)", line.strip())
    if rule:
        dropped = line.strip()
        continue
    match = re.fullmatch(r"(.+): (\d+) gcell edges short of free tracks, (\d+) tracks over 115%", line.strip())
    if not match:
        sys.exit(f"ROUTE OVERFLOW FAIL: line {number} can't be read: {line.strip()}")
    figures[match.group(1)] = (int(match.group(2)), int(match.group(3)))
missing = [stage for stage in STAGES if stage not in figures]
if missing:
    sys.exit(f"ROUTE OVERFLOW FAIL: no figure for the global route {', '.join(missing)}")
status = 0
for stage in STAGES:
    short, over = figures[stage]
    print(f"global route {stage}: {short} gcell edges short of free tracks, {over} tracks over 115%")
    if short > 0:
        status = 1
if dropped is None:
    sys.exit("ROUTE OVERFLOW FAIL: no count of the dropped rules")
print(dropped)
print("ROUTE OVERFLOW " + ("FAIL" if status else "PASS"))
sys.exit(status)
