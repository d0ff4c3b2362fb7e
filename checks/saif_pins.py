#!/usr/bin/env python3
"""Move a simulator's net activity onto the driving cell pins, where OpenSTA reads it."""
import argparse
import re
import sys
from collections import defaultdict

from netlist import read_netlist


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("saif")
    parser.add_argument("--scope", default="odusar_tb dut")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    inputs, cells, drivers, _ = read_netlist(args.netlist)
    text = open(args.saif).read()

    # Header up to the design's scope, then its nets and the macros' own blocks
    scope = args.scope.split()
    position = 0
    for name in scope:
        match = re.compile(r"\(INSTANCE\s+" + re.escape(name) + r"\s*\n").search(text, position)
        if not match:
            sys.exit(f"saif pins: no scope {name} in {args.saif}")
        position = match.end()
    header = text[:text.index("(INSTANCE")]
    net_block = re.compile(r"\(NET\s*\n(.*?)\n\)\s*\n", re.S).match(text, position)
    if not net_block:
        sys.exit("saif pins: the scope has no NET block")
    macros = text[net_block.end():]
    for _ in range(len(scope) + 1):
        macros = macros.rstrip()
        macros = macros[:-1] if macros.endswith(")") else macros
    record = re.compile(r"^\((\S+)\s+(\(T0.*\))\)$")

    ports = []
    by_instance = defaultdict(list)
    undriven = 0
    for line in net_block.group(1).split("\n"):
        match = record.match(line.strip())
        if not match:
            continue
        net = unescape(match.group(1))
        if net in inputs:
            ports.append(f"({escape(net)} {match.group(2)})")
            continue
        driver = drivers.get(net)
        if driver is None or driver[0] == "assign":
            undriven += 1
            continue
        by_instance[driver[0]].append(f"({driver[1]} {match.group(2)})")

    with open(args.out, "w") as out:
        out.write(header)
        for name in scope:
            out.write(f"(INSTANCE {name}\n")
        out.write("(NET\n" + "\n".join(ports) + "\n)\n")
        for instance, pins in by_instance.items():
            out.write(f"(INSTANCE {escape(instance)}\n(NET\n" + "\n".join(pins) + "\n)\n)\n")
        out.write(macros.rstrip() + "\n")
        out.write(")\n" * len(scope) + ")\n")
    print(f"saif pins: {len(ports)} ports, {sum(map(len, by_instance.values()))} cell outputs,"
          f" {undriven} nets without a cell driver")


if __name__ == "__main__":
    main()
