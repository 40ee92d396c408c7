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
    parser.add_argument("--start", required=True, help="DEF of the layout that the ECO started from")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    def components(path):
        text = open(path).read()
        cells = {}
        pattern = r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)"
        for match in re.finditer(pattern, text, re.M):
            if not match.group(2).startswith("sg13g2_fill"):
                cells[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)), int(match.group(4)))
        return text, cells

    _, start = components(args.start)
    text, final = components(args.def_file)
    added = {name: cell for name, cell in final.items() if name not in start}
    if not added:
        sys.exit(f"eco_picture: {args.def_file} adds no cell to {args.start}")
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not die:
        sys.exit(f"eco_picture: {args.def_file} has no DIEAREA")
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    places = {name: (x, y) for name, (master, x, y) in added.items()}

    size = subprocess.run(["magick", "identify", "-format", "%w %h", args.picture],
                          capture_output=True, text=True, check=True).stdout.split()
    width, height = int(size[0]), int(size[1])

    # Flops in red, logic in yellow, each as a ring
    draws = []
    for name, (x, y) in sorted(places.items()):
        px = (x - x0) / (x1 - x0) * width
        py = height - (y - y0) / (y1 - y0) * height
        flop = "dfrbpq" in added[name][0]
        colour, radius, stroke = ("red", 9, 3) if flop else ("yellow", 6, 2)
        draws += ["-stroke", colour, "-strokewidth", str(stroke), "-fill", "none",
                  "-draw", f"circle {px:.1f},{py:.1f} {px + radius:.1f},{py:.1f}"]
    subprocess.run(["magick", args.picture] + draws + ["-colors", "32", f"PNG8:{args.out}"], check=True)
    print(f"eco_picture: {len(places)} cells marked in {args.out}")


if __name__ == "__main__":
    main()
