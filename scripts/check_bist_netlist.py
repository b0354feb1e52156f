#!/usr/bin/env python3
import argparse
import re
import sys

MACROS = 42
CYCLE_LIMIT = 40000


def macro_name(number):
    if number < 35:
        engine, macro = divmod(number, 5)
        return f"engine {engine} class map" if macro == 4 else f"engine {engine} transition bank {macro}"
    if number == 35:
        return "list heads"
    if number in (36, 37):
        return f"nodes {number - 36}"
    return f"edge window {number - 38}"


def macro_type(number):
    if number < 35:
        return "fakeram7_64x21" if number % 5 == 4 else "fakeram_256x128"
    if number == 35:
        return "fakeram7_256x32"
    if number in (36, 37):
        return "fakeram_256x64"
    return "fakeram_256x128"


MACRO_PATHS = (
    (r"engine\[(\d+)\]\.scanner\.transition_bank\[(\d+)\]", lambda engine, bank: 5 * engine + bank),
    (r"engine\[(\d+)\]\.scanner\.class_map", lambda engine: 5 * engine + 4),
    (r"tracker\.list_heads", lambda: 35),
    (r"tracker\.nodes_low", lambda: 36),
    (r"tracker\.nodes_high", lambda: 37),
    (r"tracker\.window\[(\d+)\]", lambda window: 38 + window),
)


def macro_number(path):
    # Escaped netlist names carry backslashes and a closing space, which the RTL path has not
    plain = path.replace("\\", "").replace(" ", "")
    for pattern, number in MACRO_PATHS:
        match = re.search(pattern, plain)
        if match:
            return number(*(int(group) for group in match.groups()))
    return None


def read_log(path):
    results = {}
    cycles = None
    verdict = None
    injected = []
    with open(path) as handle:
        for line in handle:
            match = re.match(r"memory_model: (.*) has bit (\d+) of word (\d+) stuck at (\d+)", line)
            if match:
                injected.append((match.group(1), int(match.group(3)), int(match.group(2)), int(match.group(4))))
            match = re.match(r"bist_netlist_tb: result (\d+) ([0-9a-fA-FxXzZ]{8})", line)
            if match:
                results[int(match.group(1))] = match.group(2).lower()
            match = re.match(r"bist_netlist_tb: cycles (\d+)", line)
            if match:
                cycles = int(match.group(1))
            if re.match(r"bist_netlist_tb: PASS", line):
                verdict = "PASS"
            elif "bist_netlist_tb: FAIL" in line:
                verdict = "FAIL"
    return results, cycles, verdict, injected


def parse_fault(text):
    # TEXT:ADDRESS:BIT:VALUE, where TEXT is part of the macro's path below dut
    parts = text.rsplit(":", 3)
    if len(parts) != 4 or not all(part.isdigit() for part in parts[1:]):
        raise argparse.ArgumentTypeError(f"fault {text} is not TEXT:ADDRESS:BIT:VALUE")
    return parts[0], int(parts[1]), int(parts[2]), int(parts[3])


def judge_session(results, cycles, verdict, expected, placed=None):
    # expected maps macro number to (address, bit, value) of its stuck bit
    faults = []
    rows = []
    for number in range(MACROS):
        register = results.get(number)
        if register is None:
            faults.append(f"MBIST_RESULT[{number}] was not read")
            continue
        if re.search(r"[xz]", register):
            faults.append(f"MBIST_RESULT[{number}] ({macro_name(number)}) reads {register}")
            rows.append((number, register, "?", "?", "?"))
            continue
        value = int(register, 16)
        done = value >> 31 & 1
        passed = value >> 30 & 1
        address = value & 0xFF
        rows.append((number, register, done, passed, address if not passed else "none"))
        if number in expected:
            stuck_address = expected[number][0]
            if not (done and not passed and address == stuck_address):
                faults.append(f"MBIST_RESULT[{number}] ({macro_name(number)}): done {done}, pass {passed}, "
                              f"first failing address {address}, expected a failure at {stuck_address}")
        elif not (done and passed) and number not in (placed or ()):
            faults.append(f"MBIST_RESULT[{number}] ({macro_name(number)}): done {done}, pass {passed}, "
                          f"first failing address {address} (0x{address:02x})"
                          + (", where no stuck bit was asked for" if placed is not None else ""))
    if cycles is None:
        faults.append("MBIST_CYCLES was not read")
    elif not 0 < cycles < CYCLE_LIMIT:
        faults.append(f"session of {cycles} cycles against the limit of {CYCLE_LIMIT}")
    if verdict is None:
        faults.append("the simulation did not finish its session")
    elif verdict == "FAIL" and not faults and placed is None:
        faults.append("the testbench reports a failure")
    return rows, faults


def injected_faults(wanted, injected):
    # Each wanted fault must sit in exactly one macro, with the address, bit and value asked for
    expected = {}
    faults = []
    placed = set()
    for text, address, bit, value in wanted:
        hits = [entry for entry in injected if text in entry[0].replace("\\", "").replace(" ", "")]
        if len(hits) != 1:
            faults.append(f"stuck bit {text}:{address}:{bit}:{value} was placed in {len(hits)} macros")
            continue
        path, placed_address, placed_bit, placed_value = hits[0]
        number = macro_number(path)
        placed.add(number)
        if number is None:
            faults.append(f"stuck bit in {path}, which is not one of the {MACROS} macros")
        elif (placed_address, placed_bit, placed_value) != (address, bit, value):
            faults.append(f"{macro_name(number)} has bit {placed_bit} of word {placed_address} stuck at {placed_value}, "
                          f"asked for bit {bit} of word {address} at {value}")
        else:
            expected[number] = (address, bit, value)
    if len(injected) != len(wanted):
        faults.append(f"{len(injected)} stuck bits placed, {len(wanted)} asked for")
    types = sorted(macro_type(number) for number in expected)
    if wanted and types != sorted(set(macro_type(number) for number in range(MACROS))):
        faults.append(f"the stuck bits sit in macros of types {', '.join(types) or 'none'}, not one of each type")
    return expected, placed, faults


