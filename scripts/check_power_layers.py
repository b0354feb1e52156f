#!/usr/bin/env python3
import argparse
import collections
import math
import os
import re
import sys

KIT_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef",
                       "asap7_tech_1x_201209.lef")
CHECKED_LAYERS = ["M3", "M4", "M5", "M6", "M7"]

# Centre pitch of the cuts in the grid's via stacks, the SPACING of the kit's generated rules
# M7_M6 and M8_M7. A pad may hold one cut more than the kit's single-cut via in each direction.
STACK_CUT_PITCH = 0.078

BIN = 2000
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class ParseError(Exception):
    def __init__(self, line, message):
        super().__init__(f"line {line}: {message}")


# TECHNOLOGY LEF

class Technology:
    def __init__(self):
        self.order = []
        self.kind = {}
        self.width = {}
        self.area = {}
        self.vias = {}


def read_lef(path, technology, scale):
    layer = None
    via = None
    via_layer = None
    skip_to = None
    with open(path) as handle:
        for line in handle:
            fields = line.split("#")[0].replace(";", " ; ").split()
            if not fields:
                continue
            keyword = fields[0]
            if skip_to is not None:
                if fields[:2] == skip_to:
                    skip_to = None
                continue
            if via is not None:
                if keyword == "END" and len(fields) > 1 and fields[1] == via:
                    via = None
                elif keyword == "LAYER":
                    via_layer = fields[1]
                elif keyword == "RECT" and via_layer:
                    numbers = [float(value) for value in fields[1:] if re.match(r"^-?[\d.]+$", value)]
                    technology.vias[via].append((via_layer, rect(*[round(value * scale) for value in numbers[:4]])))
                continue
            if layer is not None:
                if keyword == "END" and len(fields) > 1 and fields[1] == layer:
                    layer = None
                elif keyword == "TYPE" and layer not in technology.kind:
                    technology.kind[layer] = fields[1]
                    if fields[1] in ("ROUTING", "CUT"):
                        technology.order.append(layer)
                elif keyword == "WIDTH" and len(fields) > 2 and fields[2] == ";":
                    technology.width.setdefault(layer, float(fields[1]))
                elif keyword == "AREA":
                    technology.area[layer] = float(fields[1])
                continue
            if keyword in ("PROPERTYDEFINITIONS", "UNITS"):
                skip_to = ["END", keyword]
            elif keyword in ("VIARULE", "SITE", "MACRO", "NONDEFAULTRULE") and len(fields) > 1:
                skip_to = ["END", fields[1]]
            elif keyword == "LAYER" and len(fields) > 1:
                layer = fields[1]
            elif keyword == "VIA" and len(fields) > 1:
                via = fields[1]
                via_layer = None
                technology.vias[via] = []


# GEOMETRY

def rect(x1, y1, x2, y2):
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def orient(box, orientation):
    x1, y1, x2, y2 = box
    corners = [(x1, y1), (x2, y2)]
    turn = {
        "N": lambda x, y: (x, y),
        "W": lambda x, y: (-y, x),
        "S": lambda x, y: (-x, -y),
        "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y),
        "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (y, x),
        "FE": lambda x, y: (-y, -x),
    }[orientation]
    (a, b), (c, d) = [turn(x, y) for x, y in corners]
    return rect(a, b, c, d)


def bins(box):
    for i in range(math.floor(box[0] / BIN), math.floor(box[2] / BIN) + 1):
        for j in range(math.floor(box[1] / BIN), math.floor(box[3] / BIN) + 1):
            yield i, j


def microns(value, units):
    return f"{value / units:.3f}"


# DEF TOKENS

def def_sections(path, wanted):
    # Tokens of the wanted sections, each with its line number, header first
    sections = {name: [] for name in wanted}
    units = None
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            stripped = line.strip()
            if current is None:
                words = stripped.split()
                if not words:
                    continue
                if words[0] in sections and not sections[words[0]]:
                    current = words[0]
                elif words[0] == "NETS" and all(sections.values()):
                    break
                else:
                    if words[0] == "UNITS" and len(words) >= 4:
                        units = int(words[3])
                    continue
            elif stripped.startswith("END " + current):
                current = None
                continue
            for token in stripped.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split():
                sections[current].append((token, number))
    return sections, units


