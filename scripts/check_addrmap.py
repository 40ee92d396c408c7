#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_addrmap.py: buffer address map and twiddle check
# ---------------------------------------------------------------------------

import argparse
import math
import os
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "model"))
import acq_model as model  # noqa: E402

POINTS = 1024
WORDS = 512
STAGES = 10
BREAKS = ("swap-macro", "last-stage-twiddle", "no-drain", "inverse-exponent")


# ---------------------------------------------------------------------------
# Address map as the RTL implements it
# ---------------------------------------------------------------------------

def location(word, broken):
    macro = (word & 1) ^ ((word >> 8) & 1)
    if broken == "swap-macro":
        macro = word & 1
    row = (word >> 1) & 0xFF
    return macro, row


def forward_entry(i, stage):
    return model.forward_exponent(i, stage)


def inverse_entry(i, stage, broken):
    if broken == "inverse-exponent":
        return (i << stage) & 0xFF
    return model.inverse_exponent(i, stage)


def rotated_for_upper(kind, stage, broken):
    """True when butterfly i + 256 takes -j times the entry of butterfly i."""
    if broken == "last-stage-twiddle":
        return True
    if kind == "forward":
        return stage != STAGES - 1
    return stage != 0


def hardware_twiddle(entry, rotate, table):
    word = table[model.TWIDDLE_BASE + entry]
    real = model.to_signed(word, 16)
    imaginary = model.to_signed(word >> 16, 16)
    if rotate:
        return imaginary, -real
    return real, imaginary


def transform_stage(kind, stage, broken):
    """Slots of one stage: words read, words written and the two butterflies."""
    slots = []
    for i in range(256):
        if kind == "forward":
            reads = (i, i + 256)
            writes = (2 * i, 2 * i + 1)
            lower = (i, i + 512, 2 * i, 2 * i + 1)
            upper = (i + 256, i + 768, 2 * i + 512, 2 * i + 513)
            entry = forward_entry(i, stage)
        else:
            reads = (2 * i, 2 * i + 1)
            writes = (i, i + 256)
            lower = (2 * i, 2 * i + 1, i, i + 512)
            upper = (2 * i + 512, 2 * i + 513, i + 256, i + 768)
            entry = inverse_entry(i, stage, broken)
        butterflies = [(lower, entry, False),
                       (upper, entry, rotated_for_upper(kind, stage, broken))]
        slots.append((reads, writes, butterflies))
    return slots


# ---------------------------------------------------------------------------
# Textbook radix-2 transforms, in place
# ---------------------------------------------------------------------------

def textbook_pair(kind, stage, u, v):
    """Checks (u, v) against in-place DIF (natural in) or DIT (bit-reversed in)."""
    if kind == "forward":
        span = POINTS >> (stage + 1)
        exponent = (u % span) << stage
    else:
        span = 1 << stage
        exponent = (u % span) << (STAGES - 1 - stage)
    valid = v == u + span and u % (2 * span) < span
    return valid, exponent


def twiddle_matches(value, exponent):
    angle = 2 * math.pi * exponent / POINTS
    return (abs(value[0] - 32768 * math.cos(angle)) <= 1.0
            and abs(value[1] + 32768 * math.sin(angle)) <= 1.0)


def check_transform(kind, broken, faults):
    table = model.table_words()
    label = list(range(POINTS))
    for stage in range(STAGES):
        read = [0] * POINTS
        written = [0] * POINTS
        following = [None] * POINTS
        for reads, writes, butterflies in transform_stage(kind, stage, broken):
            for word in reads:
                read[word] += 1
                read[word + WORDS] += 1
            for word in writes:
                written[word] += 1
                written[word + WORDS] += 1
            for (a, b, x, y), entry, rotate in butterflies:
                if not (a % WORDS in reads and b % WORDS in reads):
                    faults.append("{} stage {}: points {} and {} not in the words read".format(
                        kind, stage, a, b))
                if not (x % WORDS in writes and y % WORDS in writes):
                    faults.append("{} stage {}: points {} and {} not in the words written".format(
                        kind, stage, x, y))
                u, v = label[a], label[b]
                valid, exponent = textbook_pair(kind, stage, u, v)
                if not valid:
                    faults.append("{} stage {}: points {} and {} hold {} and {}, not a butterfly pair".format(
                        kind, stage, a, b, u, v))
                used = entry + (256 if rotate else 0)
                value = hardware_twiddle(entry, rotate, table)
                if used != exponent or not twiddle_matches(value, exponent):
                    faults.append("{} stage {}: butterfly on {} and {} uses W^{} {}, textbook W^{}".format(
                        kind, stage, a, b, used, value, exponent))
                following[x] = u
                following[y] = v
        for point in range(POINTS):
            if read[point] != 1 or written[point] != 1:
                faults.append("{} stage {}: point {} read {} and written {} times".format(
                    kind, stage, point, read[point], written[point]))
        label = following

    # in-place DIF leaves X[bitrev(q)] at q; DIT with bit-reversed input ends in natural order
    misplaced = [p for p in range(POINTS) if label[p] != p]
    if misplaced:
        faults.append("{}: {} points end in the wrong place, first {}".format(
            kind, len(misplaced), misplaced[0]))


