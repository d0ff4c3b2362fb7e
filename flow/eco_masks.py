#!/usr/bin/env python3
# Masks that an ECO changed, by comparing its DEF with the base's

import argparse
import collections
import sys

from eco_def import Def, header_attribute, read_lef, split_entry, wire_shapes

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True)
parser.add_argument("--eco", required=True)
parser.add_argument("--nets", required=True, help="the nets that the ECO may reroute")
parser.add_argument("--lef", required=True, help="technology LEF")
parser.add_argument("--held", nargs="*", default=[], help="layers that must not change")
parser.add_argument("--out", required=True)
args = parser.parse_args()

widths, via_layers = read_lef([args.lef])
layer_order = []
for layers in via_layers.values():
    for layer in layers:
        if layer not in layer_order:
            layer_order.append(layer)
with open(args.nets) as nets_file:
    changed = {line.strip() for line in nets_file if line.strip()}


def net_shapes(design):
    """Shapes of every net's wiring, each as (layer, net, shape), and each net's text"""
    shapes = collections.Counter()
    texts = {}
    for name, begin, end in design.entries("NETS"):
        lines = design.lines[begin:end]
        texts[name] = "".join(lines)
        header, routing = split_entry(lines)
        rule = header_attribute(header, "NONDEFAULTRULE")
        for shape in wire_shapes(routing, widths, via_layers, design.ndr_widths.get(rule)):
            if shape[0] == "rect":
                shapes[(shape[1], name, shape[2:])] += 1
            else:
                for layer in via_layers[shape[1]]:
                    shapes[(layer, name, shape)] += 1
    return shapes, texts


def special_shapes(design):
    """Statements of the special nets, each on its layer and the layers of its via"""
    shapes = collections.Counter()
    for name, begin, end in design.entries("SPECIALNETS"):
        text = " ".join(design.lines[begin:end]).replace(";", " ")
        for statement in text.replace("+ ROUTED", "NEW").replace("+ FIXED", "NEW").replace("+ RECT", "NEW").split("NEW")[1:]:
            words = statement.split()
            layers = {words[0]}
            for word in words:
                layers.update(via_layers.get(word, []))
            for layer in layers:
                shapes[(layer, name, " ".join(words))] += 1
    return shapes


base = Def(args.base)
eco = Def(args.eco)
for design in (base, eco):
    via_layers.update(design.via_layers)

removed = collections.Counter()
added = collections.Counter()
base_shapes, base_texts = net_shapes(base)
eco_shapes, eco_texts = net_shapes(eco)
for shapes in (base_shapes, eco_shapes):
    shapes.update(special_shapes(base if shapes is base_shapes else eco))
for key, count in (base_shapes - eco_shapes).items():
    removed[key[0]] += count
for key, count in (eco_shapes - base_shapes).items():
    added[key[0]] += count

# The base layers change with any cell that is added, removed, moved or
# swapped, fill and taps too
def entry_lines(design, section):
    return {name: "".join(design.lines[begin:end]) for name, begin, end in design.entries(section)}


def differing(section):
    base_lines = entry_lines(base, section)
    eco_lines = entry_lines(eco, section)
    return sorted(name for name in set(base_lines) | set(eco_lines) if base_lines.get(name) != eco_lines.get(name))


cells_changed = len(differing("COMPONENTS"))
pins_changed = len(differing("PINS"))
outline_changed = [line for line in base.lines[:20] if line.startswith("DIEAREA")] != \
    [line for line in eco.lines[:20] if line.startswith("DIEAREA")]
rerouted = sorted(name for name in set(base_texts) | set(eco_texts)
                  if name not in changed and base_texts.get(name) != eco_texts.get(name))

faults = []
lines = ["%-8s %9s %9s" % ("mask", "removed", "added")]
for layer in layer_order:
    lines.append("%-8s %9d %9d" % (layer, removed[layer], added[layer]))
    if layer in args.held and removed[layer] + added[layer] > 0:
        faults.append("held mask %s changed: %d shapes removed, %d added" % (layer, removed[layer], added[layer]))
for layer in sorted(set(removed) | set(added)):
    if layer not in layer_order:
        faults.append("shapes on an unknown layer %s" % layer)
lines.append("%-8s %9d cells added, removed, moved or swapped" % ("base", cells_changed))
lines.append("changed masks: %s" % (" ".join(layer for layer in layer_order if removed[layer] + added[layer])
                                    + (" base" if cells_changed else "") or "none"))
lines.append("nets rerouted: %d of %d listed" % (
    sum(1 for name in changed if base_texts.get(name) != eco_texts.get(name)), len(changed)))
if cells_changed:
    faults.append("base layers changed: %d cells" % cells_changed)
if pins_changed:
    faults.append("pins changed: %d" % pins_changed)
if outline_changed:
    faults.append("the die area changed")
if rerouted:
    faults.append("%d nets outside the list changed: %s" % (len(rerouted), " ".join(rerouted[:10])))
lines.extend(faults)

with open(args.out, "w") as out:
    out.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if faults else 0)
