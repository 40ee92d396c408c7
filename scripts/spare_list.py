#!/usr/bin/env python3
# =============================================================================
# spare_list.py: spare cells of a layout, by group
# =============================================================================

import argparse
import csv
import re
import sys

SPARE = re.compile(r"spare_g(\d+)_([a-z0-9]+)_(\d+)$")


def read_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not (units and components and nets):
        sys.exit(f"spare_list: {path} lacks UNITS, COMPONENTS or NETS")
    scale = float(units.group(1))

    cells = {}
    for entry in components.group(1).split(";"):
        match = re.match(r"\s*- (\S+) (\S+)\s.*?\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
        if match and SPARE.match(match.group(1)):
            cells[match.group(1)] = {
                "master": match.group(2), "status": match.group(3),
                "x": int(match.group(4)) / scale, "y": int(match.group(5)) / scale,
                "orientation": match.group(6), "pins": {}}
        elif entry.strip().startswith("- spare_"):
            sys.exit(f"spare_list: unparsed component {entry.strip()[:80]}")

    for entry in nets.group(1).split(";"):
        match = re.match(r"\s*- (\S+)", entry)
        if not match:
            continue
        net = match.group(1)
        for cell, pin in re.findall(r"\( (\S+) (\S+) \)", entry):
            if cell in cells:
                cells[cell]["pins"][pin] = net
    return cells


def read_groups(path):
    groups = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            groups[int(row["group"])] = row["region"]
    if not groups:
        sys.exit(f"spare_list: no group in {path}")
    return groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--groups", required=True, help="group table of the spare stage")
    parser.add_argument("--used", help="used-spare list of a metal fix (CSV with instance and function)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = read_def(args.def_file)
    groups = read_groups(args.groups)
    if not cells:
        sys.exit(f"spare_list: no spare cell in {args.def_file}")

    used = {}
    if args.used:
        with open(args.used, newline="") as handle:
            used = {row["instance"]: row["function"] for row in csv.DictReader(handle)}
        unknown = [name for name in used if name not in cells]
        if not used or unknown:
            sys.exit(f"spare_list: {args.used} lists no spare or spares not in the layout: {unknown[:3]}")

    rows = []
    for name, cell in cells.items():
        group, kind, index = SPARE.match(name).groups()
        if int(group) not in groups:
            sys.exit(f"spare_list: {name} belongs to no group of {args.groups}")
        pins = " ".join(f"{pin}={net}" for pin, net in sorted(cell["pins"].items()))
        rows.append([name, int(group), groups[int(group)], kind, int(index), cell["master"],
                     f"{cell['x']:.2f}", f"{cell['y']:.2f}", cell["orientation"], cell["status"],
                     used.get(name, ""), pins])
    rows.sort(key=lambda row: (row[1], row[3], row[4]))

    with open(args.out, "w", newline="") as handle:
        handle.write(f"# Spare cells of {args.def_file}, written by scripts/spare_list.py\n")
        writer = csv.writer(handle)
        writer.writerow(["cell", "group", "region", "kind", "index", "master", "x_um", "y_um",
                         "orientation", "status", "used_for", "pins"])
        writer.writerows(rows)
    print(f"spare_list: {len(rows)} cells in {len(set(row[1] for row in rows))} groups, {len(used)} used, "
          f"to {args.out}")


if __name__ == "__main__":
    main()