# ---------------------------------------------------------------------------
# Cycle schedule of one block
# ---------------------------------------------------------------------------

class Schedule:
    def __init__(self, broken):
        self.broken = broken
        self.accesses = defaultdict(list)
        self.writes = {}
        self.faults = []

    def buffer(self, cycle, name, word, operation, owner, points=None):
        macro, row = location(word, self.broken)
        self.accesses[cycle].append((name, macro, row, operation, owner))
        if points is None:
            points = (word, word + WORDS)
        for point in points:
            key = (name, point)
            if operation == "write":
                self.writes[key] = cycle
            elif key in self.writes and self.writes[key] >= cycle:
                self.faults.append("{} reads {} point {} in cycle {}, written in cycle {}".format(
                    owner, name, point, cycle, self.writes[key]))

    def table(self, cycle, owner):
        self.accesses[cycle].append(("u_lt", 0, 0, "read", owner))

    def conflicts(self):
        for cycle in sorted(self.accesses):
            used = defaultdict(list)
            for name, macro, row, operation, owner in self.accesses[cycle]:
                used[(name, macro)].append("{} {} row {}".format(owner, operation, row))
            for (name, macro), users in used.items():
                if len(users) > 1:
                    self.faults.append("cycle {}: {} macro {} used {} times ({})".format(
                        cycle, name, macro, len(users), "; ".join(users)))


def phase_one(schedule):
    # capture at its fastest, one pair of points a cycle
    for k in range(512):
        for point in (2 * k, 2 * k + 1):
            schedule.buffer(k, "A", point % WORDS, "write", "capture", points=(point,))
    for n in range(512):
        schedule.buffer(n, "B", n, "write", "replica")
    for m in range(512):
        schedule.buffer(2 * m, "C", m, "read", "accumulation")
    return 1024


def run_transform(schedule, kind, source, other, start, butterflies, latency, hide_last_drain):
    pace = 2 // butterflies
    cycle = start
    names = (source, other)
    for stage in range(STAGES):
        reader, writer = names[stage % 2], names[(stage + 1) % 2]
        owner = "{} stage {}".format(kind, stage)
        last_write = cycle
        for slot, (reads, writes, _) in enumerate(transform_stage(kind, stage, schedule.broken)):
            issue = cycle + slot * pace
            for word in reads:
                schedule.buffer(issue, reader, word, "read", owner)
            schedule.table(issue, owner)
            for word in writes:
                schedule.buffer(issue + latency, writer, word, "write", owner)
            last_write = issue + latency
        last_read = cycle + 255 * pace
        if schedule.broken == "no-drain":
            cycle = last_read + 1
        else:
            cycle = last_write + 1
    if hide_last_drain:
        return last_read + 1, last_write + 1
    return cycle, cycle


def run_product(schedule, start, butterflies, latency):
    pace = 2 // butterflies
    for word in range(WORDS):
        issue = start + word * pace
        schedule.buffer(issue, "A", word, "read", "product")
        schedule.buffer(issue, "B", word, "read", "product")
        schedule.buffer(issue + latency, "C", word, "write", "product")
    return start + (WORDS - 1) * pace + latency + 1


def check_schedule(broken, butterflies, latency):
    schedule = Schedule(broken)
    engine = phase_one(schedule)

    # the drain of the replica transform is hidden, the input transform uses other buffers
    input_start, replica_end = run_transform(schedule, "forward", "B", "C", engine,
                                             butterflies, latency, True)
    input_end, _ = run_transform(schedule, "forward", "A", "C", input_start,
                                 butterflies, latency, False)
    product_end = run_product(schedule, max(input_end, replica_end), butterflies, latency)
    inverse_end, _ = run_transform(schedule, "inverse", "C", "A", product_end, butterflies, latency, False)
    schedule.conflicts()
    return schedule.faults, inverse_end - engine


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Check the buffer address map and the twiddles.")
    parser.add_argument("--break", dest="broken", choices=BREAKS,
                        help="check a deliberately broken map instead")
    parser.add_argument("--latency", type=int, action="append",
                        help="engine latency L (default 8 and 12)")
    arguments = parser.parse_args()
    latencies = arguments.latency or [8, 12]

    faults = []
    for kind in ("forward", "inverse"):
        found = []
        check_transform(kind, arguments.broken, found)
        print("{:<8} 10 stages x 512 butterflies, address map and twiddles: {}".format(
            kind, "FAIL" if found else "pass"))
        faults += found

    for butterflies in (2, 1):
        for latency in latencies:
            found, engine_cycles = check_schedule(arguments.broken, butterflies, latency)
            print("schedule butterflies {} L {:>2}: phases 2 to 5 take {:>5} cycles, "
                  "one access per macro and cycle: {}".format(
                      butterflies, latency, engine_cycles, "FAIL" if found else "pass"))
            faults += found

    for fault in faults[:40]:
        print("FAIL " + fault)
    if len(faults) > 40:
        print("FAIL ... {} faults in all".format(len(faults)))
    if arguments.broken:
        print("map broken on purpose: {}".format(arguments.broken))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
