#!/usr/bin/env python3
import argparse
import os
import sys
from collections import Counter, deque

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
WORKLOAD = os.path.join(ROOT, "tests", "cases", "bench_workload_beats.hex")

REC_BEAT = 0x01
REC_STOP = 0x02
REC_MARK = 0x03
REC_END = 0xFF
END_MAGIC = 0x454E44

KIND_OPEN = 0
KIND_IN_ORDER = 1
KIND_OUT_OF_ORDER = 2
KIND_CLOSE = 3

BEAT_BYTES = 16
ENGINES = 7
SLOTS = 2 * ENGINES
WINDOW_DELAY = 1_000
WINDOW_CYCLES = 20_000


class ModelError(Exception):
    pass


class Beat:
    def __init__(self, side, gap):
        self.ctx = side & 0xFF
        self.length = side >> 40 & 0xFFFF
        self.first = bool(side >> 56 & 1)
        self.last = bool(side >> 57 & 1)
        self.kind = side >> 58 & 3
        self.gap = gap
        self.bytes = beat_bytes(self.length, self.last)


def beat_bytes(length, last):
    if length == 0:
        return 0
    if last:
        return (length - 1) % BEAT_BYTES + 1
    return BEAT_BYTES


# BEAT FILE
# The records the testbench reads: beats, stops and marks, each with the idle cycles that the
# source leaves before it. A mark stands after the beat that the testbench counts it at.

def read_records(path):
    records = []
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            if len(line) != 52:
                raise ModelError(f"{path}:{number}: record of {len(line)} digits")
            word = int(line, 16)
            record = word >> 200 & 0xFF
            gap = word >> 192 & 0xFF
            side = word >> 128 & (1 << 64) - 1
            if record == REC_BEAT:
                records.append(("beat", Beat(side, gap)))
            elif record == REC_MARK:
                records.append(("mark", word & 0xFF))
            elif record == REC_STOP:
                records.append(("stop", word & 0xFFFFFFFF))
            elif record == REC_END and (word & 0xFFFFFFFF) == END_MAGIC:
                ended = True
                break
            else:
                raise ModelError(f"{path}:{number}: unknown record type {record:#04x}")
    if not ended:
        raise ModelError(f"{path} has no end record")
    return records


def in_order_beats(records, until_mark):
    beats = []
    marks = {}
    for record, value in records:
        if record == "mark" and value == until_mark:
            return beats, marks
        if record == "mark":
            marks[value] = len(beats)
        elif record == "beat":
            beats.append(value)
        else:
            break
    raise ModelError(f"beat file has no mark {until_mark} before its first stop")


# IDEAL ENGINES
# Each engine scans one byte a cycle, for its two slots in turn, and never loses a turn of its
# own. Beats pass the input register and queue in order, and a beat whose slot has no credit
# holds every beat behind it. A credit comes back when the beat's last byte is scanned.

