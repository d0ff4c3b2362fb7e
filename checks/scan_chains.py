#!/usr/bin/env python3
"""Trace the scan chains of a flat netlist and hold them to the stitching's plan."""
import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict

from netlist import read_netlist

CLOCK_PORTS = ["core_clk", "otn_rx_clk", "otn_tx_clk", "apb_clk"]
CHAINS = 16
SCAN_FLOP = re.compile(r"sky130_fd_sc_hd__s(e?)df[a-z]*_\d+$")
LATCH = re.compile(r"sky130_fd_sc_hd__dlx[a-z]*_\d+$")
BUFFER = re.compile(r"sky130_fd_sc_hd__(buf|bufbuf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")
INVERTER = re.compile(r"sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_\d+$")
CLOCK_GATE = re.compile(r"sky130_fd_sc_hd__(sdlclkp|dlclkp)_\d+$")


def clock_port(cells, drivers, net):
    """Clock port behind a net and the number of inversions on the way."""
    inversions = 0
    for _ in range(64):
        if net in CLOCK_PORTS:
            return net, inversions
        driver = drivers.get(net)
        if driver is None:
            return None, inversions
        if driver[0] == "assign":
            net = driver[1]
            continue
        master, pins = cells[driver[0]]
        if INVERTER.match(master):
            inversions += 1
            net = pins["A"]
        elif BUFFER.match(master):
            net = pins["A"]
        elif CLOCK_GATE.match(master):
            net = pins["CLK"]
        else:
            return None, inversions
    return None, inversions


def next_stages(cells, loads, net):
    """Scan inputs and scan outputs reached from a net through buffers and inverters."""
    found = []
    todo = [(net, 0)]
    seen = set()
    while todo:
        net, inversions = todo.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        if re.fullmatch(r"scan_out\[\d+\]", net):
            found.append(("port", net, inversions))
        for name, pin in loads.get(net, []):
            if name == "assign":
                todo.append((pin, inversions))
                continue
            master, pins = cells[name]
            if SCAN_FLOP.match(master) and pin == "SCD":
                found.append(("flop", name, inversions))
            elif LATCH.match(master) and pin == "D":
                found.append(("latch", name, inversions))
            elif BUFFER.match(master) and pin == "A":
                todo.append((pins.get("X"), inversions))
            elif INVERTER.match(master) and pin == "A":
                todo.append((pins.get("Y"), inversions + 1))
    return found


def planned_chains(settings):
    script = (f"source {settings}; puts $scan_chain_limit;"
              " dict for {port indices} $scan_chains {puts \"$port $indices\"}")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True,
                            env={**os.environ, "FLOW_HOME": "", "PDK_ROOT": "", "ODUSAR_VIEWS": ""})
    if result.returncode != 0:
        sys.exit(f"scan chains: cannot read {settings}: {result.stderr}")
    limit, *lines = result.stdout.strip().split("\n")
    plan = {}
    for line in lines:
        port, *indices = line.split()
        plan[port] = [int(i) for i in indices]
    return int(limit), plan


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--out", required=True, help="chain table for the shift bench")
    args = parser.parse_args()
    _, cells, drivers, loads = read_netlist(args.netlist)
    errors = []

    # Scan flops by clock domain
    domain = {}
    for name, (master, pins) in cells.items():
        if not SCAN_FLOP.match(master):
            continue
        port, inversions = clock_port(cells, drivers, pins.get("CLK", ""))
        if port is None:
            errors.append(f"{name}: clock pin reaches no clock port")
        elif inversions % 2:
            errors.append(f"{name}: clocked on the falling edge of {port}")
        domain[name] = port

    # Chains, from scan_in through SCD and Q to scan_out
    chains = []
    on_chain = {}
    for index in range(CHAINS):
        net = f"scan_in[{index}]"
        members = []
        latches = 0
        inversions = 0
        while True:
            stages = next_stages(cells, loads, net)
            if len(stages) != 1:
                errors.append(f"chain {index}: {len(stages)} next stages after {members[-1] if members else net}"
                              f" ({', '.join(s[1] for s in stages[:4])})")
                break
            kind, name, count = stages[0]
            inversions += count
            if kind == "port":
                if name != f"scan_out[{index}]":
                    errors.append(f"chain {index} ends on {name}")
                break
            if kind == "latch":
                latches += 1
                net = cells[name][1]["Q"]
                continue
            if name in on_chain:
                errors.append(f"{name} is on chain {on_chain[name]} and chain {index}")
                break
            on_chain[name] = index
            members.append(name)
            net = cells[name][1]["Q"]
        ports = sorted({domain.get(m) for m in members if domain.get(m)})
        chains.append((index, members, ports, latches, inversions))

    # Against the plan: each domain's flops cut into equal strips, in index order
    limit, plan = planned_chains(args.settings)
    per_domain = defaultdict(int)
    for port in domain.values():
        per_domain[port] += 1
    planned = {}
    for port, indices in plan.items():
        total = per_domain.get(port, 0)
        for k, index in enumerate(indices):
            planned[index] = (port, (k + 1) * total // len(indices) - k * total // len(indices))
    print(f"{'chain':>5} {'clock':<11} {'flops':>6} {'planned':>7} {'latches':>7} inverted")
    for index, members, ports, latches, inversions in chains:
        port, length = planned.get(index, ("none", 0))
        print(f"{index:5d} {'/'.join(ports) or '-':<11} {len(members):6d} {length:7d} {latches:7d} {inversions % 2}")
        if ports != [port]:
            errors.append(f"chain {index}: flops of {ports}, planned for {port}")
        if len(members) != length:
            errors.append(f"chain {index}: {len(members)} flops, planned {length}")
        if len(members) > limit:
            errors.append(f"chain {index}: {len(members)} flops, over the limit of {limit}")
    missing = [name for name in domain if name not in on_chain]
    print(f"scan flops {len(domain)}, on chains {len(on_chain)}")
    if missing:
        errors.append(f"{len(missing)} scan flops on no chain, such as {missing[:3]}")

    with open(args.out, "w") as table:
        for index, members, ports, latches, inversions in chains:
            clock = CLOCK_PORTS.index(ports[0]) if len(ports) == 1 else 0
            table.write(f"{index} {clock} {len(members)} {inversions % 2}\n")
    for error in errors:
        print(f"scan chains: {error}")
    if errors:
        sys.exit(1)


if __name__ == "__main__":
    main()
