#!/usr/bin/env python3
import argparse
import os
import sys
from collections import Counter, namedtuple

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import dfa_compile

SEQ_MASK = 0xFFFFFFFF
HALF_RANGE = 1 << 31
BEAT_BYTES = 16
WINDOW_HALF = 32
MIN_PIECE = 64
MAX_OPEN = 14
PIECE_NODES = 242       # 256 nodes less the 14 kept for in-order tails

KIND_OPEN = 0
KIND_IN_ORDER = 1
KIND_OUT_OF_ORDER = 2
KIND_CLOSE = 3

EVENT_MATCH = 0
EVENT_BOUNDARY_MATCH = 1
EVENT_NOT_INSPECTED = 2
EVENT_ERROR = 3

ERROR_TOO_MANY_OPEN = 1
ERROR_MALFORMED = 2
ERROR_NODE_POOL_EMPTY = 3

Side = namedtuple("Side", "ctx seq length first last kind reserved")
Event = namedtuple("Event", "type rule ctx seq")


class StreamError(Exception):
    pass


# SIDEBAND AND EVENT WORDS

def make_side(ctx, seq, length, kind, first, last, reserved=0):
    return ((ctx & 0xFF)
            | (seq & SEQ_MASK) << 8
            | (length & 0xFFFF) << 40
            | int(bool(first)) << 56
            | int(bool(last)) << 57
            | (kind & 3) << 58
            | (reserved & 0xF) << 60)


def decode_side(side):
    return Side(ctx=side & 0xFF,
                seq=(side >> 8) & SEQ_MASK,
                length=(side >> 40) & 0xFFFF,
                first=(side >> 56) & 1,
                last=(side >> 57) & 1,
                kind=(side >> 58) & 3,
                reserved=(side >> 60) & 0xF)


def event_word(event_type, rule, ctx, seq):
    return (event_type & 3) << 62 | (rule & 0x3F) << 56 | (ctx & 0xFF) << 48 | (seq & SEQ_MASK)


def decode_event(word):
    return Event(type=(word >> 62) & 3, rule=(word >> 56) & 0x3F, ctx=(word >> 48) & 0xFF, seq=word & SEQ_MASK)