class Slice:
    def __init__(self, beats, slot_beats=6, input_beats=5, feed_latency=0, credit_latency=0):
        self.beats = beats
        self.slot_beats = slot_beats
        self.input_beats = input_beats
        self.feed_latency = feed_latency
        self.credit_latency = credit_latency

        self.cycle = 0
        self.next_beat = 0
        self.gap_left = beats[0].gap if beats else 0
        self.input_queue = deque()
        self.credit = [slot_beats] * SLOTS
        self.credit_returns = deque()
        self.in_flight = deque()               # (arrival cycle, slot, bytes)
        self.slot_bytes = [deque() for _ in range(SLOTS)]
        self.run_slot = {}
        self.open_slot = {}
        self.segment_open = [False] * SLOTS

        self.accepted = 0
        self.scanned = 0
        self.turns = Counter()
        self.accept_cycle = []

    def buffered(self):
        return self.accepted - self.scanned

    def held(self):
        queued = sum(beat.bytes for beat in self.input_queue)
        flying = sum(count for _, _, count in self.in_flight)
        stored = sum(sum(slot) for slot in self.slot_bytes)
        return queued + flying + stored

    # An in-order segment goes to the slot of its context's run, every other segment to the
    # lowest free slot. A slot is free once its segment's last beat has been sent to it.
    def slot_of(self, beat):
        if not beat.first:
            return self.open_slot[beat.ctx]
        if beat.kind in (KIND_IN_ORDER, KIND_CLOSE) and beat.ctx in self.run_slot:
            return self.run_slot[beat.ctx]
        if beat.kind == KIND_OUT_OF_ORDER:
            raise ModelError("the model covers in-order traffic only")
        taken = set(self.open_slot.values()) | set(self.run_slot.values())
        for slot in range(SLOTS):
            if slot not in taken:
                return slot
        raise ModelError(f"no free slot for context {beat.ctx}")

    def route(self, beat, slot):
        if beat.first:
            self.open_slot[beat.ctx] = slot
            self.run_slot[beat.ctx] = slot
        if beat.last:
            del self.open_slot[beat.ctx]
            if beat.kind == KIND_CLOSE:
                del self.run_slot[beat.ctx]

    def step(self):
        cycle = self.cycle

        # returned credits and arriving beats
        while self.credit_returns and self.credit_returns[0][0] <= cycle:
            self.credit[self.credit_returns.popleft()[1]] += 1
        while self.in_flight and self.in_flight[0][0] <= cycle:
            _, slot, count = self.in_flight.popleft()
            self.slot_bytes[slot].append(count)

        # head of the input queue to its slot
        blocked = False
        if self.input_queue:
            head = self.input_queue[0]
            slot = self.slot_of(head)
            if self.credit[slot] > 0:
                self.input_queue.popleft()
                self.route(head, slot)
                self.credit[slot] -= 1
                self.in_flight.append((cycle + self.feed_latency, slot, head.bytes))
                if self.feed_latency == 0:
                    self.slot_bytes[slot].append(self.in_flight.pop()[2])
            else:
                blocked = True

        # scan turns
        phase = cycle % 2
        for engine in range(ENGINES):
            slot = 2 * engine + phase
            queue = self.slot_bytes[slot]
            if queue:
                queue[0] -= 1
                self.scanned += 1
                cause = "used"
                if queue[0] == 0:
                    queue.popleft()
                    self.credit_returns.append((cycle + 1 + self.credit_latency, slot))
            elif any(flying_slot == slot for _, flying_slot, _ in self.in_flight):
                cause = "in flight"
            elif blocked:
                cause = "blocked"
            elif self.input_queue:
                cause = "queued"
            else:
                cause = "source"
            self.turns[cause] += 1

        # segment input
        if self.next_beat < len(self.beats) and len(self.input_queue) < self.input_beats:
            if self.gap_left > 0:
                self.gap_left -= 1
            else:
                beat = self.beats[self.next_beat]
                self.input_queue.append(beat)
                self.accepted += beat.bytes
                self.accept_cycle.append(cycle)
                self.next_beat += 1
                if self.next_beat < len(self.beats):
                    self.gap_left = self.beats[self.next_beat].gap

        self.cycle += 1

    def snapshot(self):
        return {"cycle": self.cycle, "accepted": self.accepted, "scanned": self.scanned,
                "turns": Counter(self.turns)}


# WINDOW
# The testbench's window: from 1,000 cycles after the cycle that takes the fourteenth first
# beat, for 20,000 cycles.

def measure(beats, mark_beat, cycles=WINDOW_CYCLES, **options):
    model = Slice(beats, **options)
    while model.next_beat <= mark_beat:
        model.step()
    start_cycle = model.accept_cycle[mark_beat] + WINDOW_DELAY
    while model.cycle < start_cycle:
        model.step()
    start = model.snapshot()
    low = high = model.buffered()
    while model.cycle < start_cycle + cycles:
        model.step()
        if model.held() != model.buffered():
            raise ModelError(f"cycle {model.cycle}: {model.held()} bytes held, {model.buffered()} buffered")
        low = min(low, model.buffered())
        high = max(high, model.buffered())
        if model.next_beat >= len(model.beats):
            raise ModelError("the source ran dry inside the window")
    return {"start": start, "end": model.snapshot(), "low": low, "high": high, "options": options}


