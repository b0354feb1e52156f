#!/usr/bin/env python3
import os
import random
import sys
import tempfile
import unittest
from collections import Counter

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
import dfa_compile
import rate_model
import ref_scan
from dfa_compile import RuleError
from ref_scan import (KIND_OPEN, KIND_IN_ORDER, KIND_OUT_OF_ORDER, KIND_CLOSE,
                      EVENT_MATCH, EVENT_NOT_INSPECTED, EVENT_ERROR,
                      ERROR_TOO_MANY_OPEN, ERROR_MALFORMED, ERROR_NODE_POOL_EMPTY,
                      event_word, segment_beats)

BASE_RULES = os.path.join(HERE, "..", "tests", "cases", "rules_base.txt")
BASE_ALPHABET = b" ./EGOPSTadimn\x90"


# REFERENCE SEARCHES

def naive_matches(rules, data):
    found = {}
    for end in range(len(data)):
        for rule, pattern in enumerate(rules):
            start = end + 1 - len(pattern)
            if start >= 0 and data[start:end + 1] == pattern:
                found[end] = rule
                break
    return found


# Walks the table words, not the compiler's own objects, so that a wrong word
# is caught.
def walk_words(class_map, banks, data, state=0):
    found = {}
    for offset, value in enumerate(data):
        byte_class = (class_map[value >> 2] >> (4 * (value & 3))) & 0xF
        bank = ((state & 1) << 1) | (byte_class >> 3)
        entry = (banks[bank][state >> 1] >> (16 * (byte_class & 7))) & 0xFFFF
        state = entry >> 7
        if entry & 0x40:
            found[offset] = entry & 0x3F
    return found


def random_stream(rng, alphabet, length):
    return bytes(rng.choice(alphabet) for _ in range(length))


