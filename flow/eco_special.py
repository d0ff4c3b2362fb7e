#!/usr/bin/env python3
# Scratch DEF for the ECO route: every net but the changed ones as a special net

import argparse
import sys

from eco_def import Def, header_attribute, read_lef, split_entry, wire_shapes

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--nets", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

MANUFACTURING_GRID = 5

widths, via_layers = read_lef(args.lef)
design = Def(args.def_path)
via_layers.update(design.via_layers)
with open(args.nets) as nets_file:
    changed = {line.strip() for line in nets_file if line.strip()}

# Held nets: their wires become rectangles and vias of special wiring, which the
# router keeps as they are. Nets without wires are held too, so that the router
# routes nothing but the changed nets
held = []
kept = []
found = set()
for name, begin, end in design.entries("NETS"):
    if name in changed:
        found.add(name)
        kept.append("".join(design.lines[begin:end]))
        continue
    header, routing = split_entry(design.lines[begin:end])
    rule = header_attribute(header, "NONDEFAULTRULE")
    shapes = wire_shapes(routing, widths, via_layers, design.ndr_widths.get(rule))
    attributes = header.index("+") if "+" in header else len(header)
    text = ["    " + " ".join(header[:attributes])]
    use = header_attribute(header, "USE")
    if use:
        text.append(" + USE " + use)
    vias = []
    for shape in shapes:
        if shape[0] == "rect":
            _, layer, x1, y1, x2, y2 = shape
            # The reader takes no special rectangle that is odd both ways (a
            # router patch of 15 by 35 nm), so such a shape is drawn as two
            # overlapping halves that are even one way and stay on the 5 nm grid
            pieces = [(x1, y1, x2, y2)]
            if (x2 - x1) % 2 and (y2 - y1) % 2:
                if x2 - x1 >= 2 * MANUFACTURING_GRID:
                    pieces = [(x1, y1, x2 - MANUFACTURING_GRID, y2), (x1 + MANUFACTURING_GRID, y1, x2, y2)]
                elif y2 - y1 >= 2 * MANUFACTURING_GRID:
                    pieces = [(x1, y1, x2, y2 - MANUFACTURING_GRID), (x1, y1 + MANUFACTURING_GRID, x2, y2)]
                else:
                    pieces = [(x1, y1, x2 + MANUFACTURING_GRID, y2)]
            for piece in pieces:
                text.append("\n      + RECT %s ( %d %d ) ( %d %d )" % ((layer,) + piece))
        else:
            _, via, x, y = shape
            vias.append("%s 0 ( %d %d ) %s" % (via_layers[via][0], x, y, via))
    if vias:
        text.append("\n      + ROUTED " + "\n      NEW ".join(vias))
    text.append(" ;\n")
    held.append("".join(text))

missing = changed - found
if missing:
    sys.exit("changed nets not in the DEF: %s" % " ".join(sorted(missing)[:10]))

special_begin, special_end = design.sections["SPECIALNETS"]
nets_begin, nets_end = design.sections["NETS"]
special_count = int(design.lines[special_begin].split()[1])
with open(args.out, "w") as out:
    out.writelines(design.lines[:special_begin])
    out.write("SPECIALNETS %d ;\n" % (special_count + len(held)))
    out.writelines(design.lines[special_begin + 1:special_end])
    out.writelines(held)
    out.writelines(design.lines[special_end:nets_begin])
    out.write("NETS %d ;\n" % len(kept))
    out.writelines(kept)
    out.writelines(design.lines[nets_end:])
print("held nets: %d, nets to route: %d" % (len(held), len(kept)))
