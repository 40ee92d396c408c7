#!/usr/bin/env python3
# =============================================================================
# eco_picture.py: layout picture with an ECO's cells marked
# =============================================================================

import argparse
import re
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--picture", required=True, help="PNG of the whole die")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--cells", required=True, help="the ECO stage's cell list")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    added = {}
    for line in open(args.cells):
        words = line.split()
        if len(words) == 3 and words[0] == "added":
            added[words[1]] = words[2]
    if not added:
        sys.exit(f"eco_picture: {args.cells} lists no added cell")

    text = open(args.def_file).read()
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not die:
        sys.exit(f"eco_picture: {args.def_file} has no DIEAREA")
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    places = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.M):
        name = match.group(1).replace("\\", "")
        if name in added:
            places[name] = (int(match.group(3)), int(match.group(4)))
    missing = sorted(set(added) - set(places))
    if missing:
        sys.exit(f"eco_picture: {len(missing)} added cells not placed in the DEF, such as {missing[0]}")

    size = subprocess.run(["magick", "identify", "-format", "%w %h", args.picture],
                          capture_output=True, text=True, check=True).stdout.split()
    width, height = int(size[0]), int(size[1])

    # Flops in red, logic in yellow, each as a ring
    draws = []
    for name, (x, y) in sorted(places.items()):
        px = (x - x0) / (x1 - x0) * width
        py = height - (y - y0) / (y1 - y0) * height
        colour = "red" if "dfrbpq" in added[name] else "yellow"
        draws += ["-stroke", colour, "-strokewidth", "2", "-fill", "none",
                  "-draw", f"circle {px:.1f},{py:.1f} {px + 6:.1f},{py:.1f}"]
    subprocess.run(["magick", args.picture] + draws + ["-colors", "32", f"PNG8:{args.out}"], check=True)
    print(f"eco_picture: {len(places)} cells marked in {args.out}")


if __name__ == "__main__":
    main()
