#!/usr/bin/env python3
"""Signal pin shapes of a DEF as a Tcl list for the placement step, so that a
layout keeps the pins of an earlier one."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--source", required=True, help="the layout named in the file's first line")
args = parser.parse_args()

text = open(args.def_file).read()
pins = text[text.index("\nPINS "):text.index("END PINS")]
entries = []
for block in pins.split("\n    - ")[1:]:
    if "+ SPECIAL" in block:
        continue
    name = block.split()[0]
    layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
    place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", block)
    if len(layers) != 1 or not place or place.group(4) not in ("N", "S", "E", "W"):
        sys.exit(f"pin {name}: expected one shape and a placement, found {block.strip()[:120]}")
    layer, x0, y0, x1, y1 = layers[0][0], *(int(v) for v in layers[0][1:])
    x, y = int(place.group(2)), int(place.group(3))
    corners = {"N": lambda u, v: (u, v), "S": lambda u, v: (-u, -v),
               "E": lambda u, v: (v, -u), "W": lambda u, v: (-v, u)}[place.group(4)]
    points = [corners(u, v) for u, v in ((x0, y0), (x1, y1))]
    box = (x + min(p[0] for p in points), y + min(p[1] for p in points),
           x + max(p[0] for p in points), y + max(p[1] for p in points))
    entries.append(f"  {{{name}}} {layer} {box[0]} {box[1]} {box[2]} {box[3]} {place.group(1)}")

print(f"# Signal pins of {args.source}, written by flow/pin_places.py from its final DEF")
print("set pin_places {")
print("\n".join(entries))
print("}")