def beat_count(length):
    return max(1, -(-length // BEAT_BYTES))


def segment_beats(ctx, seq, payload, kind):
    payload = bytes(payload)
    count = beat_count(len(payload))
    beats = []
    for index in range(count):
        chunk = payload[index * BEAT_BYTES:(index + 1) * BEAT_BYTES]
        side = make_side(ctx, seq, len(payload), kind, index == 0, index == count - 1)
        beats.append((side, int.from_bytes(chunk, "little")))
    return beats


def ahead(seq, reference):
    return (seq - reference) & SEQ_MASK


# CONTEXT RECORDS

class Piece:
    def __init__(self, start, length, end_state, head):
        self.start = start
        self.length = length
        self.end = (start + length) & SEQ_MASK
        self.end_state = end_state
        self.head = head
        self.left_open = True
        self.right_covered = False
        self.held = True


class Context:
    def __init__(self, frontier, state):
        self.frontier = frontier    # seq after the in-order data
        self.state = state
        self.pieces = {}            # start seq -> Piece
        self.tail = None            # last piece joined to the in-order data, node still held


class OpenSegment:
    def __init__(self, fields):
        self.fields = fields
        self.data = bytearray()
        self.beats = 0
        self.node = False
        self.continued = False      # remainder of a segment cut by a sweep


# SCANNER

class Scanner:
    def __init__(self, tables, max_open=MAX_OPEN, piece_nodes=PIECE_NODES):
        self.tables = tables
        self.max_open = max_open
        self.piece_nodes = piece_nodes
        self.events = []
        self.jobs = []              # (ctx, boundary seq) of every boundary job
        self.counts = Counter()
        self.contexts = {}          # a context without an entry is degraded
        self.open = {}
        self.discarding = set()
        self.nodes_used = 0

    def _emit(self, event_type, rule, ctx, seq):
        word = event_word(event_type, rule, ctx, seq)
        self.events.append(word)
        self.counts["events"] += 1
        self.counts[("matches", "boundary_matches", "not_inspected", "errors")[event_type]] += 1

    def _scan(self, ctx, state, seq, data):
        for offset, value in enumerate(data):
            state, rule = self.tables.step(state, value)
            if rule is not None:
                self._emit(EVENT_MATCH, rule, ctx, seq + offset)
        self.counts["bytes_scanned"] += len(data)
        return state

    # The right head is scanned from the left side's end state. Only matches that
    # start left of the boundary are kept, which is what the joined window gives.
    def _rescan(self, ctx, left_state, piece):
        self.counts["rescans"] += 1
        self.jobs.append((ctx, piece.start))
        state = left_state
        for offset, value in enumerate(piece.head):
            state, rule = self.tables.step(state, value)
            if rule is not None and self.tables.rule_length(rule) - 1 > offset:
                self._emit(EVENT_BOUNDARY_MATCH, rule, ctx, piece.start + offset)
        piece.left_open = False
        self._free_if_done(piece)

    # A node is held until its head and its tail are no longer needed by a job
    # that can still be created.
    def _free_if_done(self, piece):
        if piece.held and not piece.left_open and piece.right_covered:
            piece.held = False
            self.nodes_used -= 1

    def _free_tail(self, context):
        if context.tail is not None:
            context.tail.right_covered = True
            self._free_if_done(context.tail)
            context.tail = None

    def _release(self, ctx, report=True):
        context = self.contexts.pop(ctx, None)
        if context is None:
            return
        for piece in context.pieces.values():
            if piece.left_open and report:
                self._emit(EVENT_NOT_INSPECTED, 0, ctx, piece.start)
            if piece.held:
                self.nodes_used -= 1
        if context.tail is not None and context.tail.held:
            self.nodes_used -= 1

    # Gap closing
    def _advance(self, ctx, context):
        while context.frontier in context.pieces:
            piece = context.pieces.pop(context.frontier)
            if piece.left_open:
                self._rescan(ctx, context.state, piece)
            context.state = piece.end_state
            context.frontier = piece.end
            if piece.held:
                self._free_tail(context)
                context.tail = piece

    def _check_room(self, context, seq, length):
        if ahead(seq, context.frontier) >= HALF_RANGE:
            raise StreamError(f"segment at {seq:#x} lies behind the in-order data ({context.frontier:#x})")
        for piece in context.pieces.values():
            if ahead(piece.start, seq) < length or ahead(seq, piece.start) < piece.length:
                raise StreamError(f"segment at {seq:#x} overlaps the piece at {piece.start:#x}")

    # SEGMENT KINDS

    def _open_stream(self, ctx, seq, data):
        state = self._scan(ctx, 0, seq, data)
        self.contexts[ctx] = Context((seq + len(data)) & SEQ_MASK, state)

    # A context without a stream scans every segment alone and reports its left edge.
    def _unattached(self, ctx, seq, data):
        self._emit(EVENT_NOT_INSPECTED, 0, ctx, seq)
        self._scan(ctx, 0, seq, data)

    def _in_order(self, ctx, seq, data, close):
        context = self.contexts.get(ctx)
        if context is None:
            self._unattached(ctx, seq, data)
            return

        if seq != context.frontier:
            raise StreamError(f"in-order segment of context {ctx} at {seq:#x}, "
                              f"the in-order data ends at {context.frontier:#x}")
        self._check_room(context, seq, len(data))

        context.state = self._scan(ctx, context.state, seq, data)
        context.frontier = (seq + len(data)) & SEQ_MASK
        self._advance(ctx, context)
        if close:
            self._release(ctx)

    def _out_of_order(self, ctx, seq, data, has_node):
        context = self.contexts.get(ctx)
        if context is None or not has_node:
            self._unattached(ctx, seq, data)
            return

        self._check_room(context, seq, len(data))
        end_state = self._scan(ctx, 0, seq, data)
        piece = Piece(seq, len(data), end_state, bytes(data[:WINDOW_HALF]))
        context.pieces[seq] = piece

        if seq == context.frontier:
            self._free_tail(context)
        left = next((other for other in context.pieces.values() if other.end == seq), None)
        if left is not None:
            left.right_covered = True
            self._rescan(ctx, left.end_state, piece)
            self._free_if_done(left)
        right = context.pieces.get(piece.end)
        if right is not None and right.left_open:
            piece.right_covered = True
            self._rescan(ctx, piece.end_state, right)
        self._advance(ctx, context)

    # BEAT INPUT

    def _admit(self, ctx, fields):
        segment = OpenSegment(fields)
        self.open[ctx] = segment
        self.counts["segments"] += 1
        if fields.kind == KIND_OPEN:
            self._release(ctx)
            return segment

        context = self.contexts.get(ctx)
        if context is None:
            return segment
        if fields.kind != KIND_OUT_OF_ORDER:
            self._free_tail(context)
        elif self.nodes_used >= self.piece_nodes:
            self._emit(EVENT_ERROR, ERROR_NODE_POOL_EMPTY, ctx, fields.seq)
            self._release(ctx)
        else:
            self.nodes_used += 1
            segment.node = True
        return segment

    def _finish(self, ctx, segment):
        del self.open[ctx]
        fields = segment.fields
        data = bytes(segment.data)
        if fields.kind == KIND_OPEN and not segment.continued:
            self._open_stream(ctx, fields.seq, data)
        elif fields.kind == KIND_OUT_OF_ORDER:
            self._out_of_order(ctx, fields.seq, data, segment.node)
        else:
            self._in_order(ctx, fields.seq, data, fields.kind == KIND_CLOSE)

    def _refuse(self, ctx, fields, code):
        self._emit(EVENT_ERROR, code, ctx, fields.seq)
        self.counts["dropped_segments"] += 1
        if not fields.last:
            self.discarding.add(ctx)

    def beat(self, side, data):
        mark = len(self.events)
        fields = decode_side(side)
        ctx = fields.ctx

        if fields.first:
            self.discarding.discard(ctx)
            if ctx in self.open:
                self._emit(EVENT_ERROR, ERROR_MALFORMED, ctx, fields.seq)
                self.counts["dropped_segments"] += 1
                return self.events[mark:]
            if (fields.reserved != 0
                    or fields.length == 0
                    or (fields.kind == KIND_OUT_OF_ORDER and fields.length < MIN_PIECE)
                    or fields.last != (fields.length <= BEAT_BYTES)):
                self._refuse(ctx, fields, ERROR_MALFORMED)
                return self.events[mark:]
            if len(self.open) >= self.max_open:
                self._refuse(ctx, fields, ERROR_TOO_MANY_OPEN)
                return self.events[mark:]
            segment = self._admit(ctx, fields)

        # Non-first beats follow their context's open segment, whatever their other fields say
        elif ctx in self.open:
            segment = self.open[ctx]

        elif ctx in self.discarding:
            if fields.last:
                self.discarding.discard(ctx)
            return self.events[mark:]

        else:
            self._emit(EVENT_ERROR, ERROR_MALFORMED, ctx, fields.seq)
            self.counts["stray_beats"] += 1
            return self.events[mark:]

        # Beat data
        counted_last = segment.beats == beat_count(segment.fields.length) - 1
        size = (segment.fields.length - 1) % BEAT_BYTES + 1 if counted_last else BEAT_BYTES
        if isinstance(data, int):
            chunk = data.to_bytes(BEAT_BYTES, "little")[:size]
        else:
            chunk = bytes(data[:size])
            if len(chunk) < size:
                raise StreamError(f"beat of context {ctx} carries {len(chunk)} bytes, {size} expected")
        segment.data += chunk
        segment.beats += 1

        if fields.last != counted_last:
            self._emit(EVENT_ERROR, ERROR_MALFORMED, ctx, fields.seq)
            if not fields.last:
                self.discarding.add(ctx)
        if fields.last or counted_last:
            self._finish(ctx, segment)
        return self.events[mark:]

    # SWEEPS

    def table_load(self, tables=None):
        mark = len(self.events)
        self._cut_open_segments()
        for ctx in list(self.contexts):
            self._release(ctx)
        if tables is not None:
            self.tables = tables
        return self.events[mark:]

    def bist_session(self):
        self._cut_open_segments()
        for ctx in list(self.contexts):
            self._release(ctx, report=False)

    def core_reset(self):
        self.contexts = {}
        self.open = {}
        self.discarding = set()
        self.nodes_used = 0

    # A segment open at a sweep is scanned up to the sweep. Its remainder then
    # counts as an in-order segment of the swept context.
    def _cut_open_segments(self):
        for ctx, segment in list(self.open.items()):
            fields = segment.fields
            data = bytes(segment.data)
            if fields.kind == KIND_OPEN and not segment.continued:
                self._open_stream(ctx, fields.seq, data)
            elif fields.kind == KIND_OUT_OF_ORDER:
                self._out_of_order(ctx, fields.seq, data, segment.node)
            else:
                self._in_order(ctx, fields.seq, data, False)
            remaining_beats = beat_count(fields.length) - segment.beats
            final_size = (fields.length - 1) % BEAT_BYTES + 1
            kind = KIND_CLOSE if fields.kind == KIND_CLOSE else KIND_IN_ORDER
            segment.fields = fields._replace(seq=(fields.seq + len(data)) & SEQ_MASK,
                                             length=(remaining_beats - 1) * BEAT_BYTES + final_size,
                                             kind=kind)
            segment.data = bytearray()
            segment.beats = 0
            segment.node = False
            segment.continued = True


# HELPERS FOR THE BENCH

def run(tables, beats, **options):
    scanner = Scanner(tables, **options)
    for side, data in beats:
        scanner.beat(side, data)
    return scanner


def expected_events(tables, beats, **options):
    return Counter(run(tables, beats, **options).events)


def cycle_free(tables, beats, **options):
    scanner = run(tables, beats, **options)
    names = ("bytes_scanned", "rescans", "events", "matches", "boundary_matches",
             "not_inspected", "errors", "segments", "dropped_segments", "stray_beats")
    summary = {name: scanner.counts[name] for name in names}
    summary["nodes_used"] = scanner.nodes_used
    return summary


def read_beats(path):
    beats = []
    with open(path, encoding="ascii") as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                word = int(text, 16)
                beats.append((word >> 128, word & ((1 << 128) - 1)))
    return beats


def main(argv=None):
    parser = argparse.ArgumentParser(description="Expected events of a beat file under a rule file.")
    parser.add_argument("rules", help="rule file")
    parser.add_argument("beats", help="beat file, one {seg_side, seg_data} word of 48 hex digits a line")
    parser.add_argument("--counts", action="store_true", help="print the cycle-free counts instead of events")
    arguments = parser.parse_args(argv)

    try:
        tables = dfa_compile.compile_rules(dfa_compile.read_rules(arguments.rules))
    except dfa_compile.RuleError as error:
        print(f"ref_scan: {arguments.rules}: {error}", file=sys.stderr)
        return 1
    beats = read_beats(arguments.beats)
    if arguments.counts:
        for name, value in cycle_free(tables, beats).items():
            print(f"{name} {value}")
    else:
        for word in sorted(run(tables, beats).events):
            print(f"{word:016x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
