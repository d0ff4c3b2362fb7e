#!/usr/bin/env python3
"""Changed cones of an ECO, cut at nets that the routed base already has, and their cells for the spare mapping."""

import argparse
import hashlib
import random
import re
import sys
from collections import defaultdict

WIDTH = 4096
MASK = (1 << WIDTH) - 1
# A net whose signature has fewer ones (or zeros) than this is too rare an
# event to be matched by simulation alone, so the cone goes on through it
MIN_EVENTS = 16
HELD = {"scan_en": 0, "test_mode": 0}


# Liberty

def liberty_cells(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            body = group_body(text, match.end() - 1)
            cells[name] = parse_cell(body)
    return cells


def group_body(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    raise ValueError("unbalanced Liberty group")


def top_groups(body):
    """(kind, argument, body) of the groups directly inside body."""
    groups = []
    index = 0
    pattern = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{')
    while True:
        match = pattern.search(body, index)
        if not match:
            break
        inner = group_body(body, match.end() - 1)
        groups.append((match.group(1), match.group(2).strip().strip('"'), inner))
        index = match.end() + len(inner) + 1
    return groups


def attribute(body, name):
    # attributes of this level only: remove nested groups first
    flat = re.sub(r'\{[^{}]*\}', '', body)
    while re.search(r'\{[^{}]*\}', flat):
        flat = re.sub(r'\{[^{}]*\}', '', flat)
    match = re.search(r'\b' + name + r'\s*:\s*"?([^";\n]*)"?\s*;', flat)
    return match.group(1).strip() if match else None


def parse_cell(body):
    cell = {"inputs": [], "outputs": {}, "ff": None, "latch": False, "buses": {}, "gate": False}
    if attribute(body, "clock_gating_integrated_cell"):
        cell["gate"] = True
    for kind, argument, inner in top_groups(body):
        if kind == "pin":
            direction = attribute(inner, "direction")
            if direction == "input":
                cell["inputs"].append(argument)
            elif direction in ("output", "inout"):
                cell["outputs"][argument] = attribute(inner, "function")
        elif kind == "bus":
            bus_type = attribute(inner, "bus_type")
            direction = attribute(inner, "direction")
            cell["buses"][argument] = (bus_type, direction)
            for sub_kind, sub_argument, sub_inner in top_groups(inner):
                if sub_kind == "pin" and direction is None:
                    cell["buses"][argument] = (bus_type, attribute(sub_inner, "direction"))
        elif kind == "ff":
            states = [name.strip().strip('"') for name in argument.split(",")]
            cell["ff"] = {
                "states": states,
                "next": attribute(inner, "next_state"),
                "clock": attribute(inner, "clocked_on"),
                "clear": attribute(inner, "clear"),
                "preset": attribute(inner, "preset"),
            }
        elif kind in ("latch", "statetable"):
            cell["latch"] = True
    return cell


def bus_widths(paths):
    """Bus widths of the macros' Liberty, by type name."""
    widths = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'type\s*\(\s*"?(\w+)"?\s*\)\s*\{([^}]*)\}', text):
            width = re.search(r'bit_width\s*:\s*(\d+)', match.group(2))
            if width:
                widths[match.group(1)] = int(width.group(1))
    return widths


class Expression:
    """Liberty function: ! and ' (not) bind first, then ^, then & * and space, then | +."""

    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_]\w*|[!&|^*+()']|1|0", text)
        self.position = 0
        self.tree = self.or_expression()

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def or_expression(self):
        terms = [self.and_expression()]
        while self.peek() in ("|", "+"):
            self.take()
            terms.append(self.and_expression())
        return ("or", terms) if len(terms) > 1 else terms[0]

    def and_expression(self):
        terms = [self.xor_expression()]
        while self.peek() is not None and self.peek() not in ("|", "+", ")"):
            if self.peek() in ("&", "*"):
                self.take()
            terms.append(self.xor_expression())
        return ("and", terms) if len(terms) > 1 else terms[0]

    def xor_expression(self):
        terms = [self.unary()]
        while self.peek() == "^":
            self.take()
            terms.append(self.unary())
        return ("xor", terms) if len(terms) > 1 else terms[0]

    def unary(self):
        if self.peek() == "!":
            self.take()
            return ("not", [self.unary()])
        node = self.primary()
        while self.peek() == "'":
            self.take()
            node = ("not", [node])
        return node

    def primary(self):
        token = self.take()
        if token == "(":
            node = self.or_expression()
            if self.take() != ")":
                raise ValueError("unbalanced function")
            return node
        if token in ("0", "1"):
            return ("const", token)
        return ("name", token)

    def emit(self, node, name, style):
        kind, value = node
        if kind == "name":
            return name(value)
        if kind == "const":
            if style == "python":
                return "MASK" if value == "1" else "0"
            return "1'b" + value
        parts = [self.emit(child, name, style) for child in value]
        if kind == "not":
            return "(MASK^%s)" % parts[0] if style == "python" else "(~%s)" % parts[0]
        operator = {"or": "|", "and": "&", "xor": "^"}[kind]
        return "(" + operator.join(parts) + ")"

    def names(self, node=None):
        node = node or self.tree
        kind, value = node
        if kind == "name":
            return {value}
        if kind == "const":
            return set()
        return set().union(*(self.names(child) for child in value))


def python_expression(function):
    expression = Expression(function)
    return expression.emit(expression.tree, lambda name: "v[%r]" % name, "python")


def verilog_expression(function, names):
    expression = Expression(function)
    return expression.emit(expression.tree, lambda name: names[name], "verilog")


# Netlists

def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return re.findall(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ_]+|\d+|\S", text)


def net_name(token):
    return token[1:] if token.startswith("\\") else token


class Netlist:
    def __init__(self, path, cells, widths):
        self.inputs = []
        self.outputs = []
        self.instances = {}  # name -> (cell, {pin: net})
        self.assigns = []  # (left, right)
        self.parse(path, cells, widths)

    def parse(self, path, cells, widths):
        tokens = tokens_of(open(path).read())
        index = 0
        ranges = {}
        count = len(tokens)
        while index < count:
            token = tokens[index]
            if token in ("input", "output", "inout", "wire"):
                kind = token
                index += 1
                bits = None
                if tokens[index] == "[":
                    high = int(tokens[index + 1])
                    low = int(tokens[index + 3])
                    bits = (high, low)
                    index += 5
                while tokens[index] != ";":
                    if tokens[index] != ",":
                        name = net_name(tokens[index])
                        names = [name] if bits is None else [
                            "%s[%d]" % (name, bit) for bit in range(min(bits), max(bits) + 1)]
                        if bits is not None:
                            ranges[name] = bits
                        if kind == "input":
                            self.inputs.extend(names)
                        elif kind == "output":
                            self.outputs.extend(names)
                    index += 1
                index += 1
            elif token == "assign":
                semicolon = tokens.index(";", index)
                body = tokens[index + 1:semicolon]
                equal = body.index("=")
                left = self.bits(body[:equal], ranges)
                right = self.bits(body[equal + 1:], ranges)
                for pair in zip(left, right):
                    self.assigns.append(pair)
                index = semicolon + 1
            elif token in cells and index + 2 < count:
                cell = cells[token]
                name = net_name(tokens[index + 1])
                semicolon = tokens.index(";", index)
                body = tokens[index + 3:semicolon - 1]
                pins = {}
                position = 0
                while position < len(body):
                    if body[position] == ".":
                        pin = body[position + 1]
                        depth = 0
                        start = position + 3
                        end = start
                        while True:
                            if body[end] == "(":
                                depth += 1
                            elif body[end] == ")":
                                if depth == 0:
                                    break
                                depth -= 1
                            end += 1
                        expression = body[start:end]
                        if pin in cell["buses"]:
                            bus_type, direction = cell["buses"][pin]
                            width = widths.get(bus_type, 0)
                            values = self.bits(expression, ranges)
                            for offset, value in enumerate(values):
                                pins["%s[%d]" % (pin, len(values) - 1 - offset)] = value
                        elif expression:
                            pins[pin] = self.bits(expression, ranges)[0]
                        position = end + 1
                    else:
                        position += 1
                self.instances[name] = (token, pins)
                index = semicolon + 1
            else:
                index += 1

    @staticmethod
    def bits(expression, ranges):
        out = []
        parts = [token for token in expression if token not in ("{", "}")]
        chunk = []
        for token in parts + [","]:
            if token == ",":
                if chunk:
                    if len(chunk) == 1:
                        name = net_name(chunk[0])
                        if re.match(r"^\d+'b", name):
                            digits = name.split("'b")[1]
                            out.extend("1'b" + digit for digit in digits)
                        elif name in ranges:
                            high, low = ranges[name]
                            step = -1 if high >= low else 1
                            out.extend("%s[%d]" % (name, bit) for bit in range(high, low + step, step))
                        else:
                            out.append(name)
                    elif chunk[1] == "[" and ":" in chunk:
                        name = net_name(chunk[0])
                        high, low = int(chunk[2]), int(chunk[4])
                        step = -1 if high >= low else 1
                        out.extend("%s[%d]" % (name, bit) for bit in range(high, low + step, step))
                    elif chunk[1] == "[":
                        out.append("%s[%s]" % (net_name(chunk[0]), chunk[2]))
                    else:
                        out.append(net_name(chunk[0]))
                chunk = []
            else:
                chunk.append(token)
        return out


def seeded(name):
    digest = hashlib.sha256(name.encode()).digest()
    return random.Random(int.from_bytes(digest[:8], "little")).getrandbits(WIDTH)


class Model:
    """Signatures of every net of a netlist, registers and macros cut open."""

    def __init__(self, netlist, cells, fixed=None, states=None):
        self.fixed = fixed or {}
        self.states = states or {}
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.value = {}
        self.alias = {}
        self.compiled = {}
        for left, right in netlist.assigns:
            self.alias[left] = right
        for name, (cell_name, pins) in netlist.instances.items():
            cell = cells[cell_name]
            for pin, net in pins.items():
                base_pin = pin.split("[")[0]
                if pin in cell["outputs"] or (base_pin in cell["buses"] and cell["buses"][base_pin][1] == "output"):
                    self.driver[net] = (name, pin)
        self.evaluate()

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 100:
            net = self.alias[net]
            seen += 1
        return net

    def source(self, name):
        if name in HELD:
            return MASK if HELD[name] else 0
        if name in self.fixed:
            return self.fixed[name]
        return seeded(name)

    def function(self, cell_name, pin):
        key = (cell_name, pin)
        if key not in self.compiled:
            function = self.cells[cell_name]["outputs"].get(pin)
            self.compiled[key] = eval("lambda v, MASK: " + python_expression(function)) if function else None
        return self.compiled[key]

    def evaluate(self):
        value = self.value
        for net in self.netlist.inputs:
            value[net] = self.source(net)
        pending = []
        for name, (cell_name, pins) in self.netlist.instances.items():
            cell = self.cells[cell_name]
            if cell["ff"] or cell["latch"] or cell["gate"]:
                state = self.source(self.states.get(name, name) + "/IQ")
                for pin, net in pins.items():
                    if pin in cell["outputs"]:
                        function = cell["outputs"][pin] or "IQ"
                        if cell["ff"] and function == cell["ff"]["states"][1]:
                            value[net] = MASK ^ state
                        elif cell["ff"] and function == cell["ff"]["states"][0]:
                            value[net] = state
                        else:
                            value[net] = self.source(name + "/" + pin)
            elif cell["buses"] or not cell["outputs"]:
                for pin, net in pins.items():
                    base_pin = pin.split("[")[0]
                    if base_pin in cell["buses"] and cell["buses"][base_pin][1] == "output":
                        value[net] = self.source(name + "/" + pin)
            else:
                pending.append(name)
        for net in ("1'b0", "1'b1", "1'bx", "1'bz"):
            value[net] = MASK if net == "1'b1" else 0

        # Combinational cells in order of their inputs
        sys.setrecursionlimit(10000)
        done = set()
        for start in pending:
            if start in done:
                continue
            stack = [(start, False)]
            while stack:
                name, expanded = stack.pop()
                if name in done:
                    continue
                cell_name, pins = self.netlist.instances[name]
                cell = self.cells[cell_name]
                if not expanded:
                    stack.append((name, True))
                    for pin in cell["inputs"]:
                        net = self.resolve(pins.get(pin, "1'b0"))
                        if net not in value and net in self.driver:
                            driver = self.driver[net][0]
                            if driver not in done:
                                stack.append((driver, False))
                    continue
                inputs = {}
                for pin in cell["inputs"]:
                    net = self.resolve(pins.get(pin, "1'b0"))
                    if net not in value:
                        value[net] = self.source("undriven/" + net)
                    inputs[pin] = value[net]
                for pin in cell["outputs"]:
                    if pin in pins:
                        value[pins[pin]] = self.function(cell_name, pin)(inputs, MASK)
                done.add(name)
        for left, right in self.netlist.assigns:
            if left not in value:
                value[left] = value.get(self.resolve(right), self.source("undriven/" + right))

    def net_value(self, net):
        net = self.resolve(net)
        if net not in self.value:
            self.value[net] = self.source("undriven/" + net)
        return self.value[net]

    def pin_value(self, instance, pin):
        cell_name, pins = self.netlist.instances[instance]
        return self.net_value(pins.get(pin, "1'b0"))

    def next_state(self, instance, state=None):
        cell_name, pins = self.netlist.instances[instance]
        ff = self.cells[cell_name]["ff"]
        values = {pin: self.net_value(pins.get(pin, "1'b0")) for pin in self.cells[cell_name]["inputs"]}
        values[ff["states"][0]] = self.source(self.states.get(instance, instance) + "/IQ") if state is None else state
        values[ff["states"][1]] = MASK ^ values[ff["states"][0]]
        return eval(python_expression(ff["next"]), {"v": values, "MASK": MASK})

    def value_with(self, net, overrides, memo=None):
        """Value of a net with some nets held, its cone evaluated again."""
        memo = {} if memo is None else memo
        net = self.resolve(net)
        if net in overrides:
            return overrides[net]
        if net in memo:
            return memo[net]
        if net not in self.driver:
            return self.net_value(net)
        instance, pin = self.driver[net]
        cell_name, pins = self.netlist.instances[instance]
        cell = self.cells[cell_name]
        if cell["ff"] or cell["latch"] or cell["gate"] or cell["buses"]:
            return self.net_value(net)
        inputs = {input_pin: self.value_with(pins.get(input_pin, "1'b0"), overrides, memo)
                  for input_pin in cell["inputs"]}
        memo[net] = self.function(cell_name, pin)(inputs, MASK)
        return memo[net]

    def held_next_state(self, instance, state):
        """Next state with the register's own outputs held at state."""
        cell_name, pins = self.netlist.instances[instance]
        cell = self.cells[cell_name]
        ff = cell["ff"]
        overrides = {}
        for pin, net in pins.items():
            if cell["outputs"].get(pin) == ff["states"][0]:
                overrides[self.resolve(net)] = state
            elif cell["outputs"].get(pin) == ff["states"][1]:
                overrides[self.resolve(net)] = MASK ^ state
        memo = {}
        values = {pin: self.value_with(pins.get(pin, "1'b0"), overrides, memo) for pin in cell["inputs"]}
        values[ff["states"][0]] = state
        values[ff["states"][1]] = MASK ^ state
        return eval(python_expression(ff["next"]), {"v": values, "MASK": MASK})

    def async_value(self, instance, which):
        cell_name, pins = self.netlist.instances[instance]
        expression = self.cells[cell_name]["ff"][which]
        if not expression:
            return 0
        values = {pin: self.net_value(pins.get(pin, "1'b0")) for pin in self.cells[cell_name]["inputs"]}
        return eval(python_expression(expression), {"v": values, "MASK": MASK})


def events(signature):
    ones = bin(signature).count("1")
    return min(ones, WIDTH - ones)


def diff(arguments):
    cells = liberty_cells(arguments.liberty)
    widths = bus_widths(arguments.liberty)
    base_netlist = Netlist(arguments.base, cells, widths)
    new_netlist = Netlist(arguments.new, cells, widths)

    # A register of a patched base may stand on a spare that kept its name: it
    # is known by its output net
    base_by_output = {}
    for name, (cell_name, pins) in base_netlist.instances.items():
        if cells[cell_name]["ff"] and "Q" in pins:
            base_by_output[pins["Q"]] = name
    same = {}
    for name, (cell_name, pins) in new_netlist.instances.items():
        if cells[cell_name]["ff"] and name not in base_netlist.instances and pins.get("Q") in base_by_output:
            same[name] = base_by_output[pins["Q"]]
    if arguments.registers:
        for line in open(arguments.registers):
            if line.split():
                name, spare = line.split()
                same[name] = spare
    base = Model(base_netlist, cells, states={base_name: name for name, base_name in same.items()})
    new = Model(new_netlist, cells)
    base_name = lambda name: same.get(name, name)
    report = open(arguments.out + "/diff.txt", "w")

    def say(line):
        print(line)
        report.write(line + "\n")

    say("base: %d cells, new: %d cells" % (len(base.netlist.instances), len(new.netlist.instances)))

    # Base nets by signature, rare ones left out
    by_signature = defaultdict(list)
    for net, signature in base.value.items():
        if net.startswith("1'b") or net.startswith("spare_") or events(signature) < MIN_EVENTS:
            continue
        if net in base.driver:
            driver_cell = base.netlist.instances[base.driver[net][0]][0]
            if "clk" in driver_cell or "dlclkp" in driver_cell:
                continue
        by_signature[signature].append(net)

    # Registers of the new netlist only
    new_registers = [name for name, (cell_name, pins) in sorted(new.netlist.instances.items())
                     if cells[cell_name]["ff"] and base_name(name) not in base.netlist.instances]

    # A new register that only ever holds its reset value is a constant, as the
    # base's synthesis may have made it
    constants = {}
    fixed = {}
    for name in list(new_registers):
        cell_name, pins = new.netlist.instances[name]
        ff = cells[cell_name]["ff"]
        if new.held_next_state(name, 0) == 0 and ff["clear"] and not ff["preset"]:
            constant = "1'b0"
        elif new.held_next_state(name, MASK) == MASK and ff["preset"] and not ff["clear"]:
            constant = "1'b1"
        else:
            continue
        new_registers.remove(name)
        fixed[name + "/IQ"] = 0 if constant == "1'b0" else MASK
        for pin, net in pins.items():
            if cells[cell_name]["outputs"].get(pin) == ff["states"][0]:
                constants[new.resolve(net)] = constant
            elif cells[cell_name]["outputs"].get(pin) == ff["states"][1]:
                constants[new.resolve(net)] = "1'b1" if constant == "1'b0" else "1'b0"
        say("register %s holds %s, so it is taken as that constant" % (name, constant))
    if fixed:
        new = Model(new.netlist, cells, fixed)

    # Nets behind a new register: random simulation alone can miss their
    # difference (a new status bit behind a one-hot read select), so they
    # never match a base net, and an endpoint behind one has changed
    loads = defaultdict(list)
    for name, (cell_name, pins) in new.netlist.instances.items():
        for pin in cells[cell_name]["inputs"]:
            if pin in pins:
                loads[new.resolve(pins[pin])].append(name)
    for left, right in new.netlist.assigns:
        loads[new.resolve(right)].append(("assign", left))
    tainted = set()
    stack = []
    for name in new_registers:
        cell_name, pins = new.netlist.instances[name]
        stack.extend(new.resolve(net) for pin, net in pins.items() if pin in cells[cell_name]["outputs"])
    while stack:
        net = stack.pop()
        if net in tainted:
            continue
        tainted.add(net)
        for load in loads.get(net, []):
            if isinstance(load, tuple):
                stack.append(load[1])
                continue
            cell_name, pins = new.netlist.instances[load]
            cell = cells[cell_name]
            if cell["ff"] or cell["latch"] or cell["gate"] or cell["buses"]:
                continue
            stack.extend(new.resolve(net) for pin, net in pins.items() if pin in cell["outputs"])

    # Changed endpoints: register next state and asynchronous pins, output ports, macro inputs, gate enables
    targets = []

    def changed_pin(name, pin):
        net = new.resolve(new.netlist.instances[name][1].get(pin, "1'b0"))
        return net in tainted or new.net_value(net) != base.pin_value(name, pin)

    for name, (cell_name, pins) in sorted(new.netlist.instances.items()):
        cell = cells[cell_name]
        if cell["ff"]:
            if name in new_registers or name + "/IQ" in fixed:
                continue
            base_cell = cells[base.netlist.instances[base_name(name)][0]]
            if not base_cell["ff"]:
                raise SystemExit("%s is a register in the new netlist only" % name)
            used = Expression(cell["ff"]["next"]).names()
            if new.next_state(name) != base.next_state(base_name(name)) or \
                    any(new.resolve(pins.get(pin, "1'b0")) in tainted for pin in used if pin in pins):
                targets.append(("next", name))
            for which in ("clear", "preset"):
                if new.async_value(name, which) != base.async_value(base_name(name), which):
                    raise SystemExit("%s: its %s changed, which the ECO does not rewire" % (name, which))
        elif cell["buses"] or cell["gate"]:
            if name not in base.netlist.instances:
                raise SystemExit("%s: a new macro or clock gate cannot be made from spares" % name)
            for pin in pins:
                base_pin = pin.split("[")[0]
                if pin in cell["inputs"] or (base_pin in cell["buses"] and cell["buses"][base_pin][1] == "input"):
                    if changed_pin(name, pin):
                        targets.append(("pin", name, pin))
    for port in new.netlist.outputs:
        if port.startswith("scan_out"):
            continue
        if new.resolve(port) in tainted or new.net_value(port) != base.net_value(port):
            targets.append(("port", port))
    for name in base.netlist.instances:
        if cells[base.netlist.instances[name][0]]["ff"] and name not in new.netlist.instances \
                and name not in same.values() and not name.startswith("spare_"):
            say("register %s is in the base only; it is left as it is" % name)

    say("changed: %d endpoints, %d new registers" % (len(targets), len(new_registers)))
    for target in targets:
        say("  changed " + " ".join(target[:3]))
    for name in new_registers:
        say("  new register %s (%s)" % (name, new.netlist.instances[name][0]))
    if arguments.expect_none:
        if targets or new_registers:
            raise SystemExit("ECO CHECK FAIL: the netlists differ")
        say("ECO CHECK PASS: no register, port or macro pin differs")
        return

    # Cones, cut at base nets
    inputs = {}  # new net -> input name
    input_nets = {}  # input name -> base candidates or a spare register
    gates = {}  # new instance -> cell
    lines = []
    outputs = []
    names = {}
    by_function = {}

    def wire(net):
        if net not in names:
            names[net] = "w%d" % len(names)
        return names[net]

    def frontier(net):
        net = new.resolve(net)
        net = constants.get(net, net)
        if net in ("1'b0", "1'b1"):
            return net
        if net in names:
            return names[net]
        signature = new.net_value(net)
        candidates = [] if net in tainted else by_signature.get(signature, [])
        if candidates:
            if net in candidates:
                candidates = [net] + [other for other in candidates if other != net]
            name = "in%d" % len(input_nets)
            names[net] = name
            input_nets[name] = ("net", candidates)
            return name
        if net not in tainted and events(signature) >= MIN_EVENTS and (MASK ^ signature) in by_signature:
            names[net] = "(~%s)" % base_input(MASK ^ signature)
            return names[net]
        if net not in new.driver:
            raise SystemExit("net %s has no driver and no equal in the base" % net)
        instance, pin = new.driver[net]
        cell_name, pins = new.netlist.instances[instance]
        cell = cells[cell_name]
        if cell["ff"]:
            if instance not in new_registers:
                raise SystemExit("register %s has no equal output in the base" % instance)
            name = "in%d" % len(input_nets)
            names[net] = name
            input_nets[name] = ("register", [instance, pin])
            return name
        if cell["buses"] or cell["latch"] or cell["gate"]:
            raise SystemExit("net %s comes from %s, which has no equal in the base" % (net, instance))
        own = wire(net)
        lines.append("  assign %s = %s;" % (own, cell_expression(instance, pin)))
        gates[instance] = cell_name
        return own

    def base_input(signature):
        if signature not in by_function:
            name = "in%d" % len(input_nets)
            by_function[signature] = name
            input_nets[name] = ("net", by_signature[signature])
        return by_function[signature]

    # A part of a cell's function that a base net already computes, or its
    # complement, is taken from that net: the cell then needs fewer of its
    # inputs, which may lie far off (a provisioning bit from the APB region
    # where the base has the OR of it beside the register)
    def cell_expression(instance, pin):
        cell_name, pins = new.netlist.instances[instance]
        cell = cells[cell_name]
        expression = Expression(cell["outputs"][pin])
        values = {name: new.net_value(pins.get(name, "1'b0")) for name in cell["inputs"]}
        behind_new = {name for name in cell["inputs"] if new.resolve(pins.get(name, "1'b0")) in tainted}

        def render(node, top):
            kind, value = node
            if kind == "name":
                return frontier(pins.get(value, "1'b0"))
            if kind == "const":
                return "1'b" + value
            if not top and kind != "not" and not (expression.names(node) & behind_new):
                signature = eval(expression.emit(node, lambda name: "v[%r]" % name, "python"),
                                 {"v": values, "MASK": MASK})
                if events(signature) >= MIN_EVENTS:
                    if signature in by_signature:
                        return base_input(signature)
                    if (MASK ^ signature) in by_signature:
                        return "(~%s)" % base_input(MASK ^ signature)
            parts = [render(child, False) for child in value]
            if kind == "not":
                return "(~%s)" % parts[0]
            return "(" + {"or": "|", "and": "&", "xor": "^"}[kind].join(parts) + ")"

        return render(expression.tree, True)

    def function_of(instance, expression_kind):
        cell_name, pins = new.netlist.instances[instance]
        cell = cells[cell_name]
        ff = cell["ff"]
        used = Expression(ff["next"]).names()
        pin_names = {pin: frontier(pins.get(pin, "1'b0")) for pin in cell["inputs"] if pin in used}
        if ff["states"][0] in used:
            q_net = next((net for pin, net in pins.items() if cell["outputs"].get(pin) == ff["states"][0]), None)
            pin_names[ff["states"][0]] = frontier(q_net) if q_net else frontier(instance + "/IQ")
        return verilog_expression(ff["next"], pin_names)

    map_lines = []
    for target in targets:
        output = "out%d" % len(outputs)
        if target[0] == "next":
            expression = function_of(target[1], "next")
            map_lines.append("target %s register %s" % (output, target[1]))
        elif target[0] == "pin":
            expression = frontier(new.netlist.instances[target[1]][1][target[2]])
            map_lines.append("target %s pin %s %s" % (output, target[1], target[2]))
        else:
            expression = frontier(target[1])
            map_lines.append("target %s port %s" % (output, target[1]))
        lines.append("  assign %s = %s;" % (output, expression))
        outputs.append(output)
    for instance in new_registers:
        cell_name, pins = new.netlist.instances[instance]
        cell = cells[cell_name]
        ff = cell["ff"]
        if ff["preset"]:
            raise SystemExit("%s has a preset; spare flops have a clear only" % instance)
        output = "out%d" % len(outputs)
        lines.append("  assign %s = %s;" % (output, function_of(instance, "next")))
        outputs.append(output)
        clear = "high"
        if ff["clear"]:
            clear_pin = re.findall(r"\w+", ff["clear"])[0]
            clear = frontier(pins[clear_pin])
            if not ff["clear"].startswith("!"):
                raise SystemExit("%s: an active-high clear needs an inverter of its own" % instance)
        clock_pin = re.findall(r"\w+", ff["clock"])[0]
        clock = clock_port(new, pins[clock_pin])
        q_net = next((net for pin, net in pins.items() if cell["outputs"].get(pin) == ff["states"][0]), "")
        map_lines.append("register %s %s %s %s %s" % (instance, output, clear, clock, q_net))

    for name, (kind, values) in input_nets.items():
        map_lines.append("input %s %s %s" % (name, kind, " ".join(values[:arguments.candidates])))
    with open(arguments.out + "/cone.map", "w") as file:
        file.write("\n".join(map_lines) + "\n")
    with open(arguments.out + "/cone.v", "w") as file:
        ports = list(input_nets) + outputs
        file.write("// Changed cones, cut at nets of the base (eco_cones.py diff)\n")
        file.write("module eco_cone (%s);\n" % ", ".join(ports))
        for name in input_nets:
            file.write("  input %s;\n" % name)
        for name in outputs:
            file.write("  output %s;\n" % name)
        for net, name in names.items():
            if name.startswith("w"):
                file.write("  wire %s;\n" % name)
        file.write("\n".join(lines) + "\nendmodule\n")
    say("cones: %d gates of the new netlist, %d inputs from the base, %d outputs" %
        (len(gates), len(input_nets), len(outputs)))
    for name, (kind, values) in input_nets.items():
        say("  %s %s %s%s" % (name, kind, values[0], " (+%d equal)" % (len(values) - 1) if len(values) > 1 else ""))


def clock_port(model, net):
    """Input port behind a clock net, through buffers; a gated clock is refused."""
    for depth in range(64):
        net = model.resolve(net)
        if net in model.netlist.inputs:
            return net
        if net not in model.driver:
            raise SystemExit("clock net %s has no driver" % net)
        instance, pin = model.driver[net]
        cell_name, pins = model.netlist.instances[instance]
        cell = model.cells[cell_name]
        if cell["gate"]:
            raise SystemExit("a new register behind clock gate %s needs the gate's enable on a mux2" % instance)
        if len(cell["inputs"]) != 1:
            raise SystemExit("clock net %s comes from %s" % (net, instance))
        net = pins[cell["inputs"][0]]
    raise SystemExit("clock net %s: no port found" % net)


def cells_command(arguments):
    cells = liberty_cells(arguments.liberty)
    netlist = Netlist(arguments.netlist, cells, {})
    with open(arguments.out, "w") as file:
        for left, right in netlist.assigns:
            file.write("assign %s %s\n" % (left, right))
        for name, (cell_name, pins) in sorted(netlist.instances.items()):
            cell = cells[cell_name]
            connections = []
            for pin, net in sorted(pins.items()):
                direction = "out" if pin in cell["outputs"] else "in"
                connections.append("%s %s %s" % (pin, direction, net))
            file.write("cell %s %s %s\n" % (name, cell_name, " ".join(connections)))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("diff")
    command.add_argument("--liberty", nargs="+", required=True)
    command.add_argument("--base", required=True)
    command.add_argument("--new", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--candidates", type=int, default=64)
    command.add_argument("--registers", help="new registers and the spares that hold them, a pair a line")
    command.add_argument("--expect-none", action="store_true",
                         help="only compare, and fail if anything differs (a patched base against the new netlist)")
    command = commands.add_parser("cells")
    command.add_argument("--liberty", nargs="+", required=True)
    command.add_argument("--netlist", required=True)
    command.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if arguments.command == "diff":
        diff(arguments)
    else:
        cells_command(arguments)


if __name__ == "__main__":
    main()