def statements(tokens):
    # Statements after the section's header (name, count and ';')
    header = 1
    while header < len(tokens) and tokens[header - 1][0] != ";":
        header += 1
    current = []
    for token in tokens[header:]:
        if token[0] == ";":
            yield current, current[0][1] if current else token[1]
            current = []
        else:
            current.append(token)
    if current:
        raise ParseError(current[0][1], "statement without a closing ';'")


class Cursor:
    def __init__(self, tokens, line):
        self.tokens = tokens
        self.index = 0
        self.line = line

    def peek(self, offset=0):
        position = self.index + offset
        return self.tokens[position][0] if position < len(self.tokens) else None

    def take(self):
        if self.index >= len(self.tokens):
            raise ParseError(self.line, "statement ends too early")
        text, self.line = self.tokens[self.index]
        self.index += 1
        return text

    def number(self):
        text = self.take()
        try:
            return int(text)
        except ValueError:
            raise ParseError(self.line, f"'{text}' is not an integer") from None

    def expect(self, text):
        found = self.take()
        if found != text:
            raise ParseError(self.line, f"'{text}' expected, '{found}' found")

    def point(self, previous=None):
        self.expect("(")
        values = []
        while self.peek() != ")":
            text = self.take()
            if text == "*":
                if previous is None:
                    raise ParseError(self.line, "'*' in the first point")
                values.append(previous[len(values)] if len(values) < 2 else 0)
            else:
                try:
                    values.append(int(text))
                except ValueError:
                    raise ParseError(self.line, f"'{text}' in a point") from None
        self.take()
        if len(values) not in (2, 3):
            raise ParseError(self.line, "a point needs two coordinates and at most an extension")
        return values[0], values[1], (values[2] if len(values) == 3 else 0)


# DEF VIAS

def read_def_vias(tokens, technology):
    for words, line in statements(tokens):
        cursor = Cursor(words, line)
        if cursor.take() != "-":
            raise ParseError(line, "via definition without '-'")
        name = cursor.take()
        shapes = []
        generated = {}
        while cursor.peek() is not None:
            cursor.expect("+")
            keyword = cursor.take()
            if keyword == "RECT":
                layer = cursor.take()
                if cursor.peek() == "+" and cursor.peek(1) == "MASK":
                    cursor.take(), cursor.take(), cursor.take()
                x1, y1, _ = cursor.point()
                x2, y2, _ = cursor.point()
                shapes.append((layer, rect(x1, y1, x2, y2)))
            elif keyword == "POLYGON":
                layer = cursor.take()
                points = []
                while cursor.peek() == "(":
                    points.append(cursor.point(points[-1] if points else None))
                shapes.append((layer, rect(min(p[0] for p in points), min(p[1] for p in points),
                                           max(p[0] for p in points), max(p[1] for p in points))))
            elif keyword in ("CUTSIZE", "CUTSPACING", "ROWCOL", "ORIGIN"):
                generated[keyword] = (cursor.number(), cursor.number())
            elif keyword in ("ENCLOSURE", "OFFSET"):
                generated[keyword] = tuple(cursor.number() for _ in range(4))
            elif keyword == "LAYERS":
                generated[keyword] = (cursor.take(), cursor.take(), cursor.take())
            elif keyword in ("VIARULE", "PATTERN"):
                generated[keyword] = cursor.take()
            else:
                raise ParseError(cursor.line, f"via {name}: unknown keyword '{keyword}'")
        if "VIARULE" in generated:
            shapes += generated_via(name, generated, line)
        technology.vias[name] = shapes


def generated_via(name, rule, line):
    for keyword in ("CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE"):
        if keyword not in rule:
            raise ParseError(line, f"via {name}: {keyword} missing")
    if "PATTERN" in rule:
        raise ParseError(line, f"via {name}: cut patterns are not read")
    cut_x, cut_y = rule["CUTSIZE"]
    space_x, space_y = rule["CUTSPACING"]
    rows, columns = rule.get("ROWCOL", (1, 1))
    origin_x, origin_y = rule.get("ORIGIN", (0, 0))
    bottom_x, bottom_y, top_x, top_y = rule["ENCLOSURE"]
    offsets = rule.get("OFFSET", (0, 0, 0, 0))
    bottom, cut, top = rule["LAYERS"]
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    left = origin_x - width / 2
    low = origin_y - height / 2
    shapes = []
    for row in range(rows):
        for column in range(columns):
            x = left + column * (cut_x + space_x)
            y = low + row * (cut_y + space_y)
            shapes.append((cut, rect(x, y, x + cut_x, y + cut_y)))
    shapes.append((bottom, rect(left - bottom_x + offsets[0], low - bottom_y + offsets[1],
                                left + width + bottom_x + offsets[0], low + height + bottom_y + offsets[1])))
    shapes.append((top, rect(left - top_x + offsets[2], low - top_y + offsets[3],
                             left + width + top_x + offsets[2], low + height + top_y + offsets[3])))
    return shapes


