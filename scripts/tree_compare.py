#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# tree_compare.py: clock check figures of two layouts side by side
# -----------------------------------------------------------------------------
"""Reads check_clock_CORNER.log of two builds and fails unless every sink
has the same number of cells above it in both, and insertion delay and skew
differ by less than the allowed step at every corner."""

import argparse
import os
import re
import sys

CORNERS = ("slow", "typ", "fast")
STEP = 0.1


def figures(folder, corner):
    path = os.path.join(folder, f"check_clock_{corner}.log")
    if not os.path.exists(path):
        raise SystemExit(f"tree_compare: {path} is missing")
    with open(path) as handle:
        text = handle.read()
    levels = re.search(r"^(?:pass|FAIL)\s+levels\s+cells from clk to each sink: (.+)$", text, re.M)
    insertion = re.search(rf"^(?:pass|FAIL)\s+insertion {corner}\s+([0-9.]+) ns", text, re.M)
    skew = re.search(rf"^(?:pass|FAIL)\s+skew {corner}\s+([0-9.]+) ns", text, re.M)
    for name, match in (("levels", levels), ("insertion", insertion), ("skew", skew)):
        if match is None:
            raise SystemExit(f"tree_compare: {path} has no {name} line")
    depths = re.findall(r"\d+ at (\d+)", levels.group(1))
    if not depths:
        raise SystemExit(f"tree_compare: {path}: unparsed levels '{levels.group(1)}'")
    return sorted(set(int(depth) for depth in depths)), float(insertion.group(1)), float(skew.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("current")
    parser.add_argument("other")
    arguments = parser.parse_args()

    failures = 0
    print(f"{'corner':<6}  {'levels':>13}  {'insertion (ns)':>21}  {'skew (ns)':>21}")
    for corner in CORNERS:
        levels_a, insertion_a, skew_a = figures(arguments.current, corner)
        levels_b, insertion_b, skew_b = figures(arguments.other, corner)
        good = (levels_a == levels_b and len(levels_a) == 1
                and abs(insertion_a - insertion_b) < STEP and abs(skew_a - skew_b) < STEP)
        failures += not good
        print(f"{corner:<6}  {str(levels_a):>6} {str(levels_b):>6}  {insertion_a:6.3f} {insertion_b:6.3f} "
              f"{insertion_b - insertion_a:+7.3f}  {skew_a:6.3f} {skew_b:6.3f} {skew_b - skew_a:+7.3f}  "
              f"{'pass' if good else 'FAIL'}")
    if failures:
        sys.exit(f"tree_compare: {failures} corners differ by a level or by {STEP} ns or more")
    print("tree_compare: same levels, insertion and skew within 0.1 ns at every corner")


if __name__ == "__main__":
    main()