def write_record(path, netlist, command, rows, cycles, verdict, faults, fault_session=None):
    lines = [
        "BIST record",
        "===========",
        "",
        f"Generated by ``{command}`` (scripts/check_bist_netlist.py), which simulates the netlist",
        f"``{netlist}`` with the kit's cell models and plain-write SRAM models (tb/models) and runs",
        "one BIST session over the register ring as the interface describes it"
        + (", then a second one with stuck bits" if fault_session else "") + ". Do not edit by hand.",
        "",
        f"The session took {cycles if cycles is not None else 'an unknown number of'} core cycles "
        f"against the limit of {CYCLE_LIMIT:,}, and the check gives **{verdict}**.",
        "",
    ]
    if faults:
        lines += ["Faults:", ""] + [f"* {fault}" for fault in faults] + [""]
    lines += [
        ".. list-table:: MBIST_RESULT",
        "   :header-rows: 1",
        "",
        "   * - m",
        "     - macro",
        "     - register",
        "     - done",
        "     - pass",
        "     - first failing address",
    ]
    for number, register, done, passed, address in rows:
        lines += [
            f"   * - {number}",
            f"     - {macro_name(number)}",
            f"     - ``{register}``",
            f"     - {done}",
            f"     - {passed}",
            f"     - {address}",
        ]
    if fault_session:
        expected, fault_rows, fault_cycles, fault_faults = fault_session
        passing = sum(1 for row in fault_rows if row[0] not in expected and row[3] == 1)
        lines += [
            "",
            "Session with stuck bits",
            "-----------------------",
            "",
            "The same netlist runs a second session with one stuck bit in one macro of each type. Those "
            f"macros must fail at the stuck word and every other macro must pass. The session took "
            f"{fault_cycles if fault_cycles is not None else 'an unknown number of'} core cycles, "
            f"{passing} of the {MACROS - len(expected)} other macros read done 1 and pass 1, and the check gives "
            f"**{'FAIL' if fault_faults else 'PASS'}**.",
            "",
        ]
        if fault_faults:
            lines += ["Faults:", ""] + [f"* {fault}" for fault in fault_faults] + [""]
        lines += [
            ".. list-table:: Stuck bits and MBIST_RESULT",
            "   :header-rows: 1",
            "",
            "   * - m",
            "     - macro",
            "     - type",
            "     - word",
            "     - bit",
            "     - stuck at",
            "     - register",
            "     - pass",
            "     - first failing address",
        ]
        by_number = {row[0]: row for row in fault_rows}
        for number in sorted(expected):
            address, bit, value = expected[number]
            _, register, _, passed, failing = by_number.get(number, (number, "not read", "?", "?", "?"))
            lines += [
                f"   * - {number}",
                f"     - {macro_name(number)}",
                f"     - {macro_type(number)}",
                f"     - {address}",
                f"     - {bit}",
                f"     - {value}",
                f"     - ``{register}``",
                f"     - {passed}",
                f"     - {failing}",
            ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Judge the BIST sessions of a netlist simulation and write their record")
    parser.add_argument("--log", required=True, help="log of the clean session of tb/bist_netlist_tb.sv")
    parser.add_argument("--fault-log", help="log of the session with stuck bits")
    parser.add_argument("--fault", action="append", type=parse_fault, default=[],
                        help="stuck bit of the fault session as TEXT:ADDRESS:BIT:VALUE")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--record", required=True)
    parser.add_argument("--command", default="make own-bist-netlist")
    args = parser.parse_args()
    if bool(args.fault_log) != bool(args.fault):
        parser.error("--fault-log and --fault go together")

    try:
        results, cycles, verdict, _ = read_log(args.log)
        fault_log = read_log(args.fault_log) if args.fault_log else None
    except OSError as error:
        print(f"check_bist_netlist: FAIL, cannot read the simulation log: {error}")
        return 1
    rows, faults = judge_session(results, cycles, verdict, {})

    fault_session = None
    fault_faults = []
    if fault_log:
        fault_results, fault_cycles, fault_verdict, injected = fault_log
        expected, placed, fault_faults = injected_faults(args.fault, injected)
        fault_rows, session_faults = judge_session(fault_results, fault_cycles, fault_verdict, expected, placed)
        fault_faults += session_faults
        fault_session = (expected, fault_rows, fault_cycles, fault_faults)

    outcome = "FAIL" if faults else "PASS"
    write_record(args.record, args.netlist, args.command, rows, cycles, outcome, faults, fault_session)
    for fault in faults:
        print("  " + fault)
    for fault in fault_faults:
        print("  stuck bits: " + fault)
    if faults or fault_faults:
        print(f"check_bist_netlist: FAIL, record in {args.record}")
        return 1
    print(f"check_bist_netlist: PASS, {MACROS} macros pass in {cycles} cycles, record in {args.record}")
    if fault_session:
        print(f"check_bist_netlist: PASS, with stuck bits exactly macros {', '.join(str(number) for number in sorted(expected))} "
              f"fail, each at its stuck word, and the other {MACROS - len(expected)} pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
