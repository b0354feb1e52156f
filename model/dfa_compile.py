#!/usr/bin/env python3
import argparse
import ast
import os
import sys
from collections import deque

MAX_RULES = 64
MAX_LENGTH = 32
MAX_CLASSES = 16
MAX_STATES = 512
CLASS_ROWS = 64
BANKS = 4
BANK_ROWS = 256

TABLE_CLASS_MAP = 0     # table select of the WRITE_TABLE command, banks follow as 1..4


class RuleError(Exception):
    pass


# RULE FILE

def parse_rule_line(text, line_number):
    if text.startswith('"'):
        if len(text) < 2 or not text.endswith('"'):
            raise RuleError(f"line {line_number}: unterminated quoted pattern")
        try:
            value = ast.literal_eval("b" + text)
        except (ValueError, SyntaxError) as error:
            raise RuleError(f"line {line_number}: bad escape in pattern ({error})")
        return value

    digits = "".join(text.split())
    if len(digits) % 2 or any(c not in "0123456789abcdefABCDEF" for c in digits):
        raise RuleError(f"line {line_number}: expected hex byte pairs or a quoted pattern")
    return bytes.fromhex(digits)


def parse_rules(text):
    rules = []
    for line_number, line in enumerate(text.splitlines(), 1):
        stripped = line.strip()
        if not stripped or stripped.startswith("#"):
            continue
        pattern = parse_rule_line(stripped, line_number)
        if not 1 <= len(pattern) <= MAX_LENGTH:
            raise RuleError(f"line {line_number}: pattern of {len(pattern)} bytes, "
                            f"patterns must be 1 to {MAX_LENGTH} bytes long")
        rules.append(pattern)
    if not rules:
        raise RuleError("rule file holds no pattern")
    if len(rules) > MAX_RULES:
        raise RuleError(f"rule file holds {len(rules)} patterns, the tables hold {MAX_RULES}")
    return rules


def read_rules(path):
    with open(path, "rb") as handle:
        raw = handle.read()
    try:
        text = raw.decode("ascii")
    except UnicodeDecodeError as error:
        raise RuleError(f"byte {error.start}: rule files are ASCII, write other bytes as escapes or hex")
    return parse_rules(text)


# COMPILED TABLES

class Tables:
    def __init__(self, rules, byte_class, next_state, match_rule):
        self.rules = list(rules)
        self.byte_class = byte_class          # 256 entries
        self.next_state = next_state          # [state][class]
        self.match_rule = match_rule          # [state] lowest rule ending on entry, or None
        self.state_count = len(next_state)
        self.class_count = 1 + max(byte_class)
        self.class_map = self._class_map_words()
        self.banks = self._bank_words()

    def entry(self, state, byte_class):
        if state >= self.state_count:
            return 0
        target = self.next_state[state][byte_class]
        rule = self.match_rule[target]
        if rule is None:
            return target << 7
        return (target << 7) | (1 << 6) | rule

    def step(self, state, byte):
        target = self.next_state[state][self.byte_class[byte]]
        return target, self.match_rule[target]

    def rule_length(self, rule):
        return len(self.rules[rule])

    def _class_map_words(self):
        words = []
        for row in range(CLASS_ROWS):
            word = 0
            for lane in range(4):
                word |= self.byte_class[4 * row + lane] << (4 * lane)
            if row < len(self.rules):
                word |= (len(self.rules[row]) - 1) << 16
            words.append(word)
        return words

    # Index {state[8:0], class[3:0]}: row state[8:1], bank {state[0], class[3]},
    # entry class[2:0] of the 128-bit row.
    def _bank_words(self):
        banks = [[0] * BANK_ROWS for _ in range(BANKS)]
        for state in range(self.state_count):
            for byte_class in range(MAX_CLASSES):
                bank = ((state & 1) << 1) | (byte_class >> 3)
                row = state >> 1
                lane = byte_class & 7
                banks[bank][row] |= self.entry(state, byte_class) << (16 * lane)
        return banks

    def table_writes(self):
        writes = [(TABLE_CLASS_MAP, row, word) for row, word in enumerate(self.class_map)]
        for bank in range(BANKS):
            writes += [(1 + bank, row, word) for row, word in enumerate(self.banks[bank])]
        return writes


# AHO-CORASICK ON BYTE CLASSES

