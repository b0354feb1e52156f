#!/usr/bin/env python3
import argparse
import functools
import glob
import os
import re
import sys

from check_through_bus import Netlist, read_def, read_directions

KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
DEFAULT_LEFS = sorted(glob.glob(os.path.join(KIT, "asap7sc7p5t_28_*_1x_220121a.lef")))
DEFAULT_LEFS += [os.path.join(KIT, name + ".lef") for name in ("fakeram_256x128", "fakeram_256x64", "fakeram7_256x32", "fakeram7_64x21")]

MACRO = re.compile(r"^fakeram")
BIST_SOURCE = re.compile(r"^(engine\[\d+\]\.bist|tracker_bist)\.")
SELECT_PORT = "mbist_mode"
MUXED_PINS = ("addr_in", "wd_in", "we_in", "ce_in")
MODE_PORTS = {"test_mode", "scan_en", "mbist_mode"}
BIST_SIDE = {"func": "0", "bist": "1", "shift": "0"}
EXCEPTIONS = ("set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay", "set_disable_timing")
MACRO_COUNT = 42


# NETLIST CONES

def cone_sources(netlist, inst, pin):
    # Registers, macros and ports that reach one input pin through logic
    sources = set()
    seen = set()
    stack = [netlist.net_of.get((inst, pin))]
    while stack:
        net = stack.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        driver = netlist.driver.get(net)
        if driver is None:
            continue
        driver_inst, driver_pin = driver
        if driver_inst == "PIN":
            sources.add(("port", driver_pin))
            continue
        master = netlist.components[driver_inst]
        pins = netlist.directions.get(master, {})
        if "CLK" in pins or "clk" in pins:
            sources.add(("register", driver_inst))
            continue
        for input_pin, direction in pins.items():
            if direction == "INPUT":
                stack.append(netlist.net_of.get((driver_inst, input_pin)))
    return sources


def check_macros(netlist):
    faults = []
    macros = sorted(name for name, master in netlist.components.items() if MACRO.match(master))
    if len(macros) != MACRO_COUNT:
        faults.append(f"{len(macros)} macros in the layout, expected {MACRO_COUNT}")
    pins_checked = 0
    for macro in macros:
        master = netlist.components[macro]
        for pin in sorted(netlist.directions.get(master, {})):
            if pin.split("[")[0] not in MUXED_PINS:
                continue
            pins_checked += 1
            sources = cone_sources(netlist, macro, pin)
            bist = any(kind == "register" and BIST_SOURCE.match(name) for kind, name in sources)
            select = ("port", SELECT_PORT) in sources
            functional = any(not (kind == "register" and BIST_SOURCE.match(name)) and
                             not (kind == "port" and name in MODE_PORTS) for kind, name in sources)
            missing = [side for side, present in (("BIST source", bist), ("mbist_mode select", select),
                                                   ("functional source", functional)) if not present]
            if missing:
                faults.append(f"{macro}/{pin}: no {', no '.join(missing)} in its input cone")
    return macros, pins_checked, faults


# CONSTRAINTS

# The timer's patterns know only * and ?, so brackets in a bus index are literal.
@functools.lru_cache(maxsize=None)
def pattern_regex(pattern):
    pattern = pattern.replace("\\", "")
    return re.compile("".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in pattern) + "$")


def matches(name, pattern):
    return pattern_regex(pattern).match(name) is not None


def sdc_commands(path, variables, notes, depth=0):
    # Commands of an SDC file and the project files it sources, with continuation lines joined
    commands = []
    here = os.path.dirname(os.path.abspath(path))
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        line = line.split(";#")[0].strip()
        if not line or line.startswith("#"):
            continue
        line = line.replace("$here", here).replace("[file dirname [info script]]", here)
        words = line.split()
        if words[0] == "source" and len(words) > 1:
            target = words[1]
            if os.path.dirname(os.path.abspath(target)) == here and depth < 4:
                commands += sdc_commands(target, variables, notes, depth + 1)
            else:
                notes.add(f"{target} is not read (not a file of the constraints folder)")
            continue
        if words[0] == "set" and len(words) > 2:
            variables[words[1]] = " ".join(words[2:])
        commands.append((path, line))
    return commands


def expand(line, variables):
    for _ in range(4):
        line = re.sub(r"\$(\w+)", lambda match: variables.get(match.group(1), match.group(0)), line)
    return line


def patterns(line, getter):
    found = []
    for body in re.findall(r"\[%s\s+(?:-\S+\s+)*(\{[^}]*\}|\S+?)\]" % getter, line):
        found += body.strip("{}").split()
    return found


def memory_objects(netlist, macros):
    wrappers = sorted({macro.rsplit(".", 1)[0] for macro in macros})
    macro_pins = {}
    for macro in macros:
        macro_pins[macro] = list(netlist.directions.get(netlist.components[macro], {}))
    wrapper_cells = [name for name in netlist.components
                     if any(name.startswith(wrapper + ".") for wrapper in wrappers) and name not in macro_pins]
    return wrappers, macro_pins, wrapper_cells


