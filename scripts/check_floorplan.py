#!/usr/bin/env python3
import argparse
import fnmatch
import re
import subprocess
import sys
from pathlib import Path

SETTINGS = [
    "target_utilization", "die_aspect", "macro_halo", "corridor_width", "transition_master",
    "engine_pattern", "north_engines", "south_engines", "south_engines_east", "north_orients",
    "south_orients", "west_pins", "east_pins", "south_bus", "north_bus", "scan_chain_count",
    "scan_balance", "sync_first_stage", "scan_in_port", "scan_out_port", "scan_enable_port",
    "signal_layers", "mesh_layers", "cell_lefs", "macro_lefs", "macro_masters", "tap_master", "site_name",
    "corridor_stage_depth", "frozen_die",
]

# DEF names of the orientations that the settings give in OpenDB terms
ORIENTS = {"R0": "N", "R180": "S", "MY": "FN", "MX": "FS", "R90": "W", "R270": "E", "MXR90": "FW", "MYR90": "FE"}
SIGNAL_LAYERS = {f"M{index}" for index in range(1, 8)}
SUPPLY_LAYERS = {"M8", "M9"}


class Layout:
    def __init__(self, path):
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special_layers = {}
        self.routed_layers = set()
        self._read(Path(path).read_text())

    def _read(self, text):
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        if units:
            self.units = float(units.group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        if not die:
            raise ValueError("no DIEAREA")
        self.die = [int(value) / self.units for value in die.groups()]
        for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, count, _, step, _ = (int(value) for value in match.groups())
            self.rows.append((x / self.units, y / self.units, (x + count * step) / self.units))
        self._components(self._section(text, "COMPONENTS"))
        self._pins(self._section(text, "PINS"))
        self._special(self._section(text, "SPECIALNETS"))
        self._nets(self._section(text, "NETS"))

    @staticmethod
    def _section(text, name):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
        return match.group(1) if match else ""

    @staticmethod
    def _statements(body):
        for statement in body.split(";"):
            statement = " ".join(statement.split())
            if statement.startswith("- "):
                yield statement[2:]

    def _components(self, body):
        for statement in self._statements(body):
            words = statement.split()
            name, master = words[0], words[1]
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            halo = re.search(r"\+ HALO (-?\d+) (-?\d+) (-?\d+) (-?\d+)", statement)
            self.components[name] = {
                "master": master,
                "x": int(place.group(2)) / self.units if place else None,
                "y": int(place.group(3)) / self.units if place else None,
                "orient": place.group(4) if place else None,
                "halo": [int(value) / self.units for value in halo.groups()] if halo else None,
            }

    def _pins(self, body):
        for statement in self._statements(body):
            name = statement.split()[0]
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
            self.pins[name] = {
                "layer": layer.group(1) if layer else None,
                "x": int(place.group(2)) / self.units if place else None,
                "y": int(place.group(3)) / self.units if place else None,
                "special": "+ SPECIAL" in statement,
            }

    def _special(self, body):
        for statement in self._statements(body):
            name = statement.split()[0]
            self.special_layers[name] = set(re.findall(r"(?:ROUTED|NEW) (M\d+|Pad)", statement))

    def _nets(self, body):
        for statement in self._statements(body):
            name = statement.split()[0]
            head = statement.split("+")[0]
            self.nets[name] = re.findall(r"\( (\S+) (\S+) \)", head)
            self.routed_layers.update(re.findall(r"(?:ROUTED|NEW) (M\d+)", statement))


def read_settings(path):
    names = " ".join(SETTINGS)
    script = (
        f"source {{{path}}}\n"
        f"foreach name {{{names}}} {{ puts \"$name\\t[set $name]\\t[join [set $name] \\x1f]\" }}\n"
    )
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=False)
    if result.returncode != 0:
        raise RuntimeError(f"tclsh could not read {path}: {result.stderr.strip()}")
    settings = {}
    lists = {}
    for line in result.stdout.splitlines():
        name, value, items = line.split("\t")
        settings[name] = value
        lists[name] = items.split("\x1f") if items else []
    missing = set(SETTINGS) - set(settings)
    if missing:
        raise RuntimeError(f"{path} lacks {', '.join(sorted(missing))}")
    return settings, lists


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        text = Path(path).read_text()
        for kind in ("MACRO", "SITE"):
            for match in re.finditer(rf"^{kind} (\S+)(.*?)^END \1", text, re.M | re.S):
                size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
                if size:
                    sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


