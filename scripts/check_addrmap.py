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
HEAD = 8
BREAKS = ("swap-macro", "last-stage-twiddle", "no-drain", "inverse-exponent", "natural-order",
          "swap-head")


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


def slot_order(place, stage, kind, broken):
    """Slot issued at place 0 to 255 of a stage.

    The first eight places take the slots whose words the last eight places
    of the stage before write, in pairs: forward slots m and m + 128 feed
    slots 2m and 2m + 1, inverse slots 2k and 2k + 1 feed k and k + 128.
    Head and tail sets alternate with the stage parity."""
    if broken == "natural-order":
        return place
    odd = stage % 2
    adjacent = (0 if odd else 248) + (place & 7)
    split = ((place & 1) << 7) | (124 if odd else 0) | ((place >> 1) & 3)
    if place < HEAD:
        return split if kind == "inverse" else adjacent
    if place >= 256 - HEAD:
        return adjacent if kind == "inverse" else split
    if odd:
        return place if place < 124 else place + 4
    return place - 4 if place < 132 else place


def transform_stage(kind, stage, broken):
    """Slots of one stage in issue order: words read, words written and the two butterflies.

    Reads list word 0 and word 1 of the engine's read registers, writes list
    word 0 and word 1 of a slot's results."""
    slots = []
    for place in range(256):
        i = slot_order(place, stage, kind, broken)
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
        self.results = {}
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


def read_swap(kind, i):
    """Macro of read word 0, as the engine registers it with each slot."""
    return i & 1 if kind == "forward" else (i >> 7) & 1


def forwarded_words(schedule, buffer, cycle, swap, broken):
    """Words 0 and 1 that the forwarding registers give a head slot read in cycle.

    A slot's results sit in the write data register in its write cycle and
    then in three more registers. A head slot reading in cycle t takes word 0
    of the results written in t and t + 1, or word 1 of those written in
    t - 1 and t (swap 1)."""
    if broken == "swap-head":
        swap ^= 1
    if swap:
        picks = ((cycle - 1, 1), (cycle, 1))
    else:
        picks = ((cycle, 0), (cycle + 1, 0))
    words = []
    for when, half in picks:
        written = schedule.results.get(when)
        if written is None or written[0] != buffer:
            words.append(None)
        else:
            words.append(written[1][half])
    return tuple(words)


def run_transform(schedule, kind, source, other, start, butterflies, latency):
    """Lays out one transform from its first read cycle, and returns the cycle after
    its last read and the cycle after its last write."""
    pace = 2 // butterflies
    linked = butterflies == 2
    cycle = start
    names = (source, other)
    for stage in range(STAGES):
        reader, writer = names[stage % 2], names[(stage + 1) % 2]
        owner = "{} stage {}".format(kind, stage)
        for place, (reads, writes, _) in enumerate(transform_stage(kind, stage, schedule.broken)):
            issue = cycle + place * pace
            i = reads[0] if kind == "forward" else reads[0] // 2
            if linked and stage > 0 and place < HEAD and schedule.broken != "no-drain":
                words = forwarded_words(schedule, reader, issue, read_swap(kind, i), schedule.broken)
                if words != tuple(reads):
                    schedule.faults.append("{} place {}: forwarded words {}, slot {} needs {}".format(
                        owner, place, words, i, reads))
            else:
                for word in reads:
                    schedule.buffer(issue, reader, word, "read", owner)
            schedule.table(issue, owner)
            # with one butterfly a pair writes from its second slot
            written = issue + pace - 1 + latency
            for word in writes:
                schedule.buffer(written, writer, word, "write", owner)
            schedule.results[written] = (writer, writes)
            last_write = written
        last_read = cycle + 256 * pace - 1
        if linked or schedule.broken == "no-drain":
            cycle = last_read + 1
        else:
            cycle = last_write + 1
    return last_read + 1, last_write + 1


def run_product(schedule, start, butterflies, latency):
    pace = 2 // butterflies
    for word in range(WORDS):
        issue = start + word * pace
        schedule.buffer(issue, "A", word, "read", "product")
        schedule.buffer(issue, "B", word, "read", "product")
        schedule.buffer(issue + pace - 1 + latency, "C", word, "write", "product")
    return start + WORDS * pace - 1 + latency + 1


def check_schedule(broken, butterflies, latency):
    """Phases 2 to 5 of one block. Returns the faults, the cycles of the three
    transforms and the cycles of the product pass, hand-over left out."""
    schedule = Schedule(broken)
    engine = phase_one(schedule)

    # the input transform reads while the replica transform drains, on other buffers
    input_start, _ = run_transform(schedule, "forward", "B", "C", engine, butterflies, latency)
    _, input_end = run_transform(schedule, "forward", "A", "C", input_start, butterflies, latency)
    product_end = run_product(schedule, input_end, butterflies, latency)
    _, inverse_end = run_transform(schedule, "inverse", "C", "A", product_end, butterflies, latency)
    schedule.conflicts()
    product = product_end - input_end
    return schedule.faults, inverse_end - engine - product, product


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Check the buffer address map and the twiddles.")
    parser.add_argument("--break", dest="broken", choices=BREAKS,
                        help="check a deliberately broken map instead")
    parser.add_argument("--latency", type=int, action="append",
                        help="engine latency L (default 8, the only one at which two butterflies forward)")
    arguments = parser.parse_args()
    latencies = arguments.latency or [8]

    faults = []
    for kind in ("forward", "inverse"):
        found = []
        check_transform(kind, arguments.broken, found)
        print("{:<8} 10 stages x 512 butterflies, address map and twiddles: {}".format(
            kind, "FAIL" if found else "pass"))
        faults += found

    for butterflies in (2, 1):
        for latency in latencies:
            found, transforms, product = check_schedule(arguments.broken, butterflies, latency)
            if (transforms, product) != (model.three_transform_cycles(butterflies, latency),
                                         model.product_cycles(butterflies, latency)):
                found.append("butterflies {} L {}: schedule gives {} and {} cycles, the model {} and {}".format(
                    butterflies, latency, transforms, product,
                    model.three_transform_cycles(butterflies, latency),
                    model.product_cycles(butterflies, latency)))
            print("schedule butterflies {} L {:>2}: three transforms {:>5} cycles, product {:>4}, "
                  "one access per macro and cycle, forwarded words: {}".format(
                      butterflies, latency, transforms, product, "FAIL" if found else "pass"))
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
