#!/usr/bin/env python3
"""Give the clock gates of a netlist the names of their twins in another netlist.

Two netlists synthesized from slightly different RTL number their inferred clock
gates differently, while their registers keep the RTL's names. A gate's twin is
the gate of the other netlist that drives exactly the same register pins.
"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\(\s*$")
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def instances(text):
    """Yield (master, name, {pin: net}, line index) for every instance."""
    lines = text.split("\n")
    index = 0
    while index < len(lines):
        match = INSTANCE.match(lines[index])
        if not match or match.group(1) in ("module", "input", "output", "wire"):
            index += 1
            continue
        start = index
        body = []
        while not lines[index].strip().endswith(");"):
            index += 1
            body.append(lines[index])
        pins = {pin: net.strip() for pin, net in PIN.findall(" ".join(body))}
        yield match.group(1), match.group(2), pins, start
        index += 1


def gate_keys(text):
    """Map each clock gate to the sorted pins that its gated clock reaches."""
    loads = {}
    gates = {}
    for master, name, pins, _ in instances(text):
        if master.startswith("ICG"):
            gates[name] = pins.get("GCLK")
        for pin, net in pins.items():
            if pin != "GCLK":
                loads.setdefault(net, []).append(f"{name}/{pin}")
    keys = {}
    for name, net in gates.items():
        if not net or net not in loads:
            raise SystemExit(f"clock gate {name} drives nothing")
        keys[name] = tuple(sorted(loads[net]))
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--names-from", required=True)
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    own = gate_keys(text)
    other = {key: name for name, key in gate_keys(open(arguments.names_from).read()).items()}
    if len(other) != len(own):
        raise SystemExit(f"{len(own)} clock gates here, {len(other)} in {arguments.names_from}")

    renamed = {}
    for name, key in own.items():
        if key not in other:
            raise SystemExit(f"clock gate {name} has no twin in {arguments.names_from} ({key[0]} and {len(key) - 1} more)")
        renamed[name] = other[key]
    if len(set(renamed.values())) != len(renamed):
        raise SystemExit("two clock gates have the same twin")

    lines = text.split("\n")
    for master, name, _, start in instances(text):
        if name in renamed:
            lines[start] = lines[start].replace(f" {name} ", f" {renamed[name]} ", 1)
    sys.stdout.write("\n".join(lines))
    moved = sum(1 for name, twin in renamed.items() if name != twin)
    print(f"clock gate names: {len(renamed)} gates, {moved} renamed", file=sys.stderr)


if __name__ == "__main__":
    main()