class Checker:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, misses, detail=""):
        if misses:
            self.failed += 1
            print(f"FAIL {name}")
            for miss in misses[:12]:
                print(f"     {miss}")
            if len(misses) > 12:
                print(f"     ... and {len(misses) - 12} more")
        else:
            self.passed += 1
            print(f"PASS {name}{': ' + detail if detail else ''}")


def box(layout, sizes, name):
    component = layout.components[name]
    width, height = sizes[component["master"]]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def core_of(layout, row_height):
    if not layout.rows:
        raise ValueError("the DEF has no rows")
    return (min(row[0] for row in layout.rows), min(row[1] for row in layout.rows),
            max(row[2] for row in layout.rows), max(row[1] for row in layout.rows) + row_height)


def check_outline(checker, settings, lists, floorplan, sizes, core):
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = sum(sizes[component["master"]][0] * sizes[component["master"]][1]
               for component in floorplan.components.values())
    utilization = used / core_area
    target = float(settings["target_utilization"])
    misses = []
    frozen = lists["frozen_die"]
    if frozen:
        # After RTL freeze the outline is the one derived then, and a netlist changed
        # after freeze gives whatever utilization it has in that outline.
        width, height = (float(value) for value in frozen)
        die = floorplan.die
        if abs(die[2] - die[0] - width) > 0.001 or abs(die[3] - die[1] - height) > 0.001:
            misses.append(f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um against the outline frozen at "
                          f"{width:.3f} x {height:.3f} um")
        detail = f"{100 * utilization:.2f}% of the core at the floorplan, in the outline frozen at RTL freeze"
    else:
        if abs(utilization - target) > 0.01:
            misses.append(f"starting utilization {100 * utilization:.2f}% against {100 * target:.0f}% within a point")
        detail = f"{100 * utilization:.2f}% of the core at the floorplan"
    checker.check("utilization", misses, detail)

    die = floorplan.die
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    target = float(settings["die_aspect"])
    misses = [f"die aspect {aspect:.3f} against {target}"] if abs(aspect - target) > 0.01 else []
    checker.check("aspect", misses, f"{die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, {aspect:.3f}")


def check_macros(checker, settings, lists, layout, sizes):
    halo = float(settings["macro_halo"])
    masters = set(lists["macro_masters"])
    macros = [name for name, component in layout.components.items() if component["master"] in masters]
    misses = []
    if len(macros) != 42:
        misses.append(f"{len(macros)} macros, 42 expected")
    boxes = {name: box(layout, sizes, name) for name in macros}
    for name in macros:
        component = layout.components[name]
        if component["halo"] is None or min(component["halo"]) < halo - 1e-6:
            misses.append(f"{name}: keep-out {component['halo']} under {halo} um")
    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            a, b = boxes[first], boxes[second]
            if a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6:
                misses.append(f"{first} overlaps {second}")
    keep_outs = [(b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo, name) for name, b in boxes.items()]
    cells = 0
    for name, component in layout.components.items():
        if component["master"] in masters or component["x"] is None:
            continue
        cells += 1
        cell = box(layout, sizes, name)
        for keep_out in keep_outs:
            if cell[0] < keep_out[2] - 1e-6 and keep_out[0] < cell[2] - 1e-6 and \
               cell[1] < keep_out[3] - 1e-6 and keep_out[1] < cell[3] - 1e-6:
                misses.append(f"{name} lies in the keep-out of {keep_out[4]}")
    checker.check("macro keep-outs", misses, f"{len(macros)} macros with {halo} um keep-outs, {cells} cells outside them")
    return boxes


