#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# quad_cells.py: the test top's own cells by origin
# -----------------------------------------------------------------------------

import argparse
import re
import sys

# Origin by instance name, first match wins
ORIGINS = (
    ("Port buffers",          r"^(input|output|scan_en_port)\d+$"),
    ("Clock buffers",         r"^clock_u_copy\d+$"),
    ("Copy ID ties",          r"^u_copy\d+_"),
    ("Antenna diodes",        r"^(antenna_|ANTENNA_)"),
    ("Hold cells",            r"^hold\d+$"),
    ("Slew and load repair",  r"^load_slew\d+$"),
    ("Wire length repair",    r"^max_length\d+$"),
    ("Setup repair",          r"^rebuffer\d+$"),
)

SPACERS = r"^sg13g2_(fill|decap)_"


def main():
    parser = argparse.ArgumentParser(description="Cells of the test top by origin, from its netlist")
    parser.add_argument("netlist", nargs="+", help="netlists of acq_quad, one column each")
    args = parser.parse_args()

    columns = []
    for path in args.netlist:
        try:
            with open(path) as file:
                text = file.read()
        except OSError as error:
            sys.exit(f"quad_cells: {error}")
        counts = {name: 0 for name, _ in ORIGINS}
        delay = 0
        unknown = []
        for master, instance in re.findall(r"^\s*(sg13g2_\w+)\s+(\S+)\s*\(", text, flags=re.M):
            if re.match(SPACERS, master):
                continue
            origin = next((name for name, pattern in ORIGINS if re.match(pattern, instance)), None)
            if origin is None:
                unknown.append(f"{instance} ({master})")
                continue
            counts[origin] += 1
            if origin == "Hold cells" and master.startswith("sg13g2_dlygate"):
                delay += 1
        if unknown:
            sys.exit(f"quad_cells: {path} has cells of no known origin: {', '.join(unknown[:10])}")
        if not any(counts.values()):
            sys.exit(f"quad_cells: {path} holds no cell of the top")
        counts["of which delay cells"] = delay
        columns.append(counts)

    names = [name for name, _ in ORIGINS] + ["of which delay cells"]
    width = max(len(name) for name in names + ["Total"])
    for index, path in enumerate(args.netlist):
        print(f"# column {index + 1}: {path}")
    for name in names:
        print(f"{name:<{width}}" + "".join(f"{column[name]:>8}" for column in columns))
    totals = [sum(column[name] for name, _ in ORIGINS) for column in columns]
    print(f"{'Total':<{width}}" + "".join(f"{total:>8}" for total in totals))


if __name__ == "__main__":
    main()
