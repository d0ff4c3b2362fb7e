# DEF reading for the ECO route: net entries and their wiring as shapes

import re

LEF_UNITS = 1000


def read_lef(paths):
    """Routing layer widths and the layers of each fixed via, bottom first, from LEF files"""
    widths = {}
    order = []
    via_layers = {}
    for path in paths:
        layer = None
        via = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "LAYER" and via is None and len(words) == 2:
                    layer = words[1]
                    order.append(layer)
                elif words[0] == "VIA" and len(words) >= 2:
                    via = words[1]
                    via_layers[via] = []
                elif words[0] == "END" and len(words) == 2:
                    if words[1] == layer:
                        layer = None
                    elif words[1] == via:
                        via = None
                elif via is not None and words[0] == "LAYER":
                    via_layers[via].append(words[1].rstrip(";"))
                elif layer is not None and words[:2] == ["TYPE", "ROUTING"]:
                    widths[layer] = None
                elif layer in widths and words[0] == "WIDTH" and widths[layer] is None:
                    widths[layer] = round(float(words[1]) * LEF_UNITS)
    for via, layers in via_layers.items():
        layers.sort(key=order.index)
    return widths, via_layers


class Def:
    """A DEF file as lines, with its sections and net entries found"""

    def __init__(self, path):
        with open(path) as def_file:
            self.lines = def_file.readlines()
        self.sections = {}
        start = {}
        for index, line in enumerate(self.lines):
            if line.startswith("END "):
                name = line.split()[1]
                if name in start:
                    self.sections[name] = (start[name], index)
            elif line[:1].isupper():
                start[line.split()[0]] = index
        self.ndr_widths = self._ndr_widths()
        self.via_layers = self._via_layers()

    def section(self, name):
        begin, end = self.sections.get(name, (0, -1))
        return self.lines[begin + 1:end]

    def _ndr_widths(self):
        widths = {}
        rule = None
        for line in self.section("NONDEFAULTRULES"):
            words = line.split()
            if words[:1] == ["-"]:
                rule = words[1]
                widths[rule] = {}
            elif words[:2] == ["+", "LAYER"]:
                widths[rule][words[2]] = int(words[words.index("WIDTH") + 1])
        return widths

    def _via_layers(self):
        layers = {}
        for line in self.section("VIAS"):
            match = re.match(r"\s*- (\S+) .*\+ LAYERS (\S+) (\S+) (\S+)", line)
            if match:
                layers[match.group(1)] = list(match.group(2, 3, 4))
        return layers

    def entries(self, name):
        """(net name, first line, end line) for each entry of NETS or SPECIALNETS"""
        begin, end = self.sections[name]
        entry_start = None
        for index in range(begin + 1, end):
            line = self.lines[index]
            if entry_start is None and line.lstrip().startswith("- "):
                entry_start = index
            if entry_start is not None and line.rstrip().endswith(";"):
                yield self.lines[entry_start].split()[1], entry_start, index + 1
                entry_start = None


def split_entry(lines):
    """Header words (name, connections, attributes) and the routing words of a net"""
    words = " ".join(lines).split()
    for index in range(len(words) - 1):
        if words[index] == "+" and words[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            return words[:index], words[index:]
    if words[-1:] == [";"]:
        words = words[:-1]
    elif words and words[-1].endswith(";"):
        words[-1] = words[-1][:-1]
    return words, []


def header_attribute(header, key):
    for index in range(len(header) - 2):
        if header[index] == "+" and header[index + 1] == key:
            return header[index + 2]
    return None


def wire_statements(routing):
    """Statements of regular wiring: (layer, taper, items), an item being
    ('point', x, y, extension or None), ('via', name), ('rect', dx1, dy1, dx2, dy2)
    or ('virtual', x, y), with every * resolved"""
    statements = []
    index = 0
    count = len(routing)
    while index < count:
        if routing[index] in ("+", "ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW", ";"):
            index += 1
            continue
        layer = routing[index]
        index += 1
        taper = False
        items = []
        point = None
        while index < count and routing[index] not in ("NEW", ";", "+"):
            word = routing[index]
            if word == "TAPER":
                taper = True
                index += 1
            elif word in ("TAPERRULE", "STYLE", "MASK"):
                raise ValueError("%s in regular wiring is not handled" % word)
            elif word == "RECT":
                items.append(("rect",) + tuple(int(value) for value in routing[index + 2:index + 6]))
                index += 7
            elif word == "VIRTUAL":
                point = (int(routing[index + 2]), int(routing[index + 3]))
                items.append(("virtual",) + point)
                index += 5
            elif word == "(":
                close = routing.index(")", index)
                values = routing[index + 1:close]
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                point = (x, y)
                items.append(("point", x, y, int(values[2]) if len(values) > 2 else None))
                index = close + 1
            else:
                items.append(("via", word))
                index += 1
        statements.append((layer, taper, items))
    return statements


def wire_shapes(routing, widths, via_layers, ndr_widths=None):
    """Shapes of regular wiring: ('rect', layer, x1, y1, x2, y2) and ('via', name, x, y).
    A segment is extended by half its width at both ends unless the point
    gives its own extension, as DEF has it for regular wiring."""
    shapes = []
    ndr_widths = ndr_widths or {}
    for layer, taper, items in wire_statements(routing):
        width = widths[layer] if taper else ndr_widths.get(layer, widths[layer])
        point = None
        for item in items:
            if item[0] == "point":
                x, y, extension = item[1:]
                if extension is None:
                    extension = width // 2
                if point is not None:
                    shapes.append(segment(layer, point, (x, y), width, start_extension, extension))
                point = (x, y)
                start_extension = extension
            elif item[0] == "virtual":
                point = item[1:]
                start_extension = 0
            elif item[0] == "rect":
                dx1, dy1, dx2, dy2 = item[1:]
                shapes.append(("rect", layer, point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2))
            else:
                shapes.append(("via", item[1], point[0], point[1]))
                layers = via_layers[item[1]]
                layer = layers[-1] if layers[0] == layer else layers[0]
                width = widths[layer] if taper else ndr_widths.get(layer, widths[layer])
    return shapes


def segment(layer, start, end, width, start_extension, end_extension):
    if start > end:
        start, end = end, start
        start_extension, end_extension = end_extension, start_extension
    (x1, y1), (x2, y2) = start, end
    half = width // 2
    if y1 == y2:
        return ("rect", layer, x1 - start_extension, y1 - half, x2 + end_extension, y1 + half)
    return ("rect", layer, x1 - half, y1 - start_extension, x1 + half, y2 + end_extension)