def assign_classes(rules):
    used = sorted(set(b"".join(rules)))
    if len(used) + 1 > MAX_CLASSES:
        raise RuleError(f"rule set uses {len(used)} distinct byte values and needs "
                        f"{len(used) + 1} byte classes, the tables hold {MAX_CLASSES} "
                        f"(class 0 is kept for bytes in no pattern)")
    byte_class = [0] * 256
    for number, value in enumerate(used, 1):
        byte_class[value] = number
    return byte_class


def compile_rules(rules):
    if not rules:
        raise RuleError("rule set is empty")
    if len(rules) > MAX_RULES:
        raise RuleError(f"rule set holds {len(rules)} patterns, the tables hold {MAX_RULES}")
    for rule, pattern in enumerate(rules):
        if not 1 <= len(pattern) <= MAX_LENGTH:
            raise RuleError(f"rule {rule}: pattern of {len(pattern)} bytes, "
                            f"patterns must be 1 to {MAX_LENGTH} bytes long")
    byte_class = assign_classes(rules)

    # Trie
    children = [{}]
    depth = [0]
    ending = [None]
    for rule, pattern in enumerate(rules):
        node = 0
        for value in pattern:
            symbol = byte_class[value]
            if symbol not in children[node]:
                children.append({})
                depth.append(depth[node] + 1)
                ending.append(None)
                children[node][symbol] = len(children) - 1
            node = children[node][symbol]
        if ending[node] is None:
            ending[node] = rule

    # Number states breadth first so that state 0 is the root
    order = [0]
    for node in order:
        order.extend(children[node][symbol] for symbol in sorted(children[node]))
    if len(order) > MAX_STATES:
        raise RuleError(f"rule set needs {len(order)} DFA states, the tables hold {MAX_STATES}")
    number = {node: index for index, node in enumerate(order)}

    # Failure links and the complete transition function
    fail = [0] * len(children)
    goto = [[0] * MAX_CLASSES for _ in children]
    lowest = list(ending)
    queue = deque()
    for symbol in range(MAX_CLASSES):
        child = children[0].get(symbol)
        if child is not None:
            goto[0][symbol] = child
            queue.append(child)
    while queue:
        node = queue.popleft()
        link = fail[node]
        if lowest[link] is not None and (lowest[node] is None or lowest[link] < lowest[node]):
            lowest[node] = lowest[link]
        for symbol in range(MAX_CLASSES):
            child = children[node].get(symbol)
            if child is None:
                goto[node][symbol] = goto[link][symbol]
            else:
                fail[child] = goto[link][symbol]
                goto[node][symbol] = child
                queue.append(child)

    next_state = [[number[goto[node][symbol]] for symbol in range(MAX_CLASSES)] for node in order]
    match_rule = [lowest[node] for node in order]
    return Tables(rules, byte_class, next_state, match_rule)


# HEX FILES

def write_hex(tables, directory, source="", header=True):
    os.makedirs(directory, exist_ok=True)
    note = "// generated by model/dfa_compile.py" + (f" from {source}" if source else "") + ", do not edit\n"
    files = {"classmap.hex": [f"{word:06x}" for word in tables.class_map]}
    for bank in range(BANKS):
        files[f"trans_bank{bank}.hex"] = [f"{word:032x}" for word in tables.banks[bank]]
    files["table_load.hex"] = [f"{(select << 136) | (row << 128) | word:035x}"
                               for select, row, word in tables.table_writes()]
    paths = []
    for name, lines in files.items():
        path = os.path.join(directory, name)
        with open(path, "w", encoding="ascii") as handle:
            if header:
                handle.write(note)
            handle.write("\n".join(lines) + "\n")
        paths.append(path)
    return paths


def main(argv=None):
    parser = argparse.ArgumentParser(description="Compile a rule file into the slice's class map and transition tables.")
    parser.add_argument("rules", help="rule file, one pattern a line")
    parser.add_argument("-o", "--out", required=True, help="directory for the hex files")
    parser.add_argument("--no-header", action="store_true", help="leave out the generated-file comment line")
    arguments = parser.parse_args(argv)

    try:
        tables = compile_rules(read_rules(arguments.rules))
    except RuleError as error:
        print(f"dfa_compile: {arguments.rules}: {error}", file=sys.stderr)
        return 1
    write_hex(tables, arguments.out, os.path.basename(arguments.rules), not arguments.no_header)
    print(f"{len(tables.rules)} rules, {tables.class_count} classes, {tables.state_count} states")
    return 0


if __name__ == "__main__":
    sys.exit(main())
