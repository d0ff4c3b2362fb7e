#!/usr/bin/env python3
"""Read laypnr's route step log into the project's overflow record: the gcell
edges short of free tracks and the tracks over 115% of the global route before
and after the repairs (the last GRT-9012 line ahead of the step's own markers)
and ahead of detailed routing (ahead of the first DRT line), and the nets whose
double rule the router dropped (GRT-0273)."""

import re
import sys

if len(sys.argv) != 2:
    sys.exit("usage: route_log.py ROUTE_LOG")
lines = open(sys.argv[1], errors="replace").read().splitlines()
markers = {"global route, before repair": "before repair", "global route, after repair": "after repair"}
last = None
found = {}
dropped = []
for line in lines:
    if line.startswith("[INFO DRT-") and "before detailed routing" not in found:
        if last is None:
            sys.exit("no GRT-9012 line ahead of detailed routing")
        found["before detailed routing"] = last
    if line.startswith("[WARNING GRT-9012]"):
        match = re.search(r"With (\d+) tracks over 115% and (\d+) gcell edges short of free tracks", line)
        if not match:
            sys.exit(f"cannot read the overflow from: {line}")
        last = (int(match.group(2)), int(match.group(1)))
    elif line.strip() in markers:
        if last is None:
            sys.exit(f"no GRT-9012 line ahead of '{line.strip()}'")
        found[markers[line.strip()]] = last
    match = re.match(r"\[WARNING GRT-0273\] Disabled NDR.*for net: (\S+)$", line)
    if match:
        dropped.append(match.group(1))
for stage in list(markers.values()) + ["before detailed routing"]:
    if stage not in found:
        sys.exit(f"no global route {stage} in {sys.argv[1]}")
    short, over = found[stage]
    print(f"{stage}: {short} gcell edges short of free tracks, {over} tracks over 115%")
dropped = sorted(set(dropped))
planned = [name for name in dropped if name.startswith("clock_") or name == "core_clk"]
print(f"rules dropped: {len(dropped)} nets, {len(planned)} of them planned clock nets {' '.join(planned)}".rstrip())
