#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_view_period.py: minimum period of clk in a Liberty view of the macro
# -----------------------------------------------------------------------------
#
# The slow Liberty view gives the chip's timing the least period at which the
# macro's internal paths meet setup, as a minimum_period arc on its clk pin.
# The specification bounds it (Aveiro-ACQ Specification, Section 9, budget
# "Slow view": at most 8.36 ns). The check reads that arc and fails where it
# is over the limit, and also where the file, the clk pin, the arc or its
# values are missing, doubled or cannot be read.

import argparse
import re
import sys


def fail(message):
    print(f"check_view_period: FAIL: {message}")
    sys.exit(1)


def block_end(text, start):
    """Index just past the brace that closes the group opening at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    return -1


def groups(text, pattern):
    """Bodies of the groups whose header matches pattern, at any depth."""
    found = []
    for match in re.finditer(pattern, text):
        opening = text.find("{", match.end() - 1)
        end = block_end(text, opening)
        if end < 0:
            fail(f"group '{match.group(0).strip()}' is not closed")
        found.append(text[opening + 1:end - 1])
    return found


def minimum_period(text, pin):
    pins = groups(text, r'\bpin\s*\(\s*"?' + re.escape(pin) + r'"?\s*\)\s*\{')
    if len(pins) != 1:
        fail(f"{len(pins)} groups of pin {pin}, expected one")
    arcs = [body for body in groups(pins[0], r"\btiming\s*\(\s*\)\s*\{")
            if re.search(r"\btiming_type\s*:\s*minimum_period\s*;", body)]
    if len(arcs) != 1:
        fail(f"{len(arcs)} minimum_period arcs on pin {pin}, expected one")
    values = []
    for kind in ("rise_constraint", "fall_constraint"):
        tables = groups(arcs[0], r"\b" + kind + r"\s*\([^)]*\)\s*\{")
        if len(tables) != 1:
            fail(f"{len(tables)} {kind} tables in the minimum_period arc, expected one")
        listed = re.findall(r'\bvalues\s*\(\s*"([^"]*)"\s*\)', tables[0])
        if len(listed) != 1:
            fail(f"{kind} of the minimum_period arc holds {len(listed)} value lists, expected one")
        for field in listed[0].split(","):
            try:
                values.append(float(field))
            except ValueError:
                fail(f"{kind} value '{field.strip()}' is not a number")
    return max(values)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", required=True, help="Liberty view of the macro")
    parser.add_argument("--max", required=True, type=float, help="most minimum period allowed, in ns")
    parser.add_argument("--pin", default="clk")
    args = parser.parse_args()

    try:
        with open(args.lib) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {args.lib}: {error}")

    libraries = groups(text, r"\blibrary\s*\([^)]*\)\s*\{")
    if len(libraries) != 1:
        fail(f"{len(libraries)} library groups, expected one")
    opening = text.find("{", re.search(r"\blibrary\s*\(", text).start())
    if text[block_end(text, opening):].strip():
        fail("text follows the library group")

    units = re.findall(r'\btime_unit\s*:\s*"([^"]*)"\s*;', text)
    if units != ["1ns"]:
        fail(f"time unit {units or 'missing'}, expected one of 1ns")

    period = minimum_period(text, args.pin)
    verdict = "pass" if period <= args.max else "FAIL"
    print(f"check_view_period: {verdict}: minimum period of {args.pin} {period:.3f} ns, "
          f"at most {args.max:.3f} ns, in {args.lib}")
    sys.exit(0 if period <= args.max else 1)


if __name__ == "__main__":
    main()