# DEF SPECIALNETS

class Net:
    def __init__(self, name, line):
        self.name = name
        self.line = line
        self.use = None
        self.wires = []
        self.vias = []


def read_special_nets(tokens, technology):
    nets = []
    declared = int(tokens[1][0]) if len(tokens) > 1 and tokens[1][0].isdigit() else None
    for words, line in statements(tokens):
        cursor = Cursor(words, line)
        if cursor.take() != "-":
            raise ParseError(line, "special net without '-'")
        net = Net(cursor.take(), line)
        while cursor.peek() == "(":
            cursor.take()
            while cursor.peek() != ")":
                cursor.take()
            cursor.take()
        while cursor.peek() is not None:
            cursor.expect("+")
            keyword = cursor.take()
            if keyword in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                if keyword == "SHIELD":
                    cursor.take()
                read_wiring(cursor, net, technology)
            elif keyword == "RECT":
                layer = cursor.take()
                skip_mask(cursor)
                x1, y1, _ = cursor.point()
                x2, y2, _ = cursor.point()
                net.wires.append((layer, rect(x1, y1, x2, y2), "RECT", cursor.line))
            elif keyword == "POLYGON":
                layer = cursor.take()
                skip_mask(cursor)
                points = []
                while cursor.peek() == "(":
                    points.append(cursor.point(points[-1] if points else None))
                if len(points) < 3:
                    raise ParseError(cursor.line, "polygon with fewer than three points")
                net.wires.append((layer, rect(min(p[0] for p in points), min(p[1] for p in points),
                                              max(p[0] for p in points), max(p[1] for p in points)),
                                  "POLYGON", cursor.line))
            elif keyword == "VIA":
                name = cursor.take()
                skip_mask(cursor)
                orientation = cursor.take() if cursor.peek() in ORIENTATIONS else "N"
                while cursor.peek() == "(":
                    x, y, _ = cursor.point()
                    place_via(net, technology, name, orientation, x, y, cursor.line)
            elif keyword == "USE":
                net.use = cursor.take()
            elif keyword in ("SOURCE", "ORIGINAL", "PATTERN", "WEIGHT", "ESTCAP", "VOLTAGE"):
                cursor.take()
            elif keyword == "FIXEDBUMP":
                pass
            elif keyword == "PROPERTY":
                while cursor.peek() not in (None, "+"):
                    cursor.take()
            else:
                raise ParseError(cursor.line, f"net {net.name}: unknown keyword '+ {keyword}'")
        nets.append(net)
    if declared is not None and declared != len(nets):
        raise ParseError(tokens[0][1], f"SPECIALNETS declares {declared} nets and holds {len(nets)}")
    return nets


def skip_mask(cursor):
    if cursor.peek() == "+" and cursor.peek(1) == "MASK":
        cursor.take(), cursor.take(), cursor.number()


