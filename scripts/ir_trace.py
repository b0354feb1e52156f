#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

import numpy as np
import pandas as pd

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
LEVEL = {name: index + 1 for index, name in enumerate(LAYERS)}
SPREAD_REACH = 2.0  # um beyond a source box that still counts as bump spreading
RAIL_PITCH = 0.54  # um between rails of one net, two rows


def fail(message):
    sys.exit(f"ir_trace: {message}")


def need(path):
    path = Path(path)
    if not path.is_file():
        fail(f"missing file {path}")
    return path


def read_table(path, columns, numeric, layers):
    try:
        table = pd.read_csv(need(path), dtype=str)
    except pd.errors.ParserError as error:
        fail(f"{path}: {error}")
    if list(table.columns) != columns:
        fail(f"{path}: unexpected columns {list(table.columns)}")
    for column in numeric:
        table[column] = pd.to_numeric(table[column], errors="coerce")
    bad = table[numeric].isnull().any(axis=1)
    for column in layers:
        bad |= ~table[column].str.fullmatch(r"M\d").fillna(False).astype(bool)
    if bad.any():
        line = int(np.flatnonzero(bad.to_numpy())[0]) + 2
        fail(f"{path}: unparsed line {line}")
    return table


# SIGN-OFF SCRIPT

def read_script(path):
    text = need(path).read_text()
    found = {}
    for key in ("ohms", "sources", "watts", "volts"):
        match = re.search(rf"^set ::so::{key} (.*)$", text, re.M)
        if not match:
            fail(f"{path}: no ::so::{key}")
        found[key] = match.group(1)
    pairs = re.findall(r'"([A-Za-z0-9]+)" "([0-9.eE+-]+)"', found["ohms"])
    ohms = {layer: float(value) for layer, value in pairs}
    boxes = re.findall(r'\[list "(M\d)" \[list "(\d+)" "(\d+)" "(\d+)" "(\d+)"\]\]', found["sources"])
    if not boxes:
        fail(f"{path}: no source boxes")
    sources = [(layer, *(int(v) / 1000.0 for v in box)) for layer, *box in boxes]
    entries = re.findall(r'"((?:[^"\\]|\\.)*)" "([0-9.eE+-]+)"', found["watts"])
    watts = {name.replace("\\", ""): float(value) for name, value in entries}
    volts = float(found["volts"].strip('"'))
    return ohms, sources, watts, volts


# DEF

