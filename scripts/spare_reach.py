#!/usr/bin/env python3
# =============================================================================
# spare_reach.py: nearest free spares to the nets of a change
# =============================================================================

import argparse
import re
import sys

SPARE = re.compile(r"spare_g(\d+)_([a-z0-9]+)_(\d+)$")


def read_sizes(path):
    text = open(path).read()
    sizes = {}
    for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
        if size:
            sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    if not sizes:
        sys.exit(f"spare_reach: no cell size in {path}")
    return sizes


def read_def(path, sizes):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not (units and components and nets):
        sys.exit(f"spare_reach: {path} lacks UNITS, COMPONENTS or NETS")
    scale = float(units.group(1))

    # Cell centres in um
    centres = {}
    masters = {}
    place = re.compile(r"\s*- (\S+) (\S+) (?:\+ SOURCE \S+ )?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
    for entry in components.group(1).split(";"):
        if not entry.strip():
            continue
        match = place.match(entry)
        if not match:
            sys.exit(f"spare_reach: unparsed component {entry.strip()[:80]}")
        name, master = match.group(1).replace("\\", ""), match.group(2)
        if master not in sizes:
            continue
        width, height = sizes[master]
        if match.group(5) in ("E", "W", "FE", "FW"):
            width, height = height, width
        centres[name] = (int(match.group(3)) / scale + width / 2, int(match.group(4)) / scale + height / 2)
        masters[name] = master

    pins = {}
    for entry in nets.group(1).split(";"):
        match = re.match(r"\s*- (\S+)", entry)
        if match:
            pins[match.group(1).replace("\\", "")] = [
                cell.replace("\\", "") for cell, _ in re.findall(r"\( (\S+) (\S+) \)", entry)]
    return centres, masters, pins


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True, help="standard-cell LEF, for cell sizes")
    parser.add_argument("--cell", action="append", default=[], help="touched cell to locate")
    parser.add_argument("--element", action="append", default=[],
                        help="LABEL:KIND:NET,NET,... one part of the change, the spare kind it takes "
                             "and the nets that it joins")
    parser.add_argument("--count", type=int, default=4, help="groups listed for each element")
    args = parser.parse_args()

    centres, masters, pins = read_def(args.def_file, read_sizes(args.lef))

    # Spares by kind
    spares = {}
    for name in centres:
        match = SPARE.match(name)
        if match:
            spares.setdefault(match.group(2), []).append((int(match.group(1)), name))
    if not spares:
        sys.exit(f"spare_reach: no spare cell in {args.def_file}")

    print("# touched cells: name, master, centre x and y (um)")
    for name in args.cell:
        if name not in centres:
            sys.exit(f"spare_reach: no placed cell {name}")
        x, y = centres[name]
        print(f"cell\t{name}\t{masters[name]}\t{x:.1f}\t{y:.1f}")

    # A net is reached at its nearest pin, since the router joins a new pin to the existing route
    print("# elements: label, kind, group, spare, reach (um) to each net in order, largest")
    for element in args.element:
        fields = element.split(":")
        if len(fields) != 3 or not fields[2]:
            sys.exit(f"spare_reach: element {element} is not LABEL:KIND:NETS")
        label, kind, net_list = fields
        if kind not in spares:
            sys.exit(f"spare_reach: element {label} asks for kind {kind}, which no group holds")
        nets = net_list.split(",")
        for net in nets:
            cells = [cell for cell in pins.get(net, []) if cell in centres]
            if not cells:
                sys.exit(f"spare_reach: net {net} of element {label} has no placed pin")

        best = {}
        for group, name in spares[kind]:
            reach = [min(distance(centres[name], centres[cell]) for cell in pins[net] if cell in centres)
                     for net in nets]
            if group not in best or max(reach) < max(best[group][1]):
                best[group] = (name, reach)
        ranked = sorted(best.items(), key=lambda item: max(item[1][1]))[:args.count]
        for group, (name, reach) in ranked:
            print(f"{label}\t{kind}\t{group}\t{name}\t" + "\t".join(f"{value:.1f}" for value in reach)
                  + f"\t{max(reach):.1f}")


if __name__ == "__main__":
    main()
