#!/usr/bin/env python3
# The changed nets' wiring from the scratch route, for the patched database

import argparse
import sys

from eco_def import Def, header_attribute, split_entry, wire_statements

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True, help="the patched design")
parser.add_argument("--routed", required=True, help="the scratch design after routing")
parser.add_argument("--nets", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.nets) as nets_file:
    changed = list(dict.fromkeys(line.strip() for line in nets_file if line.strip()))
design = Def(args.def_path)
routed = Def(args.routed)

patched_entries = {}
listed = set(changed)
for name, begin, end in design.entries("NETS"):
    if name in listed:
        patched_entries[name] = design.lines[begin:end]
routed_entries = {}
for name, begin, end in routed.entries("NETS"):
    routed_entries[name] = routed.lines[begin:end]

# Every changed net must come back routed, with the connections it went out with
faults = []
for name in changed:
    if name not in routed_entries:
        faults.append("%s: not in the routed design" % name)
        continue
    header, routing = split_entry(routed_entries[name])
    if split_entry(patched_entries[name])[0] != header:
        faults.append("%s: connections differ from the patched design" % name)
    terms = header.count("(")
    if not routing and terms > 1:
        faults.append("%s: no wiring" % name)
if faults:
    sys.exit("\n".join(faults))

# Wiring as steps for the database's wire encoder, one a line: net NAME, path
# LAYER RULE (- for none or a taper), point X Y [EXTENSION], via NAME, rect DX1
# DY1 DX2 DY2
with open(args.out, "w") as out:
    for name in changed:
        header, routing = split_entry(routed_entries[name])
        if not routing:
            continue
        rule = header_attribute(header, "NONDEFAULTRULE") or "-"
        out.write("net %s\n" % name)
        for layer, taper, items in wire_statements(routing):
            out.write("path %s %s\n" % (layer, "-" if taper else rule))
            for item in items:
                if item[0] == "virtual":
                    sys.exit("%s: virtual points are not handled" % name)
                if item[0] == "point" and item[3] is None:
                    item = item[:3]
                out.write(" ".join(str(value) for value in item) + "\n")
print("changed nets spliced: %d" % len(changed))
