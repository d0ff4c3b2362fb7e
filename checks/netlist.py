"""Reader of a flat gate-level netlist: cells, net drivers and net loads."""
import re
from collections import defaultdict

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO"}


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def is_output(pin):
    return pin in OUTPUT_PINS or pin.startswith("dout")


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    inputs = set()
    for names in re.findall(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);", body, re.M):
        high, low, name = names
        if high:
            inputs.update(f"{name}[{i}]" for i in range(int(low), int(high) + 1))
        else:
            inputs.add(name)
    cells = {}
    drivers = {}
    loads = defaultdict(list)
    instance = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
    pin = re.compile(r"\.(\w+)\((.*?)\)(?=\s*[,)]|\s*$)", re.S)
    for match in instance.finditer(body):
        master, name, pins = match.group(1), net_name(match.group(2)), match.group(3)
        connections = {p: net_name(n) for p, n in pin.findall(pins) if n.strip()}
        cells[name] = (master, connections)
        for p, n in connections.items():
            if is_output(p):
                drivers[n] = (name, p)
            else:
                loads[n].append((name, p))
    for target, source in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\\\S+|\S+)\s*;", body, re.M):
        drivers[net_name(target)] = ("assign", net_name(source))
        loads[net_name(source)].append(("assign", net_name(target)))
    return inputs, cells, drivers, loads
