#!/usr/bin/env python3
"""Congestion map of a global route: the overflowing gcell edges of a congestion
report over the die and its macros, as a PNG."""

import argparse
import re
import subprocess
import sys
import tempfile

parser = argparse.ArgumentParser()
parser.add_argument("report", help="the global route's congestion report")
parser.add_argument("--def", dest="def_file", required=True, help="DEF of the same layout, for the die and macros")
parser.add_argument("--lef", action="append", default=[], help="LEF of each macro, for its size")
parser.add_argument("--out", required=True, help="PNG to write")
parser.add_argument("--scale", type=float, default=0.2, help="pixels per um")
args = parser.parse_args()

# Macro sizes
sizes = {}
for lef in args.lef:
    name = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            name = words[1]
        elif name and len(words) >= 4 and words[0] == "SIZE":
            sizes[name] = (float(words[1]), float(words[3]))
            name = None

# Die and macro places
text = open(args.def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) / units for v in re.search(r"DIEAREA \( (\-?\d+) (\-?\d+) \) \( (\-?\d+) (\-?\d+) \)", text).groups()]
macros = []
for match in re.finditer(r"-\s+\S+\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text):
    master, x, y, orient = match.groups()
    if master in sizes:
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        macros.append((int(x) / units, int(y) / units, width, height))
if not macros:
    sys.exit("no macro of the given LEFs is placed in the DEF")

# Overflowing edges
edges = []
pattern = re.compile(r"comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
report = open(args.report).read()
for match in pattern.finditer(report):
    capacity, usage, congestion = (int(v) for v in match.groups()[:3])
    x0, y0, x1, y1 = (float(v) for v in match.groups()[3:])
    edges.append((x0, y0, x1, y1, congestion))
if "violation type" in report and not edges:
    sys.exit("the congestion report has entries that could not be read")

# Picture: grey die, white macros, overflow from yellow (1 track) to red (8 and more)
width = int((die[2] - die[0]) * args.scale) + 1
height = int((die[3] - die[1]) * args.scale) + 1
pixels = [[(70, 70, 70)] * width for _ in range(height)]


def fill(x0, y0, x1, y1, colour):
    for row in range(max(0, int((y0 - die[1]) * args.scale)), min(height, int((y1 - die[1]) * args.scale) + 1)):
        line = pixels[height - 1 - row]
        for column in range(max(0, int((x0 - die[0]) * args.scale)), min(width, int((x1 - die[0]) * args.scale) + 1)):
            line[column] = colour


for x, y, w, h in macros:
    fill(x, y, x + w, y + h, (225, 225, 225))
for x0, y0, x1, y1, congestion in sorted(edges, key=lambda edge: edge[4]):
    share = min(1.0, (congestion - 1) / 7.0)
    fill(x0, y0, x1, y1, (255, int(230 * (1 - share)), 0))

with tempfile.NamedTemporaryFile(suffix=".ppm") as image:
    image.write(b"P6 %d %d 255\n" % (width, height))
    image.write(bytes(value for line in pixels for colour in line for value in colour))
    image.flush()
    subprocess.run(["convert", image.name, args.out], check=True)
print(f"{args.out}: {len(edges)} overflowing gcell edges, {len(macros)} macros")
