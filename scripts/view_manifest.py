#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# view_manifest.py: hand-off views, their make targets and hashes
# -----------------------------------------------------------------------------

import argparse
import hashlib
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# View, file, make target. The GDS lies beside the views folder, in the
# macro's build folder, because the final stage writes it and not the views.
VIEWS = (
    ("GDS",                   "../final.gds",   "make final"),
    ("LEF abstract",          "acq.lef",        "make views"),
    ("Liberty, slow corner",  "acq_slow.lib",   "make views"),
    ("Liberty, typical",      "acq_typ.lib",    "make views"),
    ("Liberty, fast corner",  "acq_fast.lib",   "make views"),
    ("Netlist",               "acq.v",          "make views"),
    ("SPEF, slow corner",     "acq_slow.spef",  "make views"),
    ("SPEF, typical",         "acq_typ.spef",   "make views"),
    ("SPEF, fast corner",     "acq_fast.spef",  "make views"),
    ("SDC, mode func",        "acq.sdc",        "make views"),
    ("SDC, mode shift",       "acq_shift.sdc",  "make views"),
    ("Spare cells",           "acq_spares.csv", "make views"),
)


# Liberty views whose clk pin must carry the insertion to the registers
CORNERS = (("slow", "acq_slow.lib"), ("typical", "acq_typ.lib"), ("fast", "acq_fast.lib"))

# Input slew at clk at which the insertion is given, in ns
CLOCK_SLEW = 0.1


def fail(message):
    print(f"view_manifest: {message}", file=sys.stderr)
    sys.exit(1)


def head_commit():
    try:
        result = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT,
                                capture_output=True, text=True, timeout=30)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"no commit given and git could not be asked ({error})")
    if result.returncode != 0:
        fail(f"no commit given and git gave none: {result.stderr.strip()}")
    return result.stdout.strip()


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def shown(path):
    relative = os.path.relpath(path, ROOT)
    return path if relative.startswith("..") else relative


def interpolate(points, values, at):
    for index in range(1, len(points)):
        if at <= points[index] or index == len(points) - 1:
            low, high = points[index - 1], points[index]
            return values[index - 1] + (values[index] - values[index - 1]) * (at - low) / (high - low)
    return values[0]


def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", text.replace('"', "").replace("\\", "").strip()) if value]


def insertion(path):
    """Rising min and max clock tree path of pin clk at CLOCK_SLEW, in ns."""
    with open(path) as file:
        text = file.read()
    templates = {name: numbers(index) for name, index in
                 re.findall(r"lu_table_template\((\w+)\)\s*\{[^}]*?index_1\(([^)]*)\)", text)}
    pin = re.search(r'pin\("?clk"?\)\s*\{', text)
    if not pin:
        return None, "has no pin clk"
    found = {}
    for kind in ("min", "max"):
        arc = re.search(r"timing_type\s*:\s*%s_clock_tree_path\s*;\s*cell_rise\((\w+)\)\s*\{\s*values\(([^)]*)\)" % kind,
                        text[pin.end():])
        if not arc:
            return None, f"has no {kind}_clock_tree_path arc on clk"
        points, values = templates.get(arc.group(1)), numbers(arc.group(2))
        if not points or len(points) != len(values):
            return None, f"has a {kind}_clock_tree_path table that does not parse"
        found[kind] = interpolate(points, values, CLOCK_SLEW)
    if not 0 < found["min"] <= found["max"]:
        return None, f"gives clk an insertion of {found['min']:.3f} to {found['max']:.3f} ns"
    return found, None


def table(rows, header):
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", default=os.path.join(ROOT, "build/acq/views"))
    parser.add_argument("--gds", help="GDS of the macro, by default final.gds beside the views folder")
    parser.add_argument("--commit", help="commit that built the views, by default HEAD")
    parser.add_argument("--gds-target", default="make final", help="make target that builds the GDS")
    parser.add_argument("--out", help="RST file to write, by default standard output")
    args = parser.parse_args()

    views = os.path.abspath(args.views)
    if not os.path.isdir(views):
        fail(f"views folder {args.views} does not exist")

    commit = args.commit or head_commit()
    if not re.fullmatch(r"[0-9a-f]{7,40}", commit):
        fail(f"commit '{commit}' is not a hash of 7 to 40 hex digits")

    # Every view must be there and hold something
    rows = []
    problems = []
    for view, name, target in VIEWS:
        if name == "../final.gds" and args.gds:
            path = os.path.abspath(args.gds)
        else:
            path = os.path.normpath(os.path.join(views, name))
        if not os.path.isfile(path):
            problems.append(f"{view}: {shown(path)} is missing")
            continue
        if os.path.getsize(path) == 0:
            problems.append(f"{view}: {shown(path)} is empty")
            continue
        if view == "GDS":
            target = args.gds_target
        rows.append((view, f"``{shown(path)}``", f"``{target}``", commit, sha256(path)))
    if problems:
        for problem in problems:
            print(f"view_manifest: {problem}", file=sys.stderr)
        fail(f"{len(problems)} of {len(VIEWS)} views missing or empty, no manifest written")

    # Clock insertion that each corner's Liberty gives clk
    clock_rows = []
    for corner, name in CORNERS:
        found, problem = insertion(os.path.join(views, name))
        if problem:
            problems.append(f"{name} {problem}")
            continue
        clock_rows.append((corner, f"{found['min']:.3f}", f"{found['max']:.3f}",
                           f"{(found['min'] + found['max']) / 2:.3f}"))
    if problems:
        for problem in problems:
            print(f"view_manifest: {problem}", file=sys.stderr)
        fail("a Liberty view carries no usable clock insertion, no manifest written")

    # Manifest
    title = "Hand-off views of acq"
    lines = [title, "=" * len(title), "",
             f"Written by ``scripts/view_manifest.py`` from ``{shown(views)}`` for commit {commit}.",
             "The table gives each view, the make target that builds it and its SHA-256.", ""]
    lines += table(rows, ("View", "File", "Built by", "Commit", "SHA-256"))
    lines += ["", f"Each Liberty view gives the insertion from ``clk`` to the registers as its rising",
              f"min and max clock tree path, here at an input slew of {CLOCK_SLEW} ns.", ""]
    lines += table(clock_rows, ("Corner", "Min (ns)", "Max (ns)", "Midpoint (ns)"))
    text = "\n".join(lines) + "\n"

    if args.out:
        with open(args.out, "w") as file:
            file.write(text)
    else:
        sys.stdout.write(text)
    print(f"view_manifest: {len(rows)} views of commit {commit}", file=sys.stderr)


if __name__ == "__main__":
    main()
