#!/usr/bin/env python3
"""core_clk distribution budget at ss, from the kit's Liberty and extraction rules."""
import argparse
import math
import os
import re
import sys

PREFIX = "sky130_fd_sc_hd__"
TABLE_CELLS = [
    ("clkbuf_16", "A", "X"),
    ("clkbuf_8", "A", "X"),
    ("clkinv_16", "A", "Y"),
    ("clkinv_8", "A", "Y"),
    ("sdlclkp_4", "CLK", "GCLK"),
]
PORT_DRIVER = ("buf_4", "A", "X")
ROOT_BUFFER = ("clkbuf_16", "A", "X")
TABLE_SLEW = 0.15
TABLE_LOADS = [0.025, 0.05, 0.10, 0.15, 0.20]
SLEW_LIMITS = [0.15, 0.17]
BUDGET_SLEW = 0.15
LAYERS = ["met3", "met4"]

# Neighbours at this spacing on both sides, over a plane of the layer below
ROUTES = {"minimum": (1, 1), "double": (2, 2)}
BUDGET_ROUTE = "double"

# Plan geometry, in um
PIN_STUB = 30.0
TRUNK_LENGTH = 1270.0
ROOT_WIRE = 100.0
GATE_COUNT = 13
ROOT_BUFFERS = 2
GATE_WIRE = 10.0
BRANCH_LENGTH = 2100.0
LOCAL_TREE_NS = 1.2
AIM_NS = 3.6
LIMIT_NS = 4.0


class BudgetError(Exception):
    pass


def number(text, what):
    try:
        return float(text)
    except ValueError:
        raise BudgetError(f"cannot parse {what}: {text!r}") from None


def shown(path):
    for variable in ("PDK_ROOT", "FLOW_HOME"):
        root = os.environ.get(variable)
        if root and path.startswith(root.rstrip("/") + "/"):
            return f"${variable}" + path[len(root.rstrip("/")):]
    return path


# Liberty

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind, name=None):
        return [group for group in self.groups
                if group.kind == kind and (name is None or group.args[:1] == [name])]

    def attribute(self, name, what):
        if name not in self.attributes:
            raise BudgetError(f"{what}: no attribute {name}")
        return self.attributes[name]


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s{}():;,"]+|[{}():;,]')


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return [token[1:-1] if token.startswith('"') else token for token in TOKEN.findall(text)]


def parse_body(tokens, position, group):
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            return position + 1
        if token == ";":
            position += 1
            continue
        name = token
        position += 1
        if position >= len(tokens):
            break
        if tokens[position] == ":":
            if position + 1 >= len(tokens):
                raise BudgetError(f"Liberty: attribute {name} has no value")
            group.attributes[name] = tokens[position + 1]
            position += 2
        elif tokens[position] == "(":
            end = tokens.index(")", position)
            args = [item for item in tokens[position + 1:end] if item != ","]
            position = end + 1
            if position < len(tokens) and tokens[position] == "{":
                child = Group(name, args)
                position = parse_body(tokens, position + 1, child)
                group.groups.append(child)
            else:
                group.attributes[name] = args
        else:
            raise BudgetError(f"Liberty: unexpected {tokens[position]!r} after {name}")
    return position


def block_end(text, start):
    depth = 0
    for match in re.finditer(r'"(?:[^"\\]|\\.)*"|[{}]', text[start:]):
        if match.group() == "{":
            depth += 1
        elif match.group() == "}":
            depth -= 1
            if depth == 0:
                return start + match.end()
    raise BudgetError("Liberty: unbalanced braces")