def window_figures(result):
    start, end = result["start"], result["end"]
    cycles = end["cycle"] - start["cycle"]
    input_bytes = end["accepted"] - start["accepted"]
    scanned = end["scanned"] - start["scanned"]
    change = input_bytes - scanned
    return {"cycles": cycles, "input": input_bytes, "scanned": scanned,
            "buffered_start": start["accepted"] - start["scanned"],
            "buffered_end": end["accepted"] - end["scanned"],
            "change": change, "turns": end["turns"] - start["turns"],
            "plain": input_bytes / cycles, "corrected": (input_bytes - change) / cycles}


def report(result, name="inorder"):
    figures = window_figures(result)
    options = ", ".join(f"{key.replace('_', ' ')} {value}" for key, value in result["options"].items())
    turns = figures["turns"]
    lines = [
        f"RATE {name} model: {options}",
        f"RATE {name} window: cycles {result['start']['cycle']} to {result['end']['cycle']} ({figures['cycles']})",
        f"RATE {name} bytes: input {figures['input']}, scanned {figures['scanned']}, buffered "
        f"{figures['buffered_start']} to {figures['buffered_end']} (change {figures['change']}, range "
        f"{result['low']} to {result['high']})",
        f"RATE {name} turns: {figures['cycles'] * ENGINES}, used {turns['used']}, blocked {turns['blocked']}, "
        f"queued {turns['queued']}, in flight {turns['in flight']}, source {turns['source']}",
        f"RATE {name} bytes per cycle: input {figures['plain']:.4f}, corrected {figures['corrected']:.4f}",
    ]
    return "\n".join(lines)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Cycle model of ideal engines on the workload's in-order phase.")
    parser.add_argument("beats", nargs="?", default=WORKLOAD)
    parser.add_argument("--slot-beats", type=int, default=6)
    parser.add_argument("--input-beats", type=int, default=5)
    parser.add_argument("--feed-latency", type=int, default=0)
    parser.add_argument("--credit-latency", type=int, default=0)
    parser.add_argument("--sweep", action="store_true", help="also run other slot and input depths")
    args = parser.parse_args(argv)

    beats, marks = in_order_beats(read_records(args.beats), until_mark=2)
    if 1 not in marks:
        raise ModelError("beat file has no mark 1")
    mark_beat = marks[1] - 1
    options = {"slot_beats": args.slot_beats, "input_beats": args.input_beats,
               "feed_latency": args.feed_latency, "credit_latency": args.credit_latency}
    print(report(measure(beats, mark_beat, **options)))

    if args.sweep:
        print("RATE sweep: slot beats, input beats, feed latency, used, blocked, queued, in flight, source, "
              "input, corrected")
        for slot_beats, input_beats, feed_latency in [(2, 5, 0), (3, 5, 0), (4, 5, 0), (5, 5, 0), (6, 1, 0),
                                                      (6, 5, 0), (6, 5, 4), (24, 5, 0), (6, 64, 0)]:
            figures = window_figures(measure(beats, mark_beat, slot_beats=slot_beats, input_beats=input_beats,
                                             feed_latency=feed_latency, credit_latency=0))
            turns = figures["turns"]
            print(f"RATE sweep: {slot_beats}, {input_beats}, {feed_latency}, {turns['used']}, {turns['blocked']}, "
                  f"{turns['queued']}, {turns['in flight']}, {turns['source']}, {figures['plain']:.4f}, "
                  f"{figures['corrected']:.4f}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ModelError as error:
        print(f"rate model: {error}", file=sys.stderr)
        sys.exit(1)
