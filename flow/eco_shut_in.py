#!/usr/bin/env python3
"""Spare cells of a routed DEF whose signal pins lie under other nets' met1, a line each."""

import argparse
import re
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--lef", required=True, help="the cells' LEF")
parser.add_argument("--out", required=True)
parser.add_argument("--cover", type=float, default=0.6,
                    help="share of a pin's li1 that other nets' met1 may cover before the pin counts as shut in")
arguments = parser.parse_args()

# li1 shapes of each signal pin, and the cell sizes
pins = defaultdict(dict)
sizes = {}
macro = pin = None
layer = None
for line in open(arguments.lef):
    words = line.split()
    if not words:
        continue
    if words[0] == "MACRO":
        macro = words[1]
    elif words[0] == "SIZE" and macro:
        sizes[macro] = (float(words[1]), float(words[3]))
    elif words[0] == "PIN" and macro:
        pin = words[1]
    elif words[0] == "END" and len(words) > 1 and words[1] == pin:
        pin = None
    elif words[0] == "LAYER":
        layer = words[1]
    elif words[0] == "RECT" and pin and layer == "li1" and pin not in ("VPWR", "VGND", "VPB", "VNB"):
        pins[macro].setdefault(pin, []).append(tuple(float(value) for value in words[1:5]))

text = open(arguments.def_path).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

# Pin shapes of the spares, in DEF units
shapes = []
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
for match in re.finditer(r"-\s+(spare_\d+_\w+)\s+(\S+)\s+\+\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", components):
    name, master, x, y, orient = match.groups()
    if master not in pins:
        continue
    width, height = sizes[master]
    for pin, rects in pins[master].items():
        for x0, y0, x1, y1 in rects:
            if orient in ("FS", "S"):
                y0, y1 = height - y1, height - y0
            if orient in ("FN", "S"):
                x0, x1 = width - x1, width - x0
            shapes.append((name, pin, int(x) + round(x0 * units), int(y) + round(y0 * units),
                           int(x) + round(x1 * units), int(y) + round(y1 * units)))

cell = 10 * units
grid = defaultdict(list)
for index, (name, pin, x0, y0, x1, y1) in enumerate(shapes):
    for gx in range(x0 // cell, x1 // cell + 1):
        for gy in range(y0 // cell, y1 // cell + 1):
            grid[(gx, gy)].append(index)

# met1 of every net but the pin's own, as rectangles
covered = defaultdict(int)
nets = text[text.index("\nNETS"):text.index("END NETS")]
half = int(0.07 * units)
for chunk in re.split(r"\n\s*- ", nets)[1:]:
    net = chunk.split(None, 1)[0]
    own = set(re.findall(r"\(\s*(spare_\d+_\w+)\s+(\w+)\s*\)", chunk))
    for segment in re.split(r"\+ ROUTED|\+ FIXED|\bNEW\b", chunk)[1:]:
        words = segment.split()
        if not words or words[0] != "met1":
            continue
        points = []
        last = (0, 0)
        for match in re.finditer(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment):
            x = last[0] if match.group(1) == "*" else int(match.group(1))
            y = last[1] if match.group(2) == "*" else int(match.group(2))
            points.append((x, y))
            last = (x, y)
        for a, b in zip(points, points[1:]):
            box = (min(a[0], b[0]) - half, min(a[1], b[1]) - half, max(a[0], b[0]) + half, max(a[1], b[1]) + half)
            seen = set()
            for gx in range(box[0] // cell, box[2] // cell + 1):
                for gy in range(box[1] // cell, box[3] // cell + 1):
                    for index in grid.get((gx, gy), []):
                        if index in seen:
                            continue
                        seen.add(index)
                        name, pin, x0, y0, x1, y1 = shapes[index]
                        if (name, pin) in own:
                            continue
                        overlap = max(0, min(x1, box[2]) - max(x0, box[0])) * max(0, min(y1, box[3]) - max(y0, box[1]))
                        covered[index] += overlap

# A pin is shut in when other nets' met1 covers most of its li1
area = defaultdict(int)
cover = defaultdict(int)
for index, (name, pin, x0, y0, x1, y1) in enumerate(shapes):
    area[(name, pin)] += (x1 - x0) * (y1 - y0)
    cover[(name, pin)] += covered[index]
shut = sorted({name for (name, pin), total in area.items() if cover[(name, pin)] >= arguments.cover * total})
with open(arguments.out, "w") as file:
    file.write("\n".join(shut) + ("\n" if shut else ""))
print("spares with a pin under other nets' met1: %d of %d" % (len(shut), len({shape[0] for shape in shapes})))