def read_wiring(cursor, net, technology):
    # One ROUTED (or FIXED, COVER, SHIELD) wiring with its NEW parts
    while True:
        layer = cursor.take()
        width = cursor.number()
        shape = "none"
        while cursor.peek() == "+" and cursor.peek(1) in ("SHAPE", "STYLE", "MASK"):
            cursor.take()
            keyword = cursor.take()
            if keyword == "STYLE":
                raise ParseError(cursor.line, "wires with a STYLE are not read")
            value = cursor.take()
            if keyword == "SHAPE":
                shape = value
        previous = cursor.point()
        points = 1
        while True:
            token = cursor.peek()
            if token == "MASK":
                cursor.take(), cursor.take()
                continue
            if token == "(":
                current = cursor.point(previous)
                net.wires.append((layer, segment(previous, current, width, cursor.line), shape, cursor.line))
                previous = current
                points += 1
            elif token in (None, "+", "NEW"):
                break
            else:
                name = cursor.take()
                orientation = cursor.take() if cursor.peek() in ORIENTATIONS else "N"
                repeat = (1, 1, 0, 0)
                if cursor.peek() == "DO":
                    cursor.take()
                    columns = cursor.number()
                    cursor.expect("BY")
                    rows = cursor.number()
                    cursor.expect("STEP")
                    repeat = (columns, rows, cursor.number(), cursor.number())
                for column in range(repeat[0]):
                    for row in range(repeat[1]):
                        place_via(net, technology, name, orientation, previous[0] + column * repeat[2],
                                  previous[1] + row * repeat[3], cursor.line)
                layer = other_layer(technology, name, layer, cursor.line)
                points += 1
        if points == 1:
            raise ParseError(cursor.line, "wire of a single point without a via")
        if cursor.peek() != "NEW":
            return
        cursor.take()


def segment(start, end, width, line):
    if start[0] != end[0] and start[1] != end[1]:
        raise ParseError(line, "diagonal wire segment")
    half = width / 2
    if start[1] == end[1] and start[0] != end[0]:
        low, high = (start, end) if start[0] < end[0] else (end, start)
        return rect(low[0] - low[2], start[1] - half, high[0] + high[2], start[1] + half)
    low, high = (start, end) if start[1] < end[1] else (end, start)
    return rect(start[0] - half, low[1] - low[2], start[0] + half, high[1] + high[2])


def place_via(net, technology, name, orientation, x, y, line):
    if name not in technology.vias:
        raise ParseError(line, f"via {name} is defined neither in VIAS nor in the technology LEF")
    net.vias.append((name, orientation, x, y, line))


def placed(shapes, orientation, x, y):
    for layer, box in shapes:
        box = orient(box, orientation)
        yield layer, (box[0] + x, box[1] + y, box[2] + x, box[3] + y)


def other_layer(technology, name, layer, line):
    metals = [shape_layer for shape_layer, _ in technology.vias[name]
              if technology.kind.get(shape_layer) == "ROUTING"]
    if layer not in metals:
        raise ParseError(line, f"via {name} does not reach the wire's layer {layer}")
    others = [metal for metal in dict.fromkeys(metals) if metal != layer]
    return others[0] if others else layer


# PADS
# Supply rectangles of one net on one layer that overlap or abut form a group. A group is a pad
# when one of its rectangles overlaps a cut of the same net on the cut layer just below or above,
# and its bounding box is either no longer than the layer's limit in either direction or within
# the outline of the same net's via metal on that layer that it overlaps, where that via metal
# shares a point (the pad that merges the different enclosures of one stack's vias into one
# rectangle). Everything else on M3 to M7 fails,
# apart from the metal of vias that have a cut.

def pad_limits(technology, units):
    # The larger of the minimum-area length at minimum width and the longest side of the kit's
    # single-cut via metal on the layer plus one cut pitch, in DEF units
    limits = {}
    for layer in CHECKED_LAYERS:
        if layer not in technology.width or layer not in technology.area:
            raise ValueError(f"the technology LEF gives no WIDTH or AREA for {layer}")
        minimum_area_length = technology.area[layer] / technology.width[layer] * units
        single_cut = 0
        for shapes in technology.vias.values():
            cuts = [shape for shape in shapes if technology.kind.get(shape[0]) == "CUT"]
            metal = [box for shape_layer, box in shapes if shape_layer == layer]
            if len(cuts) == 1 and metal and len(shapes) == 3:
                single_cut = max(single_cut, max(max(box[2] - box[0], box[3] - box[1]) for box in metal))
        if not single_cut:
            raise ValueError(f"the technology LEF has no single-cut via on {layer}")
        limits[layer] = math.ceil(max(minimum_area_length, single_cut + STACK_CUT_PITCH * units))
    return limits


def adjacent_cuts(technology):
    neighbours = {}
    order = technology.order
    for index, layer in enumerate(order):
        if layer in CHECKED_LAYERS:
            neighbours[layer] = {order[position] for position in (index - 1, index + 1)
                                 if 0 <= position < len(order) and technology.kind[order[position]] == "CUT"}
    return neighbours