class Liberty:
    def __init__(self, path):
        with open(path) as source:
            self.text = source.read()
        first_cell = re.search(r"\bcell\s*\(", self.text)
        if not first_cell:
            raise BudgetError(f"{path}: no cell")
        head = Group("file", [])
        parse_body(tokens_of(self.text[:first_cell.start()]), 0, head)
        libraries = head.find("library")
        if not libraries:
            raise BudgetError(f"{path}: no library group")
        self.library = libraries[0]
        self.name = self.library.args[0] if self.library.args else "?"
        self.templates = {group.args[0]: group for group in self.library.find("lu_table_template")}
        self.cells = {}

    def threshold(self, name):
        return number(self.library.attribute(name, "library"), name) / 100.0

    def cell(self, name):
        if name not in self.cells:
            match = re.search(r'\bcell\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(name), self.text)
            if not match:
                raise BudgetError(f"Liberty {self.name}: cell {name} not found")
            top = Group("file", [])
            parse_body(tokens_of(self.text[match.start():block_end(self.text, match.start())]), 0, top)
            self.cells[name] = top.groups[0]
        return self.cells[name]


class Table:
    def __init__(self, liberty, group, what):
        template_name = group.args[0] if group.args else ""
        template = liberty.templates.get(template_name)
        if template is None:
            raise BudgetError(f"{what}: template {template_name!r} not in the library")
        variables = [template.attributes.get("variable_1"), template.attributes.get("variable_2")]
        indices = []
        for key in ("index_1", "index_2"):
            text = group.attributes.get(key) or template.attributes.get(key)
            if not text:
                raise BudgetError(f"{what}: no {key}")
            indices.append([number(value, f"{what} {key}") for value in " ".join(text).replace(",", " ").split()])
        rows = group.attributes.get("values")
        if not rows:
            raise BudgetError(f"{what}: no values")
        values = [[number(value, f"{what} values") for value in row.replace(",", " ").split()] for row in rows]
        if len(values) != len(indices[0]) or any(len(row) != len(indices[1]) for row in values):
            raise BudgetError(f"{what}: values do not match the indices")
        slews = ("input_net_transition", "input_transition_time")
        loads = ("total_output_net_capacitance",)
        if variables[0] in slews and variables[1] in loads:
            self.swapped = False
        elif variables[0] in loads and variables[1] in slews:
            self.swapped = True
        else:
            raise BudgetError(f"{what}: template {template_name} has variables {variables}")
        self.indices = indices
        self.values = values

    def __call__(self, slew, load):
        first, second = (load, slew) if self.swapped else (slew, load)
        row, row_fraction = bracket(self.indices[0], first)
        column, column_fraction = bracket(self.indices[1], second)
        corner = self.values
        low = corner[row][column] + (corner[row][column + 1] - corner[row][column]) * column_fraction
        high = corner[row + 1][column] + (corner[row + 1][column + 1] - corner[row + 1][column]) * column_fraction
        return low + (high - low) * row_fraction


def bracket(index, value):
    # Beyond the ends the outer interval extrapolates, as the timer does
    position = 0
    while position < len(index) - 2 and value > index[position + 1]:
        position += 1
    return position, (value - index[position]) / (index[position + 1] - index[position])


class Arc:
    def __init__(self, liberty, cell_name, input_pin, output_pin):
        self.name = cell_name
        full = PREFIX + cell_name
        cell = liberty.cell(full)
        what = f"{full} {input_pin}->{output_pin}"
        pins = {group.args[0]: group for group in cell.find("pin") if group.args}
        if input_pin not in pins:
            raise BudgetError(f"{full}: pin {input_pin} not found")
        if output_pin not in pins:
            raise BudgetError(f"{full}: pin {output_pin} not found")
        receiver = pins[input_pin]
        self.capacitance = number(receiver.attribute("capacitance", f"{full}/{input_pin}"), f"{full}/{input_pin} capacitance")
        self.pin_cap = {
            "rise": number(receiver.attributes.get("rise_capacitance", self.capacitance), f"{full}/{input_pin} rise_capacitance"),
            "fall": number(receiver.attributes.get("fall_capacitance", self.capacitance), f"{full}/{input_pin} fall_capacitance"),
        }
        arcs = [group for group in pins[output_pin].find("timing")
                if group.attributes.get("related_pin") == input_pin
                and group.attributes.get("timing_type", "combinational") == "combinational"]
        if len(arcs) != 1:
            raise BudgetError(f"{what}: {len(arcs)} combinational timing arcs, expected one")
        arc = arcs[0]
        sense = arc.attributes.get("timing_sense")
        if sense not in ("positive_unate", "negative_unate"):
            raise BudgetError(f"{what}: timing_sense {sense!r}")
        self.inverting = sense == "negative_unate"
        self.tables = {}
        for key in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
            groups = arc.find(key)
            if len(groups) != 1:
                raise BudgetError(f"{what}: table {key} not found")
            self.tables[key] = Table(liberty, groups[0], f"{what} {key}")

    def input_edge(self, output_edge):
        if not self.inverting:
            return output_edge
        return "fall" if output_edge == "rise" else "rise"

    def output_edge(self, input_edge):
        return self.input_edge(input_edge)

    def delay(self, output_edge, slew, load):
        return self.tables[f"cell_{output_edge}"](slew, load)

    def slew(self, output_edge, slew, load):
        return self.tables[f"{output_edge}_transition"](slew, load)


# Extraction rules and technology LEF

class Rules:
    HEADER = re.compile(r"^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER)(?: (\d+))?(?: UNDER (\d+))?$")

    def __init__(self, path):
        self.path = path
        self.tables = {}
        with open(path) as source:
            lines = [line.strip() for line in source]
        key = None
        position = 0
        while position < len(lines):
            line = lines[position]
            header = self.HEADER.match(line)
            if header and header.group(3) is not None:
                metal, kind, first, second = header.groups()
                key = (int(metal), kind, int(first), int(second) if second else None)
            elif line.startswith("DIST count"):
                fields = line.split()
                if key is None or len(fields) < 5 or fields[3] != "width":
                    raise BudgetError(f"{path}:{position + 1}: cannot parse {line!r}")
                width = number(fields[4], f"{path}:{position + 1} width")
                rows = []
                position += 1
                while position < len(lines) and lines[position] != "END DIST":
                    fields = lines[position].split()
                    if len(fields) != 4:
                        raise BudgetError(f"{path}:{position + 1}: cannot parse {lines[position]!r}")
                    rows.append([number(field, f"{path}:{position + 1}") for field in fields])
                    position += 1
                if position == len(lines):
                    raise BudgetError(f"{path}: table {key} has no END DIST")
                self.tables.setdefault(key, {})[width] = rows
                key = None
            position += 1

    def table(self, metal, kind, first, second, width, layer):
        widths = self.tables.get((metal, kind, first, second))
        if not widths:
            name = f"Metal {metal} {kind} {first}" + (f" UNDER {second}" if second else "")
            raise BudgetError(f"{self.path}: table {name} ({layer}) not found")
        # Wider wires than the table's widest take its row, as the extractor does
        fitting = [entry for entry in widths if entry <= width + 1e-9]
        chosen = max(fitting) if fitting else min(widths)
        rows = widths[chosen]
        if not rows:
            raise BudgetError(f"{self.path}: Metal {metal} {kind} {first} width {chosen} is empty")
        return chosen, rows

    def resistance(self, metal, width, layer):
        chosen, rows = self.table(metal, "RESOVER", 0, None, width, layer)
        return chosen, max(row[3] for row in rows) * 1e3

    def capacitance(self, metal, width, spacing, below, above, layer):
        if above is None:
            chosen, rows = self.table(metal, "OVER", below, None, width, layer)
        else:
            chosen, rows = self.table(metal, "OVER", below, above, width, layer)
        coupled = [row for row in rows if row[1] > 0]
        if not coupled:
            raise BudgetError(f"{self.path}: Metal {metal} has no coupling rows")
        if spacing <= coupled[0][0]:
            row = coupled[0]
        elif spacing >= rows[-1][0]:
            row = rows[-1]
        else:
            upper = next(index for index, entry in enumerate(rows) if entry[0] >= spacing)
            low, high = rows[upper - 1], rows[upper]
            fraction = (spacing - low[0]) / (high[0] - low[0])
            row = [low[column] + (high[column] - low[column]) * fraction for column in range(4)]
        # Each side holds its coupling and fringe at that spacing
        return chosen, 2 * (row[1] + row[2]) * 1e3


def read_lef_layers(path):
    with open(path) as source:
        text = source.read()
    layers = {}
    level = 0
    for match in re.finditer(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, flags=re.S | re.M):
        name, body = match.groups()
        if not re.search(r"TYPE\s+ROUTING\s*;", body):
            continue
        level += 1
        width = re.search(r"^\s*WIDTH\s+(\S+)\s*;", body, flags=re.M)
        spacing = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH\s+\S+\s+WIDTH\s+0\s+(\S+)", body) \
            or re.search(r"^\s*SPACING\s+(\S+)\s*;", body, flags=re.M)
        if not width or not spacing:
            raise BudgetError(f"{path}: layer {name} has no width or spacing")
        layers[name] = {"level": level, "width": number(width.group(1), f"{name} width"),
                        "spacing": number(spacing.group(1), f"{name} spacing")}
    return layers


def read_setrc(path):
    with open(path) as source:
        text = source.read()
    values = {}
    for layer in LAYERS:
        match = re.search(r"set_layer_rc\s+-layer\s+%s\s+(.*)" % layer, text)
        if not match:
            raise BudgetError(f"{path}: no set_layer_rc for {layer}")
        options = dict(re.findall(r"-(capacitance|resistance)\s+(\S+)", match.group(1)))
        if set(options) != {"capacitance", "resistance"}:
            raise BudgetError(f"{path}: set_layer_rc for {layer} lacks resistance or capacitance")
        # Liberty units, kohm/um and pF/um
        values[layer] = (number(options["resistance"], f"{layer} resistance") * 1e3,
                         number(options["capacitance"], f"{layer} capacitance") * 1e3)
    return values


class Wire:
    def __init__(self, layer, route, resistance, capacitance):
        self.layer = layer
        self.route = route
        self.resistance = resistance
        self.capacitance = capacitance


# Stages

class Model:
    def __init__(self, liberty):
        self.delay_factor = -math.log(1 - liberty.threshold("input_threshold_pct_rise"))
        low = liberty.threshold("slew_lower_threshold_pct_rise")
        high = liberty.threshold("slew_upper_threshold_pct_rise")
        derate = number(liberty.library.attributes.get("slew_derate_from_library", "1"), "slew_derate_from_library")
        self.slew_factor = math.log((1 - low) / (1 - high)) / derate

    def stage(self, arc, input_edge, slew, wire, length, loads):
        """One driver, its wire and the pins at the wire's far end."""
        edge = arc.output_edge(input_edge)
        pins = sum(count * load.pin_cap[edge] for load, count in loads)
        wire_cap = wire.capacitance * length * 1e-3 if wire else 0.0
        wire_res = wire.resistance * length if wire else 0.0
        cell_delay = arc.delay(edge, slew, wire_cap + pins)
        pin_slew = arc.slew(edge, slew, wire_cap + pins)
        elmore = wire_res * (wire_cap / 2 + pins) * 1e-3
        far_slew = math.hypot(pin_slew, self.slew_factor * elmore)
        return edge, cell_delay, self.delay_factor * elmore, far_slew

    def chain(self, arc, input_edge, slew, segments, final_load):
        """Repeaters of one cell, each driving the next over its segment."""
        edge, total = input_edge, 0.0
        worst = 0.0
        for index, (wire, length) in enumerate(segments):
            load = arc if index < len(segments) - 1 else final_load
            edge, cell, net, slew = self.stage(arc, edge, slew, wire, length, [(load, 1)])
            total += cell + net
            worst = max(worst, slew)
        return edge, total, slew, worst

    def steady_slew(self, arc, wire, length, limit):
        worst = 0.0
        for input_edge in ("rise", "fall"):
            worst = max(worst, self.stage(arc, input_edge, limit, wire, length, [(arc, 1)])[3])
        return worst

    def stage_length(self, arc, wire, limit):
        if self.steady_slew(arc, wire, 1.0, limit) > limit:
            return None
        low, high = 1.0, 10000.0
        if self.steady_slew(arc, wire, high, limit) <= limit:
            raise BudgetError(f"{arc.name} on {wire.layer}: slew never reaches {limit} ns")
        while high - low > 0.5:
            middle = (low + high) / 2
            if self.steady_slew(arc, wire, middle, limit) <= limit:
                low = middle
            else:
                high = middle
        length = math.floor(low)
        delays = []
        for input_edge in ("rise", "fall"):
            edge, cell, net, _ = self.stage(arc, input_edge, limit, wire, length, [(arc, 1)])
            delays.append(cell + net)
        return length, sum(delays) / 2, max(delays)


def fastest_split(model, arc, input_edge, slew, pieces, counts, final_load, limit):
    """Segments over consecutive pieces (wire, length), within the slew limit at every stage."""
    best = None
    for total in counts:
        for split in splits(total, len(pieces)):
            segments = []
            for (wire, length), count in zip(pieces, split):
                segments += [(wire, length / count)] * count
            edge, delay, end_slew, worst = model.chain(arc, input_edge, slew, segments, final_load)
            if worst <= limit and (best is None or delay < best[1]):
                best = (split, delay, edge, end_slew, segments)
    return best


def splits(total, parts):
    if parts == 1:
        if total >= 1:
            yield (total,)
        return
    for first in range(1, total - parts + 2):
        for rest in splits(total - first, parts - 1):
            yield (first,) + rest


# Output

def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" if cell != "" else "     -" for cell in row[1:]]
    lines.append("")
    return lines


def paragraph(text):
    words, lines, line = text.split(), [], ""
    for word in words:
        if line and len(line) + 1 + len(word) > 78:
            lines.append(line)
            line = word
        else:
            line = f"{line} {word}" if line else word
    return lines + [line, ""]


def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True, help="the ss Liberty of sky130_fd_sc_hd")
    parser.add_argument("--rules", required=True, help="the extraction rules of the slow corner")
    parser.add_argument("--lef", default=f"{flow_home}/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef")
    parser.add_argument("--setrc", default=f"{flow_home}/platforms/sky130hd/setRC.tcl")
    parser.add_argument("--out", required=True, help="reStructuredText fragment to write")
    args = parser.parse_args()
    try:
        text = build(args)
    except (BudgetError, OSError) as error:
        print(f"clock_budget: error: {error}", file=sys.stderr)
        return 1
    with open(args.out, "w") as out:
        out.write(text)
    print(text, end="")
    return 0