def names_memory(pattern, kind, wrappers, macro_pins, wrapper_cells):
    if kind == "pins":
        if "/" not in pattern:
            return False
        cell_pattern, pin_pattern = pattern.rsplit("/", 1)
        for macro, pins in macro_pins.items():
            if matches(macro, cell_pattern) and any(matches(pin, pin_pattern) for pin in pins):
                return True
        return pin_pattern in ("D", "CLK", "QN", "Q") and any(matches(cell, cell_pattern) for cell in wrapper_cells)
    return any(matches(name, pattern) for name in list(macro_pins) + wrappers + wrapper_cells)


def check_constraints(sdc_paths, netlist, macros):
    faults = []
    notes = set()
    wrappers, macro_pins, wrapper_cells = memory_objects(netlist, macros)
    for sdc_path in sdc_paths:
        name = os.path.splitext(os.path.basename(sdc_path))[0]
        mode = next((mode for mode in BIST_SIDE if name == mode or name.endswith("_" + mode)), name)
        variables = {}
        try:
            commands = sdc_commands(sdc_path, variables, notes)
        except OSError as error:
            faults.append(f"cannot read {sdc_path}: {error}")
            continue
        cases = {}
        for where, line in commands:
            words = line.split()
            command = words[0]
            full = expand(line, variables)
            if command == "set_case_analysis":
                ports = patterns(full, "get_ports")
                others = [p for getter in ("get_pins", "get_nets", "get_cells") for p in patterns(full, getter)]
                for port in ports:
                    cases[port] = words[1]
                    if port not in MODE_PORTS:
                        faults.append(f"{mode}: case analysis on port {port} ({os.path.basename(where)})")
                if others or not ports:
                    faults.append(f"{mode}: case analysis on an internal object: {line} ({os.path.basename(where)})")
                continue
            if command not in EXCEPTIONS:
                continue
            named = [(kind, pattern) for kind in ("pins", "cells", "nets") for pattern in patterns(full, "get_" + kind)]
            hits = [pattern for kind, pattern in named if names_memory(pattern, kind, wrappers, macro_pins, wrapper_cells)]
            if hits:
                faults.append(f"{mode}: {command} names memory objects {hits[:3]} ({os.path.basename(where)}: {line})")
            if not named and "-from" not in full and "-to" not in full and "-through" not in full:
                faults.append(f"{mode}: {command} without endpoints covers every path ({os.path.basename(where)}: {line})")
            clocks_only = not named and "get_ports" not in full
            if clocks_only and re.search(r"core_clk", full):
                sides = re.findall(r"-(from|to)\s+\[get_clocks\s+\{?([\w ]+)\}?\]", full)
                core_sides = [side for side, clocks in sides if "core_clk" in clocks.split()]
                if len(sides) < 2 or len(core_sides) == 2:
                    faults.append(f"{mode}: {command} on core_clk paths as a whole ({os.path.basename(where)}: {line})")
        if mode in BIST_SIDE and cases.get(SELECT_PORT) not in (BIST_SIDE[mode], None):
            faults.append(f"{mode}: mbist_mode is held at {cases.get(SELECT_PORT)}, expected {BIST_SIDE[mode]}")
    return faults, notes


def main():
    parser = argparse.ArgumentParser(description="BIST mux in every macro path, and no exception on memory paths")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--sdc", action="append", required=True, help="mode constraints, e.g. constraints/func.sdc")
    parser.add_argument("--lef", action="append", default=None)
    parser.add_argument("--show", type=int, default=12)
    args = parser.parse_args()

    lefs = args.lef or DEFAULT_LEFS
    try:
        missing = [path for path in lefs if not os.path.exists(path)]
        if missing or not lefs:
            raise OSError(f"missing LEF {missing[:2]}")
        directions = read_directions(lefs)
        components, _, nets, _ = read_def(args.def_path)
    except OSError as error:
        print(f"check_bist_mux: FAIL, cannot read the inputs: {error}")
        return 1

    netlist = Netlist(components, nets, directions)
    macros, pins_checked, netlist_faults = check_macros(netlist)
    constraint_faults, notes = check_constraints(args.sdc, netlist, macros)
    faults = netlist_faults + constraint_faults

    print(f"check_bist_mux: {args.def_path}, {len(macros)} macros, {pins_checked} muxed pins traced")
    print(f"constraints: {', '.join(args.sdc)}")
    for note in sorted(notes):
        print(f"note: {note}")
    print(f"netlist faults {len(netlist_faults)}, constraint faults {len(constraint_faults)}")
    for fault in faults[:args.show]:
        print("  " + fault)
    if len(faults) > args.show:
        print(f"  ... and {len(faults) - args.show} more")
    if pins_checked == 0 or faults:
        print("check_bist_mux: FAIL")
        return 1
    print("check_bist_mux: PASS, every address, data, write and enable pin of every macro has a functional source, "
          "a BIST source and the mbist_mode select in its cone, and no constraint names a memory path in an exception")
    return 0


if __name__ == "__main__":
    sys.exit(main())
