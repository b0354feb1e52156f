#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
DEFAULT_LEFS = sorted(glob.glob(os.path.join(KIT, "asap7sc7p5t_28_*_1x_220121a.lef")))

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
FLOP = re.compile(r"^(DFF|SDF)")
FLOP_WITH_Q = re.compile(r"^(DFF|SDF)\w*Qx")


def read_directions(lef_paths):
    directions = {}
    for path in lef_paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    macro = fields[1]
                    directions[macro] = {}
                elif fields[0] == "PIN" and macro:
                    pin = fields[1]
                elif fields[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = fields[1]
                elif fields[0] == "END" and len(fields) > 1 and fields[1] == macro:
                    macro = None
    return directions


def statements(handle, section):
    # DEF statements of one section, each joined into a single string
    inside = False
    current = []
    for line in handle:
        stripped = line.strip()
        if not inside:
            if stripped.startswith(section + " "):
                inside = True
            continue
        if stripped.startswith("END " + section):
            return
        current.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(current)
            current = []


def unescape(name):
    return name.replace("\\", "")


def read_def(def_path):
    components = {}
    pins = {}
    nets = {}
    die_top = None
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die_top = max(numbers[1], numbers[3])
                break
        for text in statements(handle, "COMPONENTS"):
            fields = text.split()
            components[unescape(fields[1])] = fields[2]
        for text in statements(handle, "PINS"):
            fields = text.split()
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", text)
            if place:
                pins[unescape(fields[1])] = (int(place.group(1)), int(place.group(2)))
        for text in statements(handle, "NETS"):
            fields = text.split()
            name = unescape(fields[1])
            head = text.split(" + ")[0]
            nets[name] = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
    return components, pins, nets, die_top


class Netlist:
    def __init__(self, components, nets, directions):
        self.components = components
        self.directions = directions
        self.net_of = {}
        self.driver = {}
        for net, terms in nets.items():
            for inst, pin in terms:
                self.net_of[(inst, pin)] = net
                if inst == "PIN":
                    continue
                master = components.get(inst)
                if master and self.directions.get(master, {}).get(pin) == "OUTPUT":
                    self.driver[net] = (inst, pin)
            if net not in self.driver:
                for inst, pin in terms:
                    if inst == "PIN":
                        self.driver[net] = ("PIN", pin)

    def back(self, inst, pin, allow_inverters):
        # From a cell input back through buffers (and inverters if allowed) to the first other
        # driver, counting the inversions on the way
        inversions = 0
        net = self.net_of.get((inst, pin))
        while True:
            if net is None:
                return None, None, inversions
            source = self.driver.get(net)
            if source is None:
                return None, None, inversions
            source_inst, source_pin = source
            if source_inst == "PIN":
                return "PIN", source_pin, inversions
            master = self.components[source_inst]
            if BUFFER.match(master) or (allow_inverters and INVERTER.match(master)):
                if INVERTER.match(master):
                    inversions += 1
                net = self.net_of.get((source_inst, "A"))
                continue
            return source_inst, source_pin, inversions


def check_flop(netlist, inst, where, faults):
    master = netlist.components[inst]
    if not FLOP.match(master):
        faults.append(f"{where}: driven by {inst} ({master}), which is not a flop")
        return None
    clock_inst, clock_pin, _ = netlist.back(inst, "CLK", allow_inverters=False)
    if clock_inst != "PIN" or clock_pin != "core_clk":
        faults.append(f"{where}: flop {inst} is clocked from {clock_inst} {clock_pin}, not core_clk through buffers")
    extra = set(netlist.directions.get(master, {})) - {"D", "CLK", "QN", "Q", "SE", "SI", "VDD", "VSS"}
    if extra:
        faults.append(f"{where}: flop {inst} ({master}) has pins {sorted(extra)}, so it has a reset or set")
    if "SE" in netlist.directions.get(master, {}):
        enable_inst, enable_pin, enable_inversions = netlist.back(inst, "SE", allow_inverters=True)
        if enable_inst != "PIN" or enable_pin != "scan_en" or enable_inversions % 2:
            faults.append(f"{where}: flop {inst} takes its scan enable from {enable_inst} {enable_pin}, not scan_en through buffers")
    return 0 if FLOP_WITH_Q.match(master) else 1


def trace_bit(netlist, out_pin, in_pin):
    faults = []
    stages = []
    inversions = 0
    inst, pin, count = netlist.back("PIN", out_pin, allow_inverters=True)
    inversions += count
    while inst not in (None, "PIN") and len(stages) < 3:
        flop_inversions = check_flop(netlist, inst, out_pin, faults)
        if flop_inversions is None:
            return faults
        if pin not in ("Q", "QN"):
            faults.append(f"{out_pin}: reaches {inst} at pin {pin}")
            return faults
        inversions += flop_inversions
        stages.append(inst)
        inst, pin, count = netlist.back(inst, "D", allow_inverters=True)
        inversions += count
    if inst is None:
        faults.append(f"{out_pin}: path ends on an undriven net after {len(stages)} flops")
    elif inst != "PIN":
        faults.append(f"{out_pin}: more than two flops in series")
    elif pin != in_pin:
        faults.append(f"{out_pin}: comes from port {pin}, not {in_pin}")
    if len(stages) != 2:
        faults.append(f"{out_pin}: {len(stages)} flop stages instead of 2 ({', '.join(stages)})")
    if inversions % 2:
        faults.append(f"{out_pin}: the path inverts the bit")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Two core_clk stages and matching pins on the through bus")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=None, help="cell LEF for pin directions (kit's by default)")
    parser.add_argument("--show", type=int, default=10, help="faults printed at most")
    args = parser.parse_args()

    lefs = args.lef or DEFAULT_LEFS
    try:
        if not lefs:
            raise OSError("no cell LEF found under " + KIT)
        directions = read_directions(lefs)
        components, pins, nets, die_top = read_def(args.def_path)
    except OSError as error:
        print(f"check_through_bus: FAIL, cannot read the inputs: {error}")
        return 1

    pairs = [(f"pbuf_out_data[{bit}]", f"pbuf_in_data[{bit}]") for bit in range(512)]
    pairs += [(f"pbuf_out_side[{bit}]", f"pbuf_in_side[{bit}]") for bit in range(32)]
    missing = [name for pair in pairs for name in pair if name not in pins]
    if missing or die_top is None or not nets:
        print(f"check_through_bus: FAIL, {args.def_path} lacks the through-bus pins or nets "
              f"({len(missing)} pins missing, e.g. {missing[:3]})")
        return 1

    faults = []

    # STAGES
    netlist = Netlist(components, nets, directions)
    for out_pin, in_pin in pairs:
        faults += trace_bit(netlist, out_pin, in_pin)
    stage_faults = len(faults)

    # PIN PLACES
    edge_tolerance = 1000
    for out_pin, in_pin in pairs:
        out_x, out_y = pins[out_pin]
        in_x, in_y = pins[in_pin]
        if in_y > edge_tolerance:
            faults.append(f"{in_pin} is not on the south edge (y = {in_y / 1000:.3f} um)")
        if out_y < die_top - edge_tolerance:
            faults.append(f"{out_pin} is not on the north edge (y = {out_y / 1000:.3f} um)")
        if out_x != in_x:
            faults.append(f"{out_pin} at x = {out_x / 1000:.3f} um, {in_pin} at x = {in_x / 1000:.3f} um")
    south_order = [name.replace("pbuf_in_", "") for name in sorted((in_pin for _, in_pin in pairs), key=lambda n: pins[n][0])]
    north_order = [name.replace("pbuf_out_", "") for name in sorted((out_pin for out_pin, _ in pairs), key=lambda n: pins[n][0])]
    if south_order != north_order:
        first = next(index for index, (south, north) in enumerate(zip(south_order, north_order)) if south != north)
        faults.append(f"west-to-east order differs from position {first}: south {south_order[first]}, north {north_order[first]}")
    pin_faults = len(faults) - stage_faults

    print(f"check_through_bus: {args.def_path}, {len(pairs)} bits")
    print(f"stage faults {stage_faults}, pin faults {pin_faults}")
    for fault in faults[:args.show]:
        print("  " + fault)
    if len(faults) > args.show:
        print(f"  ... and {len(faults) - args.show} more")
    if faults:
        print("check_through_bus: FAIL")
        return 1
    print("check_through_bus: PASS, every bit has two core_clk flops from its own input pin, "
          "and the pins match in x and order on the south and north edges")
    return 0


if __name__ == "__main__":
    sys.exit(main())