def build(args):
    liberty = Liberty(args.liberty)
    rules = Rules(args.rules)
    lef = read_lef_layers(args.lef)
    setrc = read_setrc(args.setrc)
    model = Model(liberty)
    arcs = {name: Arc(liberty, name, pin, out) for name, pin, out in TABLE_CELLS + [PORT_DRIVER]}

    out = [".. Generated by checks/clock_budget.py; do not edit by hand.",
           f"   From {shown(args.liberty)},", f"   {shown(args.rules)},",
           f"   {shown(args.lef)} and {shown(args.setrc)}.", ""]

    # Cells
    out += paragraph(
        f"The cell figures come from the NLDM tables of ``{liberty.name}``, interpolated "
        f"bilinearly at an input slew of {TABLE_SLEW:.2f} ns. Delays are measured at "
        f"{liberty.threshold('input_threshold_pct_rise') * 100:.0f}% and slews from "
        f"{liberty.threshold('slew_lower_threshold_pct_rise') * 100:.0f}% to "
        f"{liberty.threshold('slew_upper_threshold_pct_rise') * 100:.0f}%. For an inverter, "
        "the output rise follows a falling input and the output fall a rising one.")
    rows = []
    for name, pin, output in TABLE_CELLS:
        arc = arcs[name]
        for load in TABLE_LOADS:
            rows.append([f"``{name}``", f"{load:.3f}",
                         f"{arc.delay('rise', TABLE_SLEW, load):.3f}", f"{arc.delay('fall', TABLE_SLEW, load):.3f}",
                         f"{arc.slew('rise', TABLE_SLEW, load):.3f}", f"{arc.slew('fall', TABLE_SLEW, load):.3f}"])
    rise, fall = "rise", "fall"
    out += list_table(f"Cells at ss, input slew {TABLE_SLEW:.2f} ns (ns)",
                      ["cell", "load (pF)", f"delay, output {rise}", f"delay, output {fall}",
                       f"slew, output {rise}", f"slew, output {fall}"], rows, [16, 12, 18, 18, 18, 18])
    rows = []
    for name, pin, output in TABLE_CELLS + [PORT_DRIVER]:
        arc = arcs[name]
        edges = "inverting, output rise on input fall" if arc.inverting else "non-inverting"
        rows.append([f"``{name}``", f"{pin} to {output}", edges, f"{arc.capacitance * 1e3:.2f}",
                     f"{arc.pin_cap['rise'] * 1e3:.2f} / {arc.pin_cap['fall'] * 1e3:.2f}"])
    out += list_table("Arcs and input pins", ["cell", "arc", "sense", "input (fF)", "rise / fall (fF)"], rows,
                      [16, 16, 36, 14, 18])

    # Wires
    wires = {}
    rc_rows = []
    scaled = []
    for layer in LAYERS:
        if layer not in lef:
            raise BudgetError(f"{args.lef}: routing layer {layer} not found")
        metal = lef[layer]["level"]
        below = [name for name, entry in lef.items() if entry["level"] == metal - 1]
        above = [name for name, entry in lef.items() if entry["level"] == metal + 1]
        if not below or not above:
            raise BudgetError(f"{args.lef}: no routing layer next to {layer}")
        for route, (width_factor, space_factor) in ROUTES.items():
            width = lef[layer]["width"] * width_factor
            spacing = lef[layer]["spacing"] * space_factor
            table_width, resistance = rules.resistance(metal, width, layer)
            _, bare = rules.capacitance(metal, width, spacing, 0, None, layer)
            _, over = rules.capacitance(metal, width, spacing, metal - 1, None, layer)
            _, between = rules.capacitance(metal, width, spacing, metal - 1, metal + 1, layer)
            wires[(layer, route)] = Wire(layer, route, resistance, over)
            if width > table_width:
                scaled.append(f"{resistance * table_width / width:.3f} Ω/um on {layer}")
            rc_rows.append([layer, f"{width:.2f} / {spacing:.2f}", f"{table_width:.2f}", f"{resistance:.3f}",
                            f"{bare:.3f}", f"{below[0]}: {over:.3f}", f"{below[0]} and {above[0]}: {between:.3f}"])
    out += paragraph(
        f"The wire figures are read from ``{os.path.basename(args.rules)}``, the rules by which sign-off "
        "extracts the slow corner, in kΩ/um and pF/um. Resistance comes from the RESOVER table and "
        "capacitance from the OVER tables. A wire is taken to have neighbours at the given spacing on both "
        "sides, each side adding its coupling and its fringe, with the coupling counted to ground. The rules "
        f"hold one width for each layer, and the extractor gives a wider wire that width's row, so a "
        "double-width wire keeps the resistance of a minimum one and gains only from the wider spacing. "
        f"If the width counted, it would have {' and '.join(scaled)}. The stages below use "
        "the column over the layer below.")
    out += list_table("met3 and met4 at the slow corner (Ω/um, fF/um)",
                      ["layer", "width / spacing (um)", "rules' width (um)", "R", "C over substrate",
                       "C over the layer below", "C between the layers below and above"], rc_rows,
                      [10, 14, 12, 10, 14, 18, 22])
    rows = []
    for layer in LAYERS:
        resistance, capacitance = setrc[layer]
        used = wires[(layer, "minimum")]
        rows.append([layer, f"{resistance:.3f}", f"{capacitance:.3f}",
                     f"{used.resistance / resistance:.2f}", f"{used.capacitance / capacitance:.2f}"])
    out += paragraph(
        f"The tree step estimated wires with the platform's ``{os.path.basename(args.setrc)}``, whose "
        "figures are typical ones correlated on other designs. The ratios set the slow rules at minimum "
        "width, over the layer below, against them.")
    out += list_table("Platform wire figures of the tree step", ["layer", "R (Ω/um)", "C (fF/um)",
                      "R ratio, slow rules", "C ratio, slow rules"], rows, [12, 18, 18, 26, 26])

    # Stage lengths
    rows = []
    lengths = {}
    for name in ("clkinv_16", "clkbuf_16"):
        for layer in LAYERS:
            for route in ROUTES:
                for limit in SLEW_LIMITS:
                    found = model.stage_length(arcs[name], wires[(layer, route)], limit)
                    if found is None:
                        rows.append([f"``{name}``", layer, route, f"{limit:.2f}", "none", "", "", ""])
                        continue
                    length, mean, worst = found
                    lengths[(name, layer, route, limit)] = length
                    rows.append([f"``{name}``", layer, route, f"{limit:.2f}", f"{length}", f"{mean:.3f}",
                                 f"{worst:.3f}", f"{mean / length * 1e3:.3f}"])
    out += paragraph(
        "A stage is one cell driving its wire and the next cell's input, with the input slew at the limit. "
        "The stage length is the longest wire whose slew at the next input stays within the limit on both "
        "edges. The driver sees the whole wire and pin as a lumped load, which errs on the slow side for "
        "long wires. The wire adds "
        f"{model.delay_factor:.2f}·R·(C/2 + Cpin) of delay, and its Elmore constant, scaled by "
        f"{model.slew_factor:.2f} for the slew thresholds, adds in quadrature to the driver's slew. "
        "Delay per stage is the mean of "
        "the two edges, which alternate along a chain of inverters, and the worst edge beside it.")
    out += list_table("Stage length at ss", ["cell", "layer", "width", "slew limit (ns)", "length (um)",
                      "stage delay (ns)", "worst edge (ns)", "ns/mm"], rows, [14, 9, 10, 11, 11, 13, 13, 10])

    # Budget
    inverter = arcs["clkinv_16"]
    gate = arcs["sdlclkp_4"]
    tap = arcs["clkbuf_16"]
    root_buffer = arcs[ROOT_BUFFER[0]]
    trunk_wire = wires[("met3", BUDGET_ROUTE)]
    gate_wire = wires[("met3", "minimum")]
    budget = []
    over = []

    # The timer counts a driving cell's delay above its delay into no load
    driver = arcs[PORT_DRIVER[0]]
    edge, cell, net, slew = model.stage(driver, "rise", 0.0, trunk_wire, PIN_STUB, [(inverter, 1)])
    cell -= driver.delay(edge, 0.0, 0.0)
    budget.append(["port", f"``{PORT_DRIVER[0]}`` of the SDC driving the first trunk inverter",
                   f"{PIN_STUB:.0f} um met3", f"{cell + net:.3f}", f"{slew:.3f}", edge])

    trunk = TRUNK_LENGTH - PIN_STUB
    shortest = math.ceil(trunk / lengths[("clkinv_16", "met3", BUDGET_ROUTE, BUDGET_SLEW)])
    odd = [count for count in range(shortest, shortest + 8) if count % 2 == 1]
    found = fastest_split(model, inverter, edge, slew, [(trunk_wire, trunk)], odd, inverter, BUDGET_SLEW)
    if found is None:
        raise BudgetError("no odd count of trunk inverters meets the slew limit")
    (trunk_count,), delay, edge, slew, _ = found
    budget.append(["pin to root", f"{trunk_count} ``clkinv_16``, {trunk / trunk_count:.0f} um apart",
                   f"{trunk:.0f} um met3, {BUDGET_ROUTE} width", f"{delay:.3f}", f"{slew:.3f}", edge])

    loads = [(gate, GATE_COUNT), (root_buffer, ROOT_BUFFERS)]
    edge, cell, net, slew = model.stage(inverter, edge, slew, trunk_wire, ROOT_WIRE, loads)
    root_load = sum(count * load.capacitance for load, count in loads) + trunk_wire.capacitance * ROOT_WIRE * 1e-3
    budget.append(["root to the gates' CLK", f"root ``clkinv_16`` driving {GATE_COUNT} ``sdlclkp_4`` and "
                   f"{ROOT_BUFFERS} ``{ROOT_BUFFER[0]}`` root buffers, {root_load * 1e3:.0f} fF with the wire",
                   f"{ROOT_WIRE:.0f} um met3, {BUDGET_ROUTE} width", f"{cell + net:.3f}", f"{slew:.3f}", edge])
    if edge != "rise":
        raise BudgetError("the gates' clock pins see an inverted clock")
    if slew > BUDGET_SLEW:
        over.append("the gates' clock pins")

    edge, cell, net, slew = model.stage(gate, edge, slew, gate_wire, GATE_WIRE, [(inverter, 1)])
    budget.append(["gate", "``sdlclkp_4`` driving one ``clkinv_16`` beside it", f"{GATE_WIRE:.0f} um met3",
                   f"{cell + net:.3f}", f"{slew:.3f}", edge])
    if slew > BUDGET_SLEW:
        over.append("the first branch inverter's input")

    half = BRANCH_LENGTH / 2
    pieces = [(wires[("met3", BUDGET_ROUTE)], half), (wires[("met4", BUDGET_ROUTE)], half)]
    shortest = sum(math.ceil(length / lengths[("clkinv_16", wire.layer, BUDGET_ROUTE, BUDGET_SLEW)])
                   for wire, length in pieces)
    even = [count for count in range(shortest, shortest + 8) if count % 2 == 0]
    found = fastest_split(model, inverter, edge, slew, pieces, even, tap, BUDGET_SLEW)
    if found is None:
        raise BudgetError("no even count of branch inverters meets the slew limit")
    split, delay, edge, slew, _ = found
    budget.append(["gate to tap", f"{sum(split)} ``clkinv_16``, {split[0]} along met3 {half / split[0]:.0f} um "
                   f"apart and {split[1]} along met4 {half / split[1]:.0f} um apart, the first beside the gate",
                   f"{half:.0f} um met3 and {half:.0f} um met4, {BUDGET_ROUTE} width", f"{delay:.3f}",
                   f"{slew:.3f}", edge])
    budget.append(["tap to sinks", "``clkbuf_16`` tap and local tree, plan figure", "",
                   f"{LOCAL_TREE_NS:.3f}", "", ""])

    total = sum(float(row[3]) for row in budget)
    if total <= AIM_NS:
        verdict = f"within the aim of {AIM_NS:.1f} ns, {AIM_NS - total:.2f} ns under it"
    elif total <= LIMIT_NS:
        verdict = (f"over the aim of {AIM_NS:.1f} ns by {total - AIM_NS:.2f} ns and within the limit of "
                   f"{LIMIT_NS:.1f} ns by {LIMIT_NS - total:.2f} ns")
    else:
        verdict = f"over the limit of {LIMIT_NS:.1f} ns by {total - LIMIT_NS:.2f} ns"
    budget.append(["total", "", "", f"**{total:.3f}**", "", ""])

    out += paragraph(
        "The budget follows a rising edge from the pin to a sink at the far corner, at ss and without derates. "
        f"The trunk has {trunk_count} inverters and the root inverts as well, so the gates' clock pins see "
        f"the pin's edge after {trunk_count + 1} inversions. Each branch has an even count, so the "
        "``clkbuf_16`` tap and its local tree, which do not invert, keep that edge. Each count is the one of "
        f"least delay whose repeater stages all stay within {BUDGET_SLEW:.2f} ns of slew, and the trunk and "
        f"branch wires are at {BUDGET_ROUTE} width and spacing, the clock trunk's rule. The loads of the "
        "root and of the gate sit lumped at the end of their wires. The port counts the SDC's driving cell "
        "as the timer does, by its delay into the load less its delay into none.")
    out += list_table("core_clk insertion at ss, pin to a far sink", ["part", "cells", "wire", "delay (ns)",
                      "slew at the end (ns)", "edge at the end"], budget, [14, 36, 20, 10, 10, 10])
    out += paragraph(
        f"The tap-to-sink figure of {LOCAL_TREE_NS:.1f} ns is the plan's, and the measured local tree will "
        f"replace it. The total of {total:.2f} ns is {verdict}.")
    if over:
        out += paragraph(f"The slew at {' and at '.join(over)} is over {BUDGET_SLEW:.2f} ns.")
    return "\n".join(out).rstrip("\n") + "\n"


if __name__ == "__main__":
    sys.exit(main())