def groups_of(wires):
    parent = list(range(len(wires)))

    def root(item):
        while parent[item] != item:
            parent[item] = parent[parent[item]]
            item = parent[item]
        return item

    index = collections.defaultdict(list)
    for item, wire in enumerate(wires):
        for key in bins(wire[1]):
            for other in index[key]:
                if touches(wire[1], wires[other][1]):
                    parent[root(item)] = root(other)
            index[key].append(item)
    members = collections.defaultdict(list)
    for item in range(len(wires)):
        members[root(item)].append(wires[item])
    return list(members.values())


def judge(nets, technology, limits, units):
    neighbours = adjacent_cuts(technology)
    cut_layers = set().union(*neighbours.values())

    # Only cuts next to a checked layer and metal on a checked layer are kept of each via.
    relevant = {}
    for name, shapes in technology.vias.items():
        has_cut = any(technology.kind.get(layer) == "CUT" for layer, _ in shapes)
        cuts = collections.defaultdict(list)
        metal = []
        for layer, box in shapes:
            if layer in cut_layers:
                cuts[layer].append(box)
            elif layer in CHECKED_LAYERS:
                metal.append((layer, box))
        outlines = {layer: rect(min(b[0] for b in boxes), min(b[1] for b in boxes),
                                max(b[2] for b in boxes), max(b[3] for b in boxes)) for layer, boxes in cuts.items()}
        relevant[name] = (has_cut, dict(cuts), outlines, metal)

    cut_index = collections.defaultdict(list)
    metal_index = collections.defaultdict(list)
    via_metal = collections.defaultdict(lambda: [0, 0])
    for net in nets:
        for name, orientation, x, y, line in net.vias:
            has_cut, cuts, outlines, metal = relevant[name]
            if not has_cut:
                net.wires += [(layer, box, f"via {name} without a cut", line)
                              for layer, box in placed(metal, orientation, x, y)]
                continue
            for layer, outline in placed(outlines.items(), orientation, x, y):
                for key in bins(outline):
                    cut_index[(net.name, layer, key)].append((outline, name, orientation, x, y))
            for layer, box in placed(metal, orientation, x, y):
                via_metal[layer][0] += 1
                via_metal[layer][1] = max(via_metal[layer][1], box[2] - box[0], box[3] - box[1])
                for key in bins(box):
                    metal_index[(net.name, layer, key)].append(box)

    def over_cut(net, layer, box):
        for cut_layer in neighbours[layer]:
            for key in bins(box):
                for outline, name, orientation, x, y in cut_index.get((net, cut_layer, key), ()):
                    if overlaps(box, outline) and any(
                            overlaps(box, cut) for _, cut in placed(
                                [(cut_layer, c) for c in relevant[name][1][cut_layer]], orientation, x, y)):
                        return True
        return False

    def within_via_metal(net, layer, box):
        # the group adds no metal outside the outline of the via metal that it overlaps
        touching = {tuple(metal) for key in bins(box) for metal in metal_index.get((net, layer, key), ())
                    if overlaps(box, metal)}
        if not touching:
            return False
        # and that via metal belongs to one stack: its rectangles share a point
        if (max(m[0] for m in touching) > min(m[2] for m in touching)
                or max(m[1] for m in touching) > min(m[3] for m in touching)):
            return False
        return (box[0] >= min(m[0] for m in touching) and box[1] >= min(m[1] for m in touching)
                and box[2] <= max(m[2] for m in touching) and box[3] <= max(m[3] for m in touching))

    pads = collections.Counter()
    offenders = []
    for net in nets:
        by_layer = collections.defaultdict(list)
        for wire in net.wires:
            if wire[0] in CHECKED_LAYERS:
                by_layer[wire[0]].append(wire)
        for layer, wires in by_layer.items():
            for group in groups_of(wires):
                box = rect(min(w[1][0] for w in group), min(w[1][1] for w in group),
                           max(w[1][2] for w in group), max(w[1][3] for w in group))
                small = (max(box[2] - box[0], box[3] - box[1]) <= limits[layer]
                         or within_via_metal(net.name, layer, box))
                fake_via = [w[2] for w in group if w[2].startswith("via ")]
                if fake_via:
                    reason = fake_via[0]
                elif not small:
                    reason = (f"longer than the pad limit of {microns(limits[layer], units)} um"
                              " and reaching outside the via metal that it covers")
                elif not any(over_cut(net.name, layer, wire[1]) for wire in group):
                    reason = f"over no {' or '.join(sorted(neighbours[layer]))} cut of {net.name}"
                else:
                    pads[layer] += 1
                    continue
                area = sum((w[1][2] - w[1][0]) * (w[1][3] - w[1][1]) for w in group)
                offenders.append((min(w[3] for w in group), net.name, layer, box, len(group),
                                  sorted({w[2] for w in group if not w[2].startswith("via ")}) or ["via"],
                                  area, reason))
    offenders.sort()
    return pads, offenders, via_metal