def read_def(path, net, tech_vias):
    vias = dict(tech_vias)
    shapes = []
    placed_vias = []
    regions = {}
    macros = []
    die = None
    section = None
    in_net = False
    with open(need(path)) as stream:
        for line in stream:
            text = line.strip()
            if text.startswith("DIEAREA"):
                numbers = [int(v) for v in re.findall(r"-?\d+", text)]
                die = tuple(v / 1000.0 for v in numbers)
                continue
            if text.startswith("VIAS "):
                section = "vias"
                continue
            if text.startswith("REGIONS "):
                section = "regions"
                continue
            if text.startswith("COMPONENTS "):
                section = "components"
                continue
            if text.startswith("SPECIALNETS "):
                section = "specialnets"
                continue
            if text.startswith("END "):
                section = None
                continue

            if section == "vias" and text.startswith("-"):
                name = text.split()[1]
                vias[name] = parse_via(text, path)
            elif section == "regions" and text.startswith("-"):
                match = re.match(r"- (\S+) \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
                if not match:
                    fail(f"{path}: unparsed region line: {text}")
                regions[match.group(1)] = tuple(int(v) / 1000.0 for v in match.groups()[1:])
            elif section == "components" and "fakeram" in text:
                match = re.match(r"- (\S+) (\S+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text)
                if not match:
                    fail(f"{path}: unparsed macro line: {text}")
                name, master, x, y, orient = match.groups()
                macros.append((name.replace("\\", ""), master, int(x) / 1000.0, int(y) / 1000.0, orient))
            elif section == "specialnets":
                if text.startswith("- "):
                    in_net = text.split()[1] == net
                    continue
                if not in_net or text in (";", ""):
                    continue
                if text.startswith("+ USE"):
                    continue
                match = re.match(r"(?:\+ ROUTED|NEW) (\S+) (\d+) (.*)$", text)
                if not match:
                    fail(f"{path}: unparsed special wire: {text}")
                layer, width, rest = match.group(1), int(match.group(2)) / 1000.0, match.group(3)
                rest = rest.rstrip(" ;")
                points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", rest)
                tail = re.sub(r"\([^)]*\)", "", rest).split()
                tail = [word for word in tail if word not in ("+", "SHAPE", "STRIPE", "FOLLOWPIN", "DRCFILL", "COREWIRE", "BLOCKRING", "RING", "IOWIRE", "PADRING", "BLOCKWIRE")]
                if len(points) == 1 and len(tail) == 1:
                    x, y = (int(v) / 1000.0 for v in points[0])
                    if tail[0] not in vias:
                        fail(f"{path}: via {tail[0]} not in VIAS")
                    placed_vias.append((tail[0], x, y))
                elif len(points) == 2 and not tail:
                    (x0, y0), (x1, y1) = points
                    x0, y0 = int(x0) / 1000.0, int(y0) / 1000.0
                    x1 = x0 if x1 == "*" else int(x1) / 1000.0
                    y1 = y0 if y1 == "*" else int(y1) / 1000.0
                    shapes.append((layer, width, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                else:
                    fail(f"{path}: unparsed special wire: {text}")
    if die is None or not shapes:
        fail(f"{path}: no die area or no shapes for {net}")
    return die, vias, shapes, placed_vias, regions, macros


def parse_via(text, path):
    match = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
    if match:
        cut_layer = match.group(2)
        size = [int(v) / 1000.0 for v in re.search(r"CUTSIZE (\d+) (\d+)", text).groups()]
        space = [int(v) / 1000.0 for v in re.search(r"CUTSPACING (\d+) (\d+)", text).groups()]
        rowcol = re.search(r"ROWCOL (\d+) (\d+)", text)
        rows, columns = (int(v) for v in rowcol.groups()) if rowcol else (1, 1)
        width = columns * size[0] + (columns - 1) * space[0]
        height = rows * size[1] + (rows - 1) * space[1]
        return cut_layer, rows * columns, width, height
    rects = re.findall(r"RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    cuts = [r for r in rects if r[0].startswith("V")]
    if not cuts:
        fail(f"{path}: unparsed via: {text}")
    xs = [int(v) / 1000.0 for r in cuts for v in (r[1], r[3])]
    ys = [int(v) / 1000.0 for r in cuts for v in (r[2], r[4])]
    return cuts[0][0], len(cuts), max(xs) - min(xs), max(ys) - min(ys)


def read_tech_vias(path):
    vias = {}
    for name, body in re.findall(r"^VIA (\S+)[^\n]*\n(.*?)^END \1", need(path).read_text(), re.S | re.M):
        cut_layer = None
        rects = []
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                cut_layer = words[1] if words[1].startswith("V") else None
            elif words[:1] == ["RECT"] and cut_layer:
                rects.append((cut_layer, *(float(v) for v in words[1:5])))
        if rects:
            xs = [v for r in rects for v in (r[1], r[3])]
            ys = [v for r in rects for v in (r[2], r[4])]
            vias[name] = (rects[0][0], len(rects), max(xs) - min(xs), max(ys) - min(ys))
    return vias


def read_macro_sizes(paths):
    sizes = {}
    for path in paths:
        text = need(path).read_text()
        for name, width, height in re.findall(r"^MACRO (\S+)\n.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


# GRID MODEL

def node_keys(table, end):
    x = table[f"{end} X location"].map("{:.4f}".format)
    y = table[f"{end} Y location"].map("{:.4f}".format)
    return table[f"{end} Layer"] + ":" + x + ":" + y


class Grid:
    def __init__(self, path):
        columns = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                   "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
        table = read_table(path, columns, columns[1:3] + columns[4:], ["Node0 Layer", "Node1 Layer"])
        keys0 = node_keys(table, "Node0")
        keys1 = node_keys(table, "Node1")
        codes, names = pd.factorize(pd.concat([keys0, keys1], ignore_index=True))
        count = len(table)
        self.a = codes[:count]
        self.b = codes[count:]
        self.current = table["Current"].to_numpy()
        self.names = names
        parts = pd.Series(names).str.split(":", expand=True)
        self.layer = parts[0].map(LEVEL).to_numpy()
        self.x = parts[1].astype(float).to_numpy()
        self.y = parts[2].astype(float).to_numpy()
        order = np.argsort(np.concatenate([self.a, self.b]), kind="stable")
        ends = np.concatenate([self.a, self.b])[order]
        self.branch_of = np.concatenate([np.arange(count), np.arange(count)])[order]
        self.start = np.searchsorted(ends, np.arange(len(names) + 1))

    def branches(self, node):
        return self.branch_of[self.start[node]:self.start[node + 1]]

    def other(self, branch, node):
        return self.b[branch] if self.a[branch] == node else self.a[branch]

    def nearest(self, level, x, y):
        candidates = np.flatnonzero(self.layer == level)
        distance = np.hypot(self.x[candidates] - x, self.y[candidates] - y)
        return candidates[np.argmin(distance)]


# BRANCH RESISTANCE

class Resistance:
    def __init__(self, grid, ohms, shapes, vias, placed_vias):
        self.grid = grid
        self.ohms = ohms
        self.shapes = {}
        for layer, width, x0, y0, x1, y1 in shapes:
            self.shapes.setdefault(layer, []).append((width, x0, y0, x1, y1))
        self.arrays = {}
        for name, x, y in placed_vias:
            cut_layer, cuts, width, height = vias[name]
            self.arrays.setdefault(cut_layer, []).append((x, y, width, height, cuts))
        self.share_cache = {}

    def wire(self, level, x0, y0, x1, y1):
        layer = LAYERS[level - 1]
        length = math.hypot(x1 - x0, y1 - y0)
        if length == 0:
            return 0.0, None
        horizontal = abs(y1 - y0) < 1e-6
        vertical = abs(x1 - x0) < 1e-6
        mx, my = (x0 + x1) / 2, (y0 + y1) / 2
        best = None
        for width, sx0, sy0, sx1, sy1 in self.shapes.get(layer, []):
            half = width / 2
            if horizontal and sy0 == sy1 and abs(my - sy0) <= half + 1e-6 and sx0 - half <= mx <= sx1 + half:
                best = width if best is None else max(best, width)
            if vertical and sx0 == sx1 and abs(mx - sx0) <= half + 1e-6 and sy0 - half <= my <= sy1 + half:
                best = width if best is None else max(best, width)
        if best is None:
            # The solver joins a via node to the nearest strap node, which can lie off the
            # strap axis. Such a branch takes the width of the strap that it lies on.
            for width, sx0, sy0, sx1, sy1 in self.shapes.get(layer, []):
                half = width / 2
                if sy0 == sy1 and abs(my - sy0) <= half + 1e-6 and sx0 - half <= mx <= sx1 + half:
                    best = width
                if sx0 == sx1 and abs(mx - sx0) <= half + 1e-6 and sy0 - half <= my <= sy1 + half:
                    best = width
        if best is None:
            fail(f"no {layer} shape under branch ({x0},{y0})-({x1},{y1})")
        return self.ohms[layer] * length / best, best

    def via(self, lower, x0, y0, x1, y1):
        cut_layer = f"V{lower}"
        mx, my = (x0 + x1) / 2, (y0 + y1) / 2
        reach = 0.3
        chosen = None
        for array in self.arrays.get(cut_layer, []):
            ax, ay, width, height, cuts = array
            gap = max(abs(mx - ax) - width / 2, 0) + max(abs(my - ay) - height / 2, 0)
            if gap <= reach and (chosen is None or gap < chosen[0]):
                chosen = (gap, array)
        if chosen is None:
            fail(f"no {cut_layer} array at ({mx:.3f},{my:.3f})")
        array = chosen[1]
        if array not in self.share_cache:
            self.share_cache[array] = self.branches_on(lower, array, reach)
        branches = self.share_cache[array]
        cuts = array[4] / max(branches, 1)
        return self.ohms[cut_layer] / cuts, cuts

    def branches_on(self, lower, array, reach):
        # The solver splits a cut array over several branches. Every branch of the array
        # is given an equal share of its cuts.
        grid = self.grid
        ax, ay, width, height, cuts = array
        mask = (grid.layer[grid.a] == lower) & (grid.layer[grid.b] == lower + 1)
        mask |= (grid.layer[grid.b] == lower) & (grid.layer[grid.a] == lower + 1)
        near = np.flatnonzero(mask & (np.abs(grid.x[grid.a] - ax) < width / 2 + 2) & (np.abs(grid.y[grid.a] - ay) < height / 2 + 2))
        mx = (grid.x[grid.a[near]] + grid.x[grid.b[near]]) / 2
        my = (grid.y[grid.a[near]] + grid.y[grid.b[near]]) / 2
        gap = np.maximum(np.abs(mx - ax) - width / 2, 0) + np.maximum(np.abs(my - ay) - height / 2, 0)
        return int(np.count_nonzero(gap <= reach))


# TRACE

def part_name(level0, level1, spreading):
    if level0 == level1:
        if level0 == 9 and spreading:
            return "bump spreading (M9)"
        return f"M{level0} {'rail' if level0 <= 2 else 'strap' if level0 >= 7 else 'wire'}"
    return f"V{min(level0, level1)}"


def in_source(x, y, sources, reach):
    for _, x0, y0, x1, y1 in sources:
        if x0 - reach <= x <= x1 + reach and y0 - reach <= y <= y1 + reach:
            return True
    return False


def trace(grid, resistance, sources, pin_x, pin_y):
    node = grid.nearest(1, pin_x, pin_y)
    visited = {node}
    parts = {}
    steps = 0
    stack = (math.nan, math.nan)
    while not (grid.layer[node] == 9 and in_source(grid.x[node], grid.y[node], sources, 0.0)):
        best = None
        for branch in grid.branches(node):
            neighbor = grid.other(branch, node)
            if neighbor in visited:
                continue
            if grid.layer[neighbor] < grid.layer[node] and grid.layer[neighbor] < 8:
                continue
            if best is None or grid.current[branch] > grid.current[best[0]]:
                best = (branch, neighbor)
        if best is None:
            fail(f"trace from ({pin_x},{pin_y}) stuck at {grid.names[node]}")
        branch, neighbor = best
        l0, l1 = grid.layer[node], grid.layer[neighbor]
        x0, y0, x1, y1 = grid.x[node], grid.y[node], grid.x[neighbor], grid.y[neighbor]
        if l0 == l1:
            ohms, _ = resistance.wire(l0, x0, y0, x1, y1)
            spreading = in_source((x0 + x1) / 2, (y0 + y1) / 2, sources, SPREAD_REACH)
        else:
            ohms, _ = resistance.via(min(l0, l1), x0, y0, x1, y1)
            spreading = False
        name = part_name(l0, l1, spreading)
        if name == "V2":
            stack = (x0, y0)
        entry = parts.setdefault(name, [0.0, 0, 0.0])
        entry[0] += grid.current[branch] * ohms
        entry[1] += 1
        entry[2] = max(entry[2], grid.current[branch])
        visited.add(neighbor)
        node = neighbor
        steps += 1
        if steps > 20000:
            fail(f"trace from ({pin_x},{pin_y}) did not reach a source")
    return parts, (grid.x[node], grid.y[node]), stack


# CURRENT DENSITY

def stacks(placed_vias, vias, box):
    x0, y0, x1, y1 = box
    cuts = {f"V{level}": [] for level in range(2, 7)}
    for name, x, y in placed_vias:
        cut_layer, count = vias[name][:2]
        if cut_layer in cuts and x0 <= x < x1 and y0 <= y < y1:
            cuts[cut_layer].append(count)
    found = len(cuts["V2"])
    rails = (y1 - y0) / RAIL_PITCH
    per_rail = found / rails / ((x1 - x0) / 10.0)
    levels = "/".join(f"{sum(c) / len(c):.1f}" if c else "-" for c in cuts.values())
    return found, per_rail, levels


def density(pins, watts, volts, macros, sizes, boxes, die):
    amps = pins["Instance"].map(watts).fillna(0.0).to_numpy() / volts
    names = set(m[0] for m in macros)
    cell = ~pins["Instance"].isin(names).to_numpy()
    x, y = pins["X location"].to_numpy(), pins["Y location"].to_numpy()
    rows = []
    for label, (x0, y0, x1, y1) in boxes:
        inside = cell & (x >= x0) & (x < x1) & (y >= y0) & (y < y1)
        cell_amps = amps[inside].sum()
        macro_amps = 0.0
        for name, master, mx, my, orient in macros:
            if master not in sizes:
                fail(f"no size for {master}")
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            overlap = max(0.0, min(x1, mx + width) - max(x0, mx)) * max(0.0, min(y1, my + height) - max(y0, my))
            macro_amps += watts.get(name, 0.0) / volts * overlap / (width * height)
        area = (x1 - x0) * (y1 - y0)
        rows.append((label, area, cell_amps, macro_amps))
    return rows


def report_pin(net, grid, resistance, sources, volts, pins, pin_x, pin_y):
    distance = np.hypot(pins["X location"] - pin_x, pins["Y location"] - pin_y)
    pin = pins.iloc[int(np.argmin(distance))]
    # The ground file holds the rise above 0 V, the power file the voltage itself.
    drop = pin["Voltage"] if net == "VSS" else volts - pin["Voltage"]
    parts, source, stack = trace(grid, resistance, sources, pin["X location"], pin["Y location"])
    total = sum(p[0] for p in parts.values())
    print(f"# {net} pin {pin['Instance']} ({pin['X location']:.3f}, {pin['Y location']:.3f})"
          f" drop {drop * 1e3:.2f} mV, rail stack at ({stack[0]:.3f}, {stack[1]:.3f}),"
          f" source reached at ({source[0]:.3f}, {source[1]:.3f})")
    print("part,branches,max current (mA),drop (mV),share (%)")
    order = sorted(parts, key=lambda name: (name.startswith("bump"), name[0] == "M", name))
    for name in order:
        value, count, peak = parts[name]
        print(f"{name},{count},{peak * 1e3:.3f},{value * 1e3:.2f},{100 * value / drop:.1f}")
    print(f"sum,,,{total * 1e3:.2f},{100 * total / drop:.1f}")
    print(f"mismatch,,,{(total - drop) * 1e3:+.2f},")
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", required=True, help="sign-off ir/ folder")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="macro LEFs for their sizes")
    parser.add_argument("--pin", action="append", required=True, help="NET:X,Y of a pin to trace, repeatable")
    parser.add_argument("--corridor", default="175,225", help="x range of the corridor in um")
    parser.add_argument("--area", action="append", default=[], help="NAME:X0,Y0,X1,Y1 of a further area, repeatable")
    args = parser.parse_args()

    sizes = read_macro_sizes(args.lef)
    tech_vias = read_tech_vias(args.tech_lef)
    corridor = [float(v) for v in args.corridor.split(",")]
    ir = Path(args.ir)
    requests = {}
    for request in args.pin:
        match = re.fullmatch(r"(\w+):([\d.]+),([\d.]+)", request)
        if not match:
            fail(f"bad --pin {request}")
        requests.setdefault(match.group(1), []).append((float(match.group(2)), float(match.group(3))))

    for net, places in requests.items():
        ohms, sources, watts, volts = read_script(ir / f"{net}.tcl")
        die, vias, shapes, placed_vias, regions, macros = read_def(args.def_file, net, tech_vias)
        columns = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
        pins = read_table(ir / f"{net}.voltage.csv", columns, columns[3:], ["Layer"])
        pins["Instance"] = pins["Instance"].str.replace("\\", "", regex=False)
        grid = Grid(ir / f"{net}.current.csv")
        resistance = Resistance(grid, ohms, shapes, vias, placed_vias)
        for pin_x, pin_y in places:
            report_pin(net, grid, resistance, sources, volts, pins, pin_x, pin_y)

        # CURRENT DENSITY
        boxes = []
        for name in ("south_stage", "north_stage"):
            if name not in regions:
                fail(f"no region {name} in the DEF")
            x0, y0, x1, y1 = regions[name]
            boxes.append((f"{name} area", (x0, y0, x1, y1)))
            boxes.append((f"{name} corridor end", (corridor[0], y0, corridor[1], y1)))
            boxes.append((f"{name} band", (die[0], y0, die[2], y1)))
        for request in args.area:
            match = re.fullmatch(r"([^:]+):([\d.]+),([\d.]+),([\d.]+),([\d.]+)", request)
            if not match:
                fail(f"bad --area {request}")
            boxes.append((match.group(1), tuple(float(v) for v in match.groups()[1:])))
        boxes.append(("die", die))
        print(f"# current density and {net} rail stacks")
        print("area,um2,cells (mA),macros (mA),A/cm2 (all),A/cm2 (cells),macro share (%),"
              "stacks,stacks per rail per 10 um,cuts V2/V3/V4/V5/V6")
        for label, area, cell_amps, macro_amps in density(pins, watts, volts, macros, sizes, boxes, die):
            total = cell_amps + macro_amps
            count, per_rail, cuts = stacks(placed_vias, vias, dict(boxes)[label])
            print(f"{label},{area:.0f},{cell_amps * 1e3:.2f},{macro_amps * 1e3:.2f},{total / area * 1e8:.1f},"
                  f"{cell_amps / area * 1e8:.1f},{100 * macro_amps / total:.1f},{count},{per_rail:.2f},{cuts}")
        print()


if __name__ == "__main__":
    main()
