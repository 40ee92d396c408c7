#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_antenna.py: strict antenna rules on a merged GDS
# -----------------------------------------------------------------------------

import argparse
import os
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

# The kit's deck passes a net whose diode is joined only on a higher metal.
# Derive a stricter deck at run time: a diode counts only on the nets that
# reach it, and no net is passed for having one somewhere.
EDITS = [
    ("put('has_diode', area(d) > 0.16 ? 1 : 0)", "put('has_diode', 0)"),
    ("{ var => eval(layer.to_s) },", "{ \"d\" => diode, var => eval(layer.to_s) },"),
    ("\"put('#{ratio_name}', area(#{var}) / area)\"",
     "\"put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)\""),
]
SCRIPT_DIR = "  script_dir = File.expand_path(File.dirname(__FILE__))"


def strict_deck(kit_deck, out):
    with open(kit_deck) as handle:
        text = handle.read()
    for old, new in EDITS + [(SCRIPT_DIR, "  script_dir = '%s'" % os.path.dirname(kit_deck))]:
        if text.count(old) != 1:
            sys.exit(f"check_antenna: the kit's deck holds {text.count(old)} copies of {old!r}, not one")
        text = text.replace(old, new)
    with open(out, "w") as handle:
        handle.write(text)


def read_report(path):
    if not os.path.isfile(path):
        sys.exit(f"check_antenna: no report {path}")
    root = ElementTree.parse(path).getroot()
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        sys.exit(f"check_antenna: {path} has no categories or no items section")
    # Item categories come quoted, as 'Ant.b_Metal2'
    names = [category.findtext("name").strip("'") for category in categories]
    return names, [item.findtext("category").strip("'") for item in items]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--report-only", action="store_true",
                        help="judge an existing report in the work folder")
    args = parser.parse_args()

    kit_deck = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                            "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc")
    os.makedirs(args.work, exist_ok=True)
    deck = os.path.join(args.work, "strict_antenna.drc")
    report = os.path.abspath(os.path.join(args.work, "antenna.lyrdb"))
    log = os.path.join(args.work, "antenna.log")

    if not args.report_only:
        if not os.path.isfile(args.gds):
            sys.exit(f"check_antenna: no GDS {args.gds}")
        strict_deck(kit_deck, deck)
        if os.path.exists(report):
            os.remove(report)
        with open(log, "w") as handle:
            result = subprocess.run(["klayout", "-b", "-r", deck,
                                     "-rd", "input=" + os.path.abspath(args.gds),
                                     "-rd", "topcell=" + args.top, "-rd", "report=" + report],
                                    stdout=handle, stderr=subprocess.STDOUT)
        if result.returncode != 0:
            sys.exit(f"check_antenna: klayout exited with {result.returncode}, see {log}")

    # Every rule must be in the report, or the deck did not run as a whole
    names, found = read_report(report)
    expected = {"Ant.a", "Ant.b_Metal1", "Ant.b_TopMetal2", "Ant.d_Via1", "Ant.f_TopVia2"}
    missing = sorted(expected - set(names))
    if missing:
        sys.exit(f"check_antenna: rules missing from {report}: {' '.join(missing)}")

    counts = {}
    for name in found:
        counts[name] = counts.get(name, 0) + 1
    for name in names + sorted(set(counts) - set(names)):
        state = "fail" if counts.get(name) else "pass"
        print(f"{state}  {name:18s} {counts.get(name, 0)} violations")
    if found:
        sys.exit(f"check_antenna: {len(found)} violations in {args.top}")
    print(f"check_antenna: {args.top} passed {len(names)} rules")


if __name__ == "__main__":
    main()
