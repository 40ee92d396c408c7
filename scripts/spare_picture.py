#!/usr/bin/env python3
# =============================================================================
# spare_picture.py: layout picture with the spare groups marked
# =============================================================================

import argparse
import csv
import re
import subprocess
import sys

SPARE = re.compile(r"spare_g(\d+)_")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--picture", required=True, help="PNG of the whole die")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--used", help="used-spare list (CSV with instance), marked apart")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.def_file).read()
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not die:
        sys.exit(f"spare_picture: {args.def_file} has no DIEAREA")
    x0, y0, x1, y1 = (int(value) for value in die.groups())

    groups = {}
    cells = {}
    pattern = r"^\s*- (spare_\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)"
    for match in re.finditer(pattern, text, re.M):
        group = int(SPARE.match(match.group(1)).group(1))
        groups.setdefault(group, []).append((int(match.group(3)), int(match.group(4))))
        cells[match.group(1)] = (int(match.group(3)), int(match.group(4)))
    used = []
    if args.used:
        with open(args.used, newline="") as stream:
            used = [row["instance"] for row in csv.DictReader(stream)]
        missing = [name for name in used if name not in cells]
        if not used or missing:
            sys.exit(f"spare_picture: {args.used} lists no spare or spares not in the layout: {missing[:3]}")
    if not groups:
        sys.exit(f"spare_picture: no spare cell in {args.def_file}")

    size = subprocess.run(["magick", "identify", "-format", "%w %h", args.picture],
                          capture_output=True, text=True, check=True).stdout.split()
    width, height = int(size[0]), int(size[1])

    # One ring at the middle of each group
    draws = []
    for group, places in sorted(groups.items()):
        x = sum(place[0] for place in places) / len(places)
        y = sum(place[1] for place in places) / len(places)
        px = (x - x0) / (x1 - x0) * width
        py = height - (y - y0) / (y1 - y0) * height
        draws += ["-stroke", "red", "-strokewidth", "3", "-fill", "none",
                  "-draw", f"circle {px:.1f},{py:.1f} {px + 7:.1f},{py:.1f}"]
    # A filled dot on each used spare
    for name in used:
        x, y = cells[name]
        px = (x - x0) / (x1 - x0) * width
        py = height - (y - y0) / (y1 - y0) * height
        draws += ["-stroke", "black", "-strokewidth", "1", "-fill", "yellow",
                  "-draw", f"circle {px:.1f},{py:.1f} {px + 3.5:.1f},{py:.1f}"]
    subprocess.run(["magick", args.picture] + draws + ["-colors", "32", f"PNG8:{args.out}"], check=True)
    print(f"spare_picture: {len(groups)} groups and {len(used)} used spares marked in {args.out}")


if __name__ == "__main__":
    main()