# REPORT

def main():
    parser = argparse.ArgumentParser(description="Supply metal between the M2 rails and M8: via stacks and pads only")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", default=KIT_LEF, help="technology LEF (the kit's by default)")
    parser.add_argument("--net", action="append", default=[],
                        help="further supply net, beside those of USE POWER and USE GROUND")
    parser.add_argument("--show", type=int, default=8, help="offenders printed at most")
    args = parser.parse_args()

    try:
        sections, units = def_sections(args.def_path, ["VIAS", "SPECIALNETS"])
        if units is None:
            raise ValueError("no UNITS DISTANCE MICRONS line")
        if not sections["SPECIALNETS"]:
            raise ValueError("no SPECIALNETS section")
        technology = Technology()
        read_lef(args.lef, technology, units)
        limits = pad_limits(technology, units)
        if sections["VIAS"]:
            read_def_vias(sections["VIAS"], technology)
        nets = read_special_nets(sections["SPECIALNETS"], technology)
    except (OSError, ValueError, ParseError) as error:
        print(f"check_power_layers: FAIL, cannot read the inputs: {error}")
        return 1

    supply = [net for net in nets if net.use in ("POWER", "GROUND") or net.name in args.net]
    if not supply:
        print(f"check_power_layers: FAIL, {args.def_path} has no special net of USE POWER or USE GROUND")
        return 1

    pads, offenders, via_metal = judge(supply, technology, limits, units)

    print(f"check_power_layers: {args.def_path}")
    print("supply nets " + ", ".join(f"{net.name} ({len(net.wires)} wires, {len(net.vias)} vias)" for net in supply))
    print("pad limit (um) " + ", ".join(f"{layer} {microns(limits[layer], units)}" for layer in CHECKED_LAYERS))
    print(f"{'layer':6} {'via metal':>10} {'largest (um)':>13} {'pads':>7} {'offenders':>10} "
          f"{'length (um)':>12} {'area (um2)':>11}")
    for layer in CHECKED_LAYERS:
        shapes = [offender for offender in offenders if offender[2] == layer]
        length = sum(max(o[3][2] - o[3][0], o[3][3] - o[3][1]) for o in shapes) / units
        area = sum(o[6] for o in shapes) / units / units
        count, largest = via_metal[layer]
        print(f"{layer:6} {count:10d} {microns(largest, units):>13} {pads[layer]:7d} {len(shapes):10d} "
              f"{length:12.3f} {area:11.3f}")
    for line, name, layer, box, parts, kinds, _, reason in offenders[:args.show]:
        print(f"  line {line}: {name} {layer} {'/'.join(kinds)} {microns(box[2] - box[0], units)} x "
              f"{microns(box[3] - box[1], units)} um from ({microns(box[0], units)}, {microns(box[1], units)}) "
              f"to ({microns(box[2], units)}, {microns(box[3], units)}), {parts} rectangle{'s' if parts > 1 else ''}, "
              f"{reason}")
    if len(offenders) > args.show:
        print(f"  ... and {len(offenders) - args.show} more")
    if offenders:
        print(f"check_power_layers: FAIL, {len(offenders)} supply shapes on {CHECKED_LAYERS[0]} to "
              f"{CHECKED_LAYERS[-1]} are neither via stacks nor pads")
        return 1
    print(f"check_power_layers: PASS, supply metal on {CHECKED_LAYERS[0]} to {CHECKED_LAYERS[-1]} is via metal "
          f"and {sum(pads.values())} pads")
    return 0


if __name__ == "__main__":
    sys.exit(main())