def planted_stream(rng, rules, alphabet, length):
    data = bytearray(random_stream(rng, alphabet, length))
    for _ in range(length // 24):
        pattern = rng.choice(rules)
        at = rng.randrange(0, max(1, length - len(pattern)))
        data[at:at + len(pattern)] = pattern
    return bytes(data[:length])


def random_rules(rng):
    alphabet = bytes(rng.sample(range(256), rng.randint(2, 15)))
    while True:
        rules = []
        for _ in range(rng.randint(1, 64)):
            length = rng.choice((1, 2, 3, 4, 6, 9, 16, 31, 32))
            rules.append(random_stream(rng, alphabet[:rng.randint(1, len(alphabet))], length))
        try:
            return rules, alphabet, dfa_compile.compile_rules(rules)
        except RuleError:
            continue


def base_tables():
    return dfa_compile.compile_rules(dfa_compile.read_rules(BASE_RULES))


def words(events):
    return sorted(events)


# COMPILER

class CompilerTest(unittest.TestCase):
    def test_base_rules_fit(self):
        tables = base_tables()
        self.assertEqual(len(tables.rules), 41)
        self.assertEqual(tables.class_count, 16)
        self.assertLessEqual(tables.state_count, 512)
        lengths = sorted(len(rule) for rule in tables.rules)
        self.assertEqual(lengths[0], 2)
        self.assertIn(31, lengths)
        self.assertIn(32, lengths)

    def test_tables_match_naive_search(self):
        rng = random.Random(7)
        cases = [(dfa_compile.read_rules(BASE_RULES), BASE_ALPHABET, base_tables())]
        cases += [random_rules(rng) for _ in range(25)]
        for rules, alphabet, tables in cases:
            for _ in range(4):
                stream_alphabet = alphabet + bytes(rng.sample(range(256), 3))
                data = planted_stream(rng, rules, stream_alphabet, 600)
                expected = naive_matches(rules, data)
                self.assertEqual(walk_words(tables.class_map, tables.banks, data), expected)

    def test_in_order_scanner_matches_naive_search(self):
        rng = random.Random(11)
        rules = dfa_compile.read_rules(BASE_RULES)
        tables = base_tables()
        for ctx in (0, 77, 255):
            data = planted_stream(rng, rules, BASE_ALPHABET + b"xyz", 1500)
            seq = rng.randrange(1 << 32)
            beats, offset, kind = [], 0, KIND_OPEN
            while offset < len(data):
                size = rng.randint(1, 200)
                part = data[offset:offset + size]
                beats += segment_beats(ctx, seq + offset, part, kind)
                offset += len(part)
                kind = KIND_IN_ORDER
            expected = [event_word(EVENT_MATCH, rule, ctx, seq + end)
                        for end, rule in naive_matches(rules, data).items()]
            self.assertEqual(ref_scan.expected_events(tables, beats), Counter(expected))

    def test_layout(self):
        tables = dfa_compile.compile_rules([b"ab", b"b", b"abc"])
        self.assertEqual(tables.byte_class[ord("a")], 1)
        self.assertEqual(tables.byte_class[ord("c")], 3)
        self.assertEqual(tables.byte_class[ord("z")], 0)
        row = tables.class_map[ord("a") >> 2]
        self.assertEqual((row >> 4 * (ord("a") & 3)) & 0xF, 1)
        self.assertEqual([(word >> 16) & 0x1F for word in tables.class_map[:4]], [1, 0, 2, 0])
        for state in range(tables.state_count):
            for byte_class in range(16):
                bank = ((state & 1) << 1) | (byte_class >> 3)
                word = tables.banks[bank][state >> 1]
                self.assertEqual((word >> 16 * (byte_class & 7)) & 0xFFFF, tables.entry(state, byte_class))
        state_ab = tables.step(tables.step(0, ord("a"))[0], ord("b"))
        self.assertEqual(state_ab[1], 0)
        for bank in range(4):
            self.assertEqual(tables.banks[bank][tables.state_count // 2 + 1:], [0] * (255 - tables.state_count // 2))

    def test_hex_files_read_back(self):
        tables = base_tables()
        with tempfile.TemporaryDirectory() as directory:
            dfa_compile.write_hex(tables, directory, "rules_base.txt")

            def load(name):
                with open(os.path.join(directory, name)) as handle:
                    return [int(line, 16) for line in handle if not line.startswith("//")]

            self.assertEqual(load("classmap.hex"), tables.class_map)
            for bank in range(4):
                self.assertEqual(load(f"trans_bank{bank}.hex"), tables.banks[bank])
            writes = load("table_load.hex")
            self.assertEqual(len(writes), 64 + 4 * 256)
            self.assertEqual([(w >> 136, (w >> 128) & 0xFF, w & ((1 << 128) - 1)) for w in writes],
                             tables.table_writes())

    def test_refusals(self):
        with self.assertRaisesRegex(RuleError, "17 byte classes"):
            dfa_compile.compile_rules([bytes(range(16))])
        with self.assertRaisesRegex(RuleError, "DFA states"):
            rng = random.Random(3)
            dfa_compile.compile_rules([random_stream(rng, b"abcd", 32) for _ in range(20)])
        with self.assertRaisesRegex(RuleError, "65 patterns"):
            dfa_compile.compile_rules([b"a"] * 65)
        with self.assertRaisesRegex(RuleError, "33 bytes"):
            dfa_compile.compile_rules([b"a" * 33])
        with self.assertRaisesRegex(RuleError, "line 2"):
            dfa_compile.parse_rules('"ab"\n0g\n')
        with self.assertRaisesRegex(RuleError, "line 1"):
            dfa_compile.parse_rules('"ab\n')
        self.assertEqual(dfa_compile.parse_rules('# x\n\n"a\\x90\\""\n90 0a\n'), [b'a\x90"', b"\x90\n"])


# SCANNER HAND CASES

class ScannerTest(unittest.TestCase):
    def setUp(self):
        self.tables = dfa_compile.compile_rules([b"abc", b"bcd", b"cd", b"x" * 24, b"q" * 32])
        self.scanner = ref_scan.Scanner(self.tables)

    def send(self, ctx, seq, payload, kind):
        for beat in segment_beats(ctx, seq, payload, kind):
            self.scanner.beat(*beat)

    def events(self):
        return sorted((e.type, e.rule, e.ctx, e.seq) for e in map(ref_scan.decode_event, self.scanner.events))

    def test_segments_continue_in_order(self):
        self.send(1, 0, b"...ab", KIND_OPEN)
        self.send(1, 5, b"c", KIND_IN_ORDER)
        self.send(1, 6, b"d" + b"." * 20, KIND_CLOSE)
        self.assertEqual(self.events(), [(0, 0, 1, 5), (0, 1, 1, 6)])

    def test_piece_filler_and_next_segment(self):
        self.send(3, 0, b"." * 30 + b"ab", KIND_OPEN)
        self.send(3, 100, b"cd" + b"." * 70 + b"b", KIND_OUT_OF_ORDER)
        self.send(3, 32, b"." * 67 + b"b", KIND_IN_ORDER)
        self.send(3, 173, b"cd..", KIND_IN_ORDER)
        self.assertEqual(self.events(), [(0, 1, 3, 174), (0, 2, 3, 101), (1, 1, 3, 101)])
        self.assertEqual(self.scanner.nodes_used, 0)
        self.assertEqual(self.scanner.counts["rescans"], 1)

    def test_adjacent_pieces_either_order(self):
        for order in ((0, 1), (1, 0)):
            self.scanner = ref_scan.Scanner(self.tables)
            self.send(4, 0, b"." * 40, KIND_OPEN)
            pieces = [(100, b"." * 63 + b"a"), (164, b"bc" + b"." * 62)]
            for index in order:
                self.send(4, *pieces[index], KIND_OUT_OF_ORDER)
            self.assertEqual(self.events(), [(1, 0, 4, 165)])
            self.send(4, 40, b"." * 60, KIND_CLOSE)
            self.assertEqual(self.events(), [(1, 0, 4, 165)])
            self.assertEqual(self.scanner.counts["rescans"], 2)
            self.assertEqual(self.scanner.nodes_used, 0)

    def test_short_left_run_uses_own_history(self):
        self.send(6, 0, b"x" * 10, KIND_OPEN)
        self.send(6, 20, b"xxxx" + b"." * 76, KIND_OUT_OF_ORDER)
        self.send(6, 10, b"x" * 10, KIND_IN_ORDER)
        self.assertEqual(self.events(), [(1, 3, 6, 23)])
        self.send(5, 0, b"." + b"x" * 9, KIND_OPEN)
        self.send(5, 20, b"xxxx" + b"." * 76, KIND_OUT_OF_ORDER)
        self.send(5, 10, b"x" * 10, KIND_IN_ORDER)
        self.assertEqual(self.events(), [(1, 3, 6, 23)])

    def test_close_reports_open_boundary(self):
        self.send(7, 0, b"." * 32, KIND_OPEN)
        self.send(7, 200, b"." * 64, KIND_OUT_OF_ORDER)
        self.send(7, 264, b"." * 64, KIND_OUT_OF_ORDER)
        self.assertEqual(self.scanner.nodes_used, 2)
        self.send(7, 32, b"." * 20, KIND_CLOSE)
        self.assertEqual(self.events(), [(2, 0, 7, 200)])
        self.assertEqual(self.scanner.nodes_used, 0)

    def test_stream_end_is_no_boundary(self):
        self.send(8, 0, b"." * 40, KIND_OPEN)
        self.send(8, 40, b"." * 70, KIND_OUT_OF_ORDER)
        self.send(8, 110, b"." * 10, KIND_CLOSE)
        self.assertEqual(self.events(), [])
        self.assertEqual(self.scanner.counts["rescans"], 1)

    def test_fifteenth_open_segment_dropped(self):
        beats = [segment_beats(ctx, 0, b"." * 40, KIND_OPEN) for ctx in range(15)]
        for ctx in range(15):
            self.scanner.beat(*beats[ctx][0])
        for ctx in range(15):
            for beat in beats[ctx][1:]:
                self.scanner.beat(*beat)
        self.assertEqual(self.events(), [(3, ERROR_TOO_MANY_OPEN, 14, 0)])
        self.assertEqual(self.scanner.counts["segments"], 14)
        self.send(14, 0, b"ab" + b"c" * 30, KIND_OPEN)
        self.assertIn((0, 0, 14, 2), self.events())

    def test_rule_breaking_input(self):
        side = ref_scan.make_side(9, 500, 40, KIND_OPEN, 1, 0, reserved=1)
        self.scanner.beat(side, b"abc" * 6)
        self.scanner.beat(ref_scan.make_side(9, 500, 40, KIND_OPEN, 0, 0, reserved=1), b"\0" * 16)
        self.scanner.beat(ref_scan.make_side(9, 500, 40, KIND_OPEN, 0, 1, reserved=1), b"\0" * 16)
        self.send(10, 0, b"." * 100, KIND_OPEN)
        self.send(10, 200, b"." * 63, KIND_OUT_OF_ORDER)
        self.scanner.beat(ref_scan.make_side(11, 77, 40, KIND_IN_ORDER, 0, 0), b"\0" * 16)
        first, second, third = segment_beats(12, 0, b"." * 40, KIND_OPEN)
        self.scanner.beat(*first)
        self.scanner.beat(second[0] | 1 << 57, second[1])
        self.scanner.beat(*third)
        expected = [(3, ERROR_MALFORMED, 9, 500), (3, ERROR_MALFORMED, 10, 200),
                    (3, ERROR_MALFORMED, 11, 77), (3, ERROR_MALFORMED, 12, 0), (3, ERROR_MALFORMED, 12, 0)]
        self.assertEqual(self.events(), sorted(expected))
        self.assertEqual(self.scanner.counts["bytes_scanned"], 100 + 32)

    def test_node_pool_exhaustion(self):
        self.scanner = ref_scan.Scanner(self.tables, piece_nodes=2)
        self.send(20, 0, b"." * 40, KIND_OPEN)
        self.send(20, 1000, b"." * 64, KIND_OUT_OF_ORDER)
        self.send(20, 2000, b"." * 64, KIND_OUT_OF_ORDER)
        self.send(21, 0, b"." * 40, KIND_OPEN)
        self.send(21, 3000, b"abc" + b"." * 61, KIND_OUT_OF_ORDER)
        self.assertEqual(self.events(), [(0, 0, 21, 3002), (2, 0, 21, 3000), (3, ERROR_NODE_POOL_EMPTY, 21, 3000)])
        self.send(21, 40, b"." * 20, KIND_IN_ORDER)
        self.assertIn((2, 0, 21, 40), self.events())
        self.send(20, 40, b"." * 20, KIND_CLOSE)
        self.assertEqual(self.scanner.nodes_used, 0)
        self.assertEqual(sum(1 for event in self.events() if event[2] == 20), 2)
        self.send(21, 0, b"ab", KIND_OPEN)
        self.send(21, 2, b"c", KIND_IN_ORDER)
        self.assertIn((0, 0, 21, 2), self.events())

    def test_table_load_and_core_reset(self):
        self.send(30, 0, b"." * 40, KIND_OPEN)
        self.send(30, 100, b"." * 64, KIND_OUT_OF_ORDER)
        beats = segment_beats(31, 0, b"." * 14 + b"ab" + b"c" * 16, KIND_OPEN)
        self.scanner.beat(*beats[0])
        new_tables = dfa_compile.compile_rules([b"ccc"])
        self.assertEqual(words(self.scanner.table_load(new_tables)), [event_word(EVENT_NOT_INSPECTED, 0, 30, 100)])
        self.scanner.beat(*beats[1])
        self.assertIn((2, 0, 31, 16), self.events())
        self.assertIn((0, 0, 31, 18), self.events())
        self.assertNotIn((0, 0, 31, 16), self.events())
        self.send(30, 40, b"." * 60, KIND_IN_ORDER)
        self.assertIn((2, 0, 30, 40), self.events())
        self.assertEqual(self.scanner.nodes_used, 0)

        beats = segment_beats(32, 0, b"." * 40, KIND_OPEN)
        self.scanner.beat(*beats[0])
        self.scanner.core_reset()
        before = len(self.scanner.events)
        self.scanner.beat(*beats[1])
        self.assertEqual(self.scanner.events[before:], [event_word(EVENT_ERROR, ERROR_MALFORMED, 32, 0)])

    def test_no_stream_after_close(self):
        self.send(60, 0, b"." * 20 + b"ab", KIND_OPEN)
        self.send(60, 22, b"c.", KIND_CLOSE)
        self.send(60, 24, b"." * 10 + b"ab", KIND_IN_ORDER)
        self.send(60, 100, b"cd" + b"." * 62, KIND_OUT_OF_ORDER)
        self.send(60, 36, b"c" + b"." * 62 + b"b", KIND_IN_ORDER)
        self.assertEqual(self.events(), [(0, 0, 60, 22), (0, 2, 60, 101),
                                         (2, 0, 60, 24), (2, 0, 60, 36), (2, 0, 60, 100)])
        self.assertEqual(self.scanner.nodes_used, 0)
        self.send(60, 500, b"ab", KIND_OPEN)
        self.send(60, 502, b"c", KIND_IN_ORDER)
        self.assertIn((0, 0, 60, 502), self.events())
        self.assertEqual(len(self.events()), 6)

    def test_degraded_until_open(self):
        self.scanner = ref_scan.Scanner(self.tables, piece_nodes=0)
        self.send(62, 0, b"." * 40, KIND_OPEN)
        self.send(62, 100, b"." * 64, KIND_OUT_OF_ORDER)
        self.send(62, 40, b"." * 60, KIND_CLOSE)
        self.send(62, 164, b"." * 10, KIND_IN_ORDER)
        self.assertEqual(self.events(), [(2, 0, 62, 40), (2, 0, 62, 100), (2, 0, 62, 164),
                                         (3, ERROR_NODE_POOL_EMPTY, 62, 100)])
        self.send(62, 500, b"." * 10, KIND_OPEN)
        self.send(62, 510, b"." * 10, KIND_IN_ORDER)
        self.assertEqual(len(self.events()), 4)

    def test_second_first_beat_and_missing_last_flag(self):
        first, second, third = segment_beats(63, 0, b"." * 30 + b"abc" + b"." * 7, KIND_OPEN)
        self.scanner.beat(*first)
        self.scanner.beat(*segment_beats(63, 900, b"abc", KIND_OPEN)[0])
        self.scanner.beat(*second)
        self.scanner.beat(third[0] & ~(1 << 57), third[1])
        self.scanner.beat(ref_scan.make_side(63, 0, 40, KIND_OPEN, 0, 0), b"abc" * 6)
        self.scanner.beat(ref_scan.make_side(63, 0, 40, KIND_OPEN, 0, 1), b"abc" * 6)
        self.scanner.beat(ref_scan.make_side(63, 0, 40, KIND_OPEN, 0, 1), b"abc" * 6)
        self.assertEqual(self.events(), [(0, 0, 63, 32), (3, ERROR_MALFORMED, 63, 0), (3, ERROR_MALFORMED, 63, 0),
                                         (3, ERROR_MALFORMED, 63, 900)])

    def test_table_load_ends_plain_streams(self):
        self.send(64, 0, b"." * 30 + b"ab", KIND_OPEN)
        self.assertEqual(self.scanner.table_load(), [])
        self.send(64, 32, b"c" + b"." * 9, KIND_IN_ORDER)
        self.send(64, 42, b"ab", KIND_IN_ORDER)
        self.send(64, 44, b"c", KIND_IN_ORDER)
        self.assertEqual(self.events(), [(2, 0, 64, 32), (2, 0, 64, 42), (2, 0, 64, 44)])

    def test_bist_session_drops_pieces_silently(self):
        self.send(65, 0, b"." * 40, KIND_OPEN)
        self.send(65, 100, b"." * 64, KIND_OUT_OF_ORDER)
        self.scanner.bist_session()
        self.assertEqual(self.scanner.nodes_used, 0)
        self.send(65, 40, b"." * 60, KIND_IN_ORDER)
        self.assertEqual(self.events(), [(2, 0, 65, 40)])

    def test_sequence_wraps(self):
        start = (1 << 32) - 50
        self.send(40, start, b"." * 40, KIND_OPEN)
        self.send(40, start + 100, b"cd" + b"." * 62, KIND_OUT_OF_ORDER)
        self.send(40, start + 40, b"." * 59 + b"b", KIND_IN_ORDER)
        self.assertEqual(self.events(), [(0, 2, 40, 51), (1, 1, 40, 51)])

    def test_counts(self):
        beats = segment_beats(50, 0, b"abcd" * 10, KIND_OPEN)
        beats += segment_beats(50, 100, b"." * 64, KIND_OUT_OF_ORDER)
        beats += segment_beats(50, 40, b"." * 60, KIND_CLOSE)
        counts = ref_scan.cycle_free(self.tables, beats)
        self.assertEqual((counts["bytes_scanned"], counts["rescans"], counts["events"]), (164, 1, 20))


# SCANNER ON RANDOM PIECES

def cut_stream(rng, ctx, data, seq):
    cuts = sorted(rng.sample(range(1, len(data)), 6))
    parts = list(zip([0] + cuts, cuts + [len(data)]))
    pieces = [index for index, (a, b) in enumerate(parts) if index and b - a >= 64 and rng.random() < 0.6]
    in_order = [index for index in range(len(parts)) if index not in pieces]

    # Pieces may come early and in any order, but after the open
    early = [index for index in pieces if rng.random() < 0.7]
    rng.shuffle(early)
    schedule = [in_order[0]] + early
    for index in in_order[1:]:
        late = [piece for piece in pieces if piece not in schedule and piece < index]
        rng.shuffle(late)
        schedule += late + [index]
    schedule += [piece for piece in pieces if piece not in schedule]

    closed = max(in_order) == len(parts) - 1
    segments = []
    for index in schedule:
        a, b = parts[index]
        if index == 0:
            kind = KIND_OPEN
        elif index in pieces:
            kind = KIND_OUT_OF_ORDER
        elif closed and index == len(parts) - 1:
            kind = KIND_CLOSE
        else:
            kind = KIND_IN_ORDER
        segments.append(segment_beats(ctx, seq + a, data[a:b], kind))
    return segments, closed


# Up to 14 segments of different contexts are open at once, one beat of each in turn.
def interleave(rng, streams):
    waiting = [list(segments) for segments in streams]
    active = []
    beats = []
    while any(waiting) or active:
        busy = {segment[0][0] & 0xFF for segment in active}
        ready = [queue for queue in waiting if queue and (queue[0][0][0] & 0xFF) not in busy]
        rng.shuffle(ready)
        for queue in ready[:ref_scan.MAX_OPEN - len(active)]:
            active.append(list(queue.pop(0)))
        for segment in list(active):
            beats.append(segment.pop(0))
            if not segment:
                active.remove(segment)
    return beats


class CoverageTest(unittest.TestCase):
    # Every match of each whole stream must come out once as a match or a
    # boundary match, and no boundary is reported.
    def test_random_piece_orders(self):
        rng = random.Random(5)
        rules = dfa_compile.read_rules(BASE_RULES)
        tables = base_tables()
        streams, truth = [], {}
        for ctx in range(60):
            data = planted_stream(rng, rules, BASE_ALPHABET, rng.randint(300, 900))
            seq = rng.randrange(1 << 32)
            segments, closed = cut_stream(rng, ctx, data, seq)
            streams.append(segments)
            truth[ctx] = ({(seq + end) & 0xFFFFFFFF: rule for end, rule in naive_matches(rules, data).items()}, closed)
        scanner = ref_scan.run(tables, interleave(rng, streams))
        self.assertEqual(scanner.counts["errors"], 0)
        self.assertGreater(scanner.counts["boundary_matches"], 20)

        for ctx, (ideal, closed) in truth.items():
            events = [event for event in map(ref_scan.decode_event, scanner.events) if event.ctx == ctx]
            reported = {(event.seq, event.rule) for event in events if event.type in (0, 1)}
            boundary = [(event.seq, event.rule) for event in events if event.type == 1]
            own = {(event.seq, event.rule) for event in events if event.type == 0}
            self.assertFalse(own & set(boundary), f"context {ctx}: match reported twice")
            self.assertTrue(set(ideal.items()) <= reported, f"context {ctx}: match missed")
            self.assertTrue(set(boundary) <= set(ideal.items()), f"context {ctx}: false boundary match")
            self.assertEqual(len(boundary), len(set(boundary)), f"context {ctx}: boundary match repeated")
            self.assertTrue({event.seq for event in events} <= set(ideal), f"context {ctx}: stray event")
            if closed:
                self.assertNotIn(ctx, scanner.contexts, f"context {ctx}: not released")
        self.assertEqual(scanner.nodes_used, sum(piece.held for c in scanner.contexts.values() for piece in c.pieces.values())
                         + sum(1 for c in scanner.contexts.values() if c.tail is not None and c.tail.held))


    # With a pool of 16 nodes about half of the streams degrade. A match may then be lost
    # only where it crosses a boundary reported as not inspected, and no
    # boundary is both rescanned and reported.
    def test_random_streams_with_small_pool(self):
        rng = random.Random(9)
        rules = dfa_compile.read_rules(BASE_RULES)
        tables = base_tables()
        streams, truth = [], {}
        for ctx in range(40):
            data = planted_stream(rng, rules, BASE_ALPHABET, rng.randint(300, 900))
            seq = rng.randrange(1 << 32)
            segments, _ = cut_stream(rng, ctx, data, seq)
            streams.append(segments)
            truth[ctx] = {(seq + end) & 0xFFFFFFFF: rule for end, rule in naive_matches(rules, data).items()}

        scanner = ref_scan.Scanner(tables, piece_nodes=16)
        for beat in interleave(rng, streams):
            scanner.beat(*beat)
            held = sum(piece.held for c in scanner.contexts.values() for piece in c.pieces.values())
            held += sum(1 for c in scanner.contexts.values() if c.tail is not None and c.tail.held)
            held += sum(segment.node for segment in scanner.open.values())
            self.assertEqual(scanner.nodes_used, held)
            self.assertLessEqual(scanner.nodes_used, 16)
        self.assertGreater(scanner.counts["errors"], 5)
        self.assertGreater(scanner.counts["not_inspected"], 20)
        self.assertGreater(scanner.counts["boundary_matches"], 5)

        for ctx, ideal in truth.items():
            events = [event for event in map(ref_scan.decode_event, scanner.events) if event.ctx == ctx]
            reported = {(event.seq, event.rule) for event in events if event.type in (0, 1)}
            boundary = [(event.seq, event.rule) for event in events if event.type == 1]
            skipped = [event.seq for event in events if event.type == 2]
            jobs = [seq for job_ctx, seq in scanner.jobs if job_ctx == ctx]
            self.assertEqual(len(skipped), len(set(skipped)), f"context {ctx}: boundary reported twice")
            self.assertEqual(len(jobs), len(set(jobs)), f"context {ctx}: boundary rescanned twice")
            self.assertFalse(set(jobs) & set(skipped), f"context {ctx}: boundary rescanned and reported")
            self.assertTrue(set(boundary) <= set(ideal.items()), f"context {ctx}: false boundary match")
            for end, rule in ideal.items():
                if (end, rule) in reported:
                    continue
                start = end + 1 - len(rules[rule])
                crossed = any(0 < ref_scan.ahead(boundary_seq, start) <= end - start for boundary_seq in skipped)
                self.assertTrue(crossed, f"context {ctx}: match at {end:#x} lost without a report")


# RATE MODEL

def lane_beats(ctx, lengths):
    beats = []
    seq = 0
    for index, length in enumerate(lengths):
        kind = KIND_OPEN if index == 0 else KIND_CLOSE if index == len(lengths) - 1 else KIND_IN_ORDER
        for side, _ in segment_beats(ctx, seq, bytes(length), kind):
            beats.append(rate_model.Beat(side, 0))
        seq += length
    return beats


def round_robin(lanes):
    beats = []
    for turn in range(max(map(len, lanes))):
        beats += [lane[turn] for lane in lanes if turn < len(lane)]
    return beats


def first_beat(beats, count):
    return [index for index, beat in enumerate(beats) if beat.first][count - 1]


class RateModelTest(unittest.TestCase):
    def window(self, beats, **options):
        result = rate_model.measure(beats, first_beat(beats, 14), cycles=4_000, **options)
        return rate_model.window_figures(result)

    def test_full_beats_keep_every_turn(self):
        beats = round_robin([lane_beats(ctx, [4096] * 3) for ctx in range(14)])
        figures = self.window(beats, slot_beats=2)
        self.assertEqual(figures["turns"]["used"], 7 * 4_000)
        self.assertEqual(figures["corrected"], 7.0)
        self.assertEqual(figures["input"] - figures["scanned"], figures["change"])

    # One stream in two ends a segment on a one-byte beat every other round, so its slot gets
    # 17 bytes where the others get 32. No depth of slot can make up for that.
    def test_uneven_streams_starve_any_slot(self):
        lanes = [lane_beats(ctx, [17] * 600 if ctx % 2 else [8192] * 2) for ctx in range(14)]
        beats = round_robin(lanes)
        for slot_beats in (2, 6, 24):
            figures = self.window(beats, slot_beats=slot_beats)
            self.assertGreater(figures["turns"]["blocked"], 1_000)
            self.assertLess(figures["corrected"], 6.0)

    # Random segment lengths give every stream the same bytes per round on average, so only
    # the spread between them has to be buffered.
    def test_random_lengths_starve_only_small_slots(self):
        rng = random.Random(5)
        lanes = [lane_beats(ctx, [rng.randint(600, 1460) for _ in range(10)]) for ctx in range(14)]
        beats = round_robin(lanes)
        small = self.window(beats, slot_beats=2)
        large = self.window(beats, slot_beats=6)
        self.assertGreater(small["turns"]["blocked"], 0)
        self.assertEqual(large["turns"]["used"], 7 * 4_000)

    def test_workload_window(self):
        beats, marks = rate_model.in_order_beats(rate_model.read_records(rate_model.WORKLOAD), until_mark=2)
        figures = rate_model.window_figures(rate_model.measure(beats, marks[1] - 1))
        self.assertEqual(figures["cycles"], rate_model.WINDOW_CYCLES)
        self.assertEqual(sum(figures["turns"].values()), 7 * rate_model.WINDOW_CYCLES)
        self.assertEqual(figures["scanned"], figures["turns"]["used"])
        self.assertLessEqual(abs(figures["change"]), (14 * 6 + 5) * 16)

    def test_bad_records_refused(self):
        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, "beats.hex")
            with open(path, "w") as handle:
                handle.write("01" + "00" * 25 + "\n")
            with self.assertRaises(rate_model.ModelError):
                rate_model.read_records(path)


if __name__ == "__main__":
    unittest.main()