def check_rows(checker, settings, lists, layout, boxes, core):
    master = settings["transition_master"]
    banks = {name: b for name, b in boxes.items() if layout.components[name]["master"] == master}
    north = sorted((b[0], name) for name, b in banks.items() if b[3] > (core[1] + core[3]) / 2)
    south = sorted((b[0], name) for name, b in banks.items() if b[3] <= (core[1] + core[3]) / 2)
    misses = []
    for label, row, orients, edge in (("north", north, lists["north_orients"], "top"),
                                      ("south", south, lists["south_orients"], "bottom")):
        if len(row) != 16:
            misses.append(f"{label} row holds {len(row)} macros, 16 expected")
            continue
        expected = [ORIENTS[orient] for orient in orients]
        for index, (_, name) in enumerate(row):
            orient = layout.components[name]["orient"]
            if orient != expected[index % 2]:
                misses.append(f"{label} row position {index}: {name} is {orient}, {expected[index % 2]} expected")
            b = banks[name]
            gap = core[3] - b[3] if edge == "top" else b[1] - core[1]
            if gap > 0.1:
                misses.append(f"{name} stands {gap:.3f} um off the {edge} core edge")
    checker.check("macro orientations per row", misses, "north " + "/".join(lists["north_orients"])
                  + ", south " + "/".join(lists["south_orients"]) + ", flush with the core edges")

    pattern = re.compile(settings["engine_pattern"])
    expected_rows = (("north", north, [int(e) for e in lists["north_engines"]], [2]),
                     ("south", south, [int(e) for e in lists["south_engines"]] + [None]
                      + [int(e) for e in lists["south_engines_east"]], [2]))
    misses = []
    corridors = []
    engine_spans = {}
    for label, row, owners, _ in expected_rows:
        if len(row) != 16:
            continue
        for index, (_, name) in enumerate(row):
            match = pattern.search(name)
            owner = int(match.group(1)) if match else None
            if owner != owners[index // 4]:
                want = f"engine {owners[index // 4]}" if owners[index // 4] is not None else "an edge window"
                misses.append(f"{label} row position {index}: {name} belongs to {want}")
        corridors.append((banks[row[7][1]][2], banks[row[8][1]][0]))
        for index, (_, name) in enumerate(row):
            owner = owners[index // 4]
            if owner is not None:
                span = engine_spans.setdefault(owner, [banks[name][0], banks[name][2]])
                span[0] = min(span[0], banks[name][0])
                span[1] = max(span[1], banks[name][2])
    width = min(right - left for left, right in corridors) if corridors else 0.0
    middle = (layout.die[0] + layout.die[2]) / 2
    for left, right in corridors:
        if not left < middle < right:
            misses.append(f"corridor {left:.2f} to {right:.2f} um misses the die centre {middle:.2f}")
    if width < float(settings["corridor_width"]) - 1.0:
        misses.append(f"corridor {width:.2f} um wide, {settings['corridor_width']} planned")
    checker.check("engine pairs and corridor", misses, f"corridor {width:.2f} um wide at the die centre")
    return corridors, engine_spans


def check_band(checker, settings, layout, boxes, corridors, banks_by_engine):
    master = settings["transition_master"]
    rows = [b for name, b in boxes.items() if layout.components[name]["master"] == master]
    middle = (layout.die[1] + layout.die[3]) / 2
    band_bottom = max((b[3] for b in rows if b[3] <= middle), default=layout.die[1])
    band_top = min((b[1] for b in rows if b[1] > middle), default=layout.die[3])
    left = max((pair[0] for pair in corridors), default=layout.die[0])
    right = min((pair[1] for pair in corridors), default=layout.die[2])
    pattern = re.compile(settings["engine_pattern"])
    misses = []
    count = 0
    for name, b in boxes.items():
        if layout.components[name]["master"] == master:
            continue
        count += 1
        if b[1] < band_bottom - 1e-6 or b[3] > band_top + 1e-6:
            misses.append(f"{name} lies outside the band {band_bottom:.2f} to {band_top:.2f} um")
        if b[0] < right and left < b[2]:
            misses.append(f"{name} stands in the corridor")
        match = pattern.search(name)
        if match and int(match.group(1)) in banks_by_engine:
            span = banks_by_engine[int(match.group(1))]
            centre = (b[0] + b[2]) / 2
            if not span[0] <= centre <= span[1]:
                misses.append(f"{name} lies outside its engine's columns {span[0]:.2f} to {span[1]:.2f} um")
    checker.check("band macros", misses, f"{count} macros between the rows, none in the corridor, class maps under their engines")


def check_stages(checker, settings, layout, sizes, corridors, core):
    depth = float(settings["corridor_stage_depth"])
    left = max((pair[0] for pair in corridors), default=layout.die[0])
    right = min((pair[1] for pair in corridors), default=layout.die[2])
    masters = {name: component["master"] for name, component in layout.components.items()}
    follower = re.compile(r"^(BUF|INV|HB)")
    by_net = {}
    for net, connections in layout.nets.items():
        by_net[net] = connections
    net_of = {}
    for net, connections in layout.nets.items():
        for connection in connections:
            net_of.setdefault(connection, []).append(net)

    # Buffers and inverters make no stage, and repair can put two in a row where a stage flop also
    # drives the end of a scan chain, so up to three of them are followed.
    def flops_near(port, want_pin):
        found = set()
        nets = net_of.get(("PIN", port), [])
        for _ in range(4):
            following = []
            for net in nets:
                for inst, pin in by_net[net]:
                    if inst == "PIN":
                        continue
                    if masters.get(inst, "").startswith(("SDFH", "DFF")) and pin in want_pin:
                        found.add(inst)
                    elif follower.match(masters.get(inst, "")):
                        for other in ("A", "Y"):
                            following.extend(net_of.get((inst, other), []))
            nets = [net for net in following if net not in nets]
        return found

    misses = []
    counts = []
    for side, prefix, pins, low, high in (
            ("south", "pbuf_in_", ("D",), core[1], core[1] + depth),
            ("north", "pbuf_out_", ("QN", "Q"), core[3] - depth, core[3])):
        flops = set()
        for port in layout.pins:
            if port.startswith(prefix):
                flops |= flops_near(port, pins)
        counts.append(len(flops))
        if len(flops) != 544:
            misses.append(f"{len(flops)} {side} stage flops found next to the {prefix}* pins, 544 expected")
        for flop in sorted(flops):
            b = box(layout, sizes, flop)
            if b[1] < low - 1e-6 or b[3] > high + 1e-6 or b[0] < left - 1e-6 or b[2] > right + 1e-6:
                misses.append(f"{flop} of the {side} stage lies outside the corridor end")
    checker.check("through-bus stages", misses, f"{counts[0]} flops at the south end and {counts[-1]} at the north end of the corridor")


def bus_bits(layout, buses):
    bits = []
    for bus in buses:
        indexes = sorted(int(match.group(1)) for name in layout.pins
                         for match in [re.fullmatch(re.escape(bus) + r"\[(\d+)\]", name)] if match)
        bits.extend(f"{bus}[{index}]" for index in indexes)
    return bits


def check_pins(checker, settings, lists, layout, corridors):
    die = layout.die
    edges = {"west": lists["west_pins"], "east": lists["east_pins"]}
    misses = []
    placed = 0
    for name, pin in layout.pins.items():
        if pin["special"]:
            continue
        if pin["x"] is None:
            misses.append(f"{name} is not placed")
            continue
        placed += 1
        side = None
        if abs(pin["x"] - die[0]) < 0.5:
            side = "west"
        elif abs(pin["x"] - die[2]) < 0.5:
            side = "east"
        elif abs(pin["y"] - die[1]) < 0.5:
            side = "south"
        elif abs(pin["y"] - die[3]) < 0.5:
            side = "north"
        wanted = None
        for edge, patterns in edges.items():
            if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
                wanted = edge
        for bus in lists["south_bus"]:
            if name.startswith(bus + "["):
                wanted = "south"
        for bus in lists["north_bus"]:
            if name.startswith(bus + "["):
                wanted = "north"
        if wanted is None:
            misses.append(f"{name} has no side in the settings")
        elif side != wanted:
            misses.append(f"{name} is on the {side} edge, {wanted} expected")
        if pin["layer"] not in SIGNAL_LAYERS:
            misses.append(f"{name} is on {pin['layer']}, signal pins stay on M1 to M7")
    checker.check("pin sides", misses, f"{placed} signal pins on their edges")

    south = bus_bits(layout, lists["south_bus"])
    north = bus_bits(layout, lists["north_bus"])
    misses = []
    if len(south) != 544 or len(north) != 544:
        misses.append(f"{len(south)} bits in and {len(north)} bits out, 544 each expected")
    left = max((pair[0] for pair in corridors), default=die[0])
    right = min((pair[1] for pair in corridors), default=die[2])
    previous = None
    for bit_in, bit_out in zip(south, north):
        pin_in, pin_out = layout.pins[bit_in], layout.pins[bit_out]
        if abs(pin_in["x"] - pin_out["x"]) > 1e-6 or pin_in["layer"] != pin_out["layer"]:
            misses.append(f"{bit_in} at x {pin_in['x']} on {pin_in['layer']}, "
                          f"{bit_out} at x {pin_out['x']} on {pin_out['layer']}")
        if previous is not None and pin_in["x"] <= previous:
            misses.append(f"{bit_in} at x {pin_in['x']} is not east of the bit before it")
        if not left <= pin_in["x"] <= right:
            misses.append(f"{bit_in} at x {pin_in['x']} lies outside the corridor {left:.2f} to {right:.2f}")
        previous = pin_in["x"]
    detail = f"{len(south)} bits, x {layout.pins[south[0]]['x']:.3f} to {layout.pins[south[-1]]['x']:.3f} um" if south else ""
    checker.check("through-bus bit order", misses, detail)


def check_chains(checker, settings, layout):
    scan_flops = {name for name, component in layout.components.items() if component["master"].startswith("SDFH")}
    masters = {name: component["master"] for name, component in layout.components.items()}
    loads = {}
    outputs = {}
    inputs = {}
    for net, connections in layout.nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                loads.setdefault(net, []).append(("PIN", pin))
            elif pin in ("Y", "QN", "Q"):
                outputs[inst] = net
            else:
                loads.setdefault(net, []).append((inst, pin))
                inputs[(inst, pin)] = net
    drivers = {net: inst for inst, net in outputs.items()}
    pin_nets = {pin: net for net, connections in layout.nets.items() for inst, pin in connections if inst == "PIN"}
    follower = re.compile(r"^(BUF|INV|HB)")
    buffer = re.compile(r"^(BUF|HB)")
    gate = re.compile(r"^AND2x")
    enable_net = pin_nets.get(settings["scan_enable_port"])
    sync_first = re.compile(settings["sync_first_stage"])

    # scan_en itself, or a copy through buffers and an even number of inverters
    def from_enable(net):
        seen = set()
        inversions = 0
        while net is not None and net not in seen:
            if net == enable_net:
                return inversions % 2 == 0
            seen.add(net)
            driver = drivers.get(net)
            if driver is None or not follower.match(masters.get(driver, "")):
                return False
            inversions += not buffer.match(masters.get(driver, ""))
            net = inputs.get((driver, "A"))
        return False

    # Each chain leaves through an AND2 whose other input is scan_en.
    def next_stop(net, seen):
        found = []
        for inst, pin in loads.get(net, []):
            if inst == "PIN":
                found.append(("PIN", pin))
            elif pin == "SI" and inst in scan_flops:
                found.append((inst, "SI"))
            elif inst not in outputs or inst in seen:
                continue
            elif follower.match(masters.get(inst, "")):
                seen.add(inst)
                found.extend(next_stop(outputs[inst], seen))
            elif gate.match(masters.get(inst, "")) and pin in ("A", "B"):
                if from_enable(inputs.get((inst, "B" if pin == "A" else "A"))):
                    seen.add(inst)
                    found.extend(next_stop(outputs[inst], seen))
        return found

    count = int(settings["scan_chain_count"])
    scan_in, scan_out = settings["scan_in_port"], settings["scan_out_port"]
    misses = []
    lengths = []
    chained = set()
    for index in range(count):
        start = f"{scan_in}[{index}]"
        net = pin_nets.get(start)
        if net is None:
            misses.append(f"{start} drives nothing")
            continue
        length = 0
        flop = None
        while True:
            stops = [stop for stop in next_stop(net, set()) if stop[0] != "PIN" or stop[1].startswith(scan_out)]
            if len(stops) != 1:
                where = flop or start
                misses.append(f"chain {index}: after {where} the path reaches {len(stops)} scan inputs or outputs")
                break
            inst, pin = stops[0]
            if inst == "PIN":
                if pin != f"{scan_out}[{index}]":
                    misses.append(f"chain {index} ends on {pin}")
                if flop and sync_first.search(flop):
                    misses.append(f"chain {index} ends on the synchronizer first stage {flop}")
                break
            if inst in chained:
                misses.append(f"chain {index}: {inst} is stitched twice")
                break
            chained.add(inst)
            flop = inst
            length += 1
            net = outputs.get(inst)
            if net is None:
                misses.append(f"chain {index}: {inst} drives nothing")
                break
        lengths.append(length)
    loose = scan_flops - chained
    if loose:
        misses.append(f"{len(loose)} scan flops in no chain, such as {sorted(loose)[0]}")
    in_chain_sync = [name for name in chained if sync_first.search(name)]
    if in_chain_sync:
        misses.append(f"{len(in_chain_sync)} synchronizer first stages in chains, such as {in_chain_sync[0]}")
    if len(lengths) == count and min(lengths) > 0:
        spread = max(lengths) / min(lengths) - 1.0
        if spread > float(settings["scan_balance"]):
            misses.append(f"chains of {min(lengths)} to {max(lengths)} flops differ by {100 * spread:.1f}%")
    detail = f"{len(lengths)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops, {len(chained)} in all"
    checker.check("scan chains", misses, detail)


def check_layers(checker, settings, lists, layout):
    misses = []
    low, high = lists["signal_layers"]
    for layer in (low, high):
        if layer not in SIGNAL_LAYERS:
            misses.append(f"signal routing layer {layer} in the settings lies outside M1 to M7")
    mesh = lists["mesh_layers"]
    if set(mesh) != SUPPLY_LAYERS:
        misses.append(f"mesh layers {mesh} in the settings, M8 and M9 expected")
    above = sorted(layer for layer in layout.routed_layers if layer not in SIGNAL_LAYERS)
    if above:
        misses.append(f"signal wires on {', '.join(above)}")
    for net in ("VDD", "VSS"):
        layers = layout.special_layers.get(net, set())
        missing = SUPPLY_LAYERS - layers
        if missing:
            misses.append(f"{net} has no straps on {', '.join(sorted(missing))}")
        pin = layout.pins.get(net)
        if pin is None or pin["layer"] != "M9":
            misses.append(f"{net} pin is on {pin['layer'] if pin else 'no layer'}, M9 expected")
    checker.check("routing layers", misses, f"signals {low} to {high}, supply mesh on {' and '.join(mesh)}")


def main():
    parser = argparse.ArgumentParser(
        description="Holds the placed layout and the flow settings to the floorplan and scan targets.")
    parser.add_argument("--def", dest="placed", default="build/layout/9_detail_place.def",
                        help="DEF after detailed placement")
    parser.add_argument("--floorplan-def", default="build/layout/1_floorplan.def",
                        help="DEF of the floorplan stage, for the starting utilization")
    parser.add_argument("--settings", default="flow/settings.tcl", help="flow settings (Tcl)")
    args = parser.parse_args()

    try:
        settings, lists = read_settings(args.settings)
        sizes = read_sizes(lists["cell_lefs"] + lists["macro_lefs"])
        layout = Layout(args.placed)
        floorplan = Layout(args.floorplan_def)
        core = core_of(floorplan, sizes[settings["site_name"]][1])
    except (OSError, ValueError, RuntimeError, KeyError) as error:
        print(f"FAIL the check could not run: {error}")
        print("0 passed, 1 failed")
        return 1

    checker = Checker()
    check_outline(checker, settings, lists, floorplan, sizes, core)
    boxes = check_macros(checker, settings, lists, layout, sizes)
    corridors, engine_spans = check_rows(checker, settings, lists, layout, boxes, core)
    check_band(checker, settings, layout, boxes, corridors, engine_spans)
    check_pins(checker, settings, lists, layout, corridors)
    check_stages(checker, settings, layout, sizes, corridors, core)
    check_chains(checker, settings, layout)
    check_layers(checker, settings, lists, layout)
    print(f"{checker.passed} passed, {checker.failed} failed")
    return 1 if checker.failed else 0


if __name__ == "__main__":
    sys.exit(main())
