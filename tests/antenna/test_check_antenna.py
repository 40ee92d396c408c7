#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# test_check_antenna.py: antenna check against broken inputs
# -----------------------------------------------------------------------------
"""Fast faults judge hand-made reports and a changed copy of the kit's deck.
With --gds, the macro's GDS without its antenna diodes must fail as well."""

import argparse
import os
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "scripts/check_antenna.py")
RULES = ["Ant.a", "Ant.b_Metal1", "Ant.b_TopMetal2", "Ant.d_Via1", "Ant.f_TopVia2"]


def report(path, rules, items, section=True):
    categories = "".join(f"<category><name>{name}</name></category>" for name in rules)
    entries = "".join(f"<item><category>'{name}'</category><cell>acq</cell></item>" for name in items)
    body = f"<categories>{categories}</categories>"
    if section:
        body += f"<items>{entries}</items>"
    with open(path, "w") as file:
        file.write(f"<?xml version='1.0'?><report-database>{body}</report-database>")


def judge(work, extra=(), environment=None):
    command = [sys.executable, SCRIPT, "--gds", os.path.join(work, "none.gds"),
               "--top", "acq", "--work", work, *extra]
    result = subprocess.run(command, capture_output=True, text=True, env=environment, timeout=7200)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", help="routed macro GDS; run the slow fault too")
    parser.add_argument("--work", default=None)
    args = parser.parse_args()

    failed = 0

    def expect(name, passes, outcome, message):
        nonlocal failed
        code, text = outcome
        good = (code == 0) if passes else (code != 0 and message in text)
        print(f"{'pass' if good else 'FAIL'} {name}")
        if not good:
            print(text)
            failed += 1

    work = tempfile.mkdtemp(prefix="antenna-test-")
    lyrdb = os.path.join(work, "antenna.lyrdb")

    report(lyrdb, RULES, [])
    expect("clean report", True, judge(work, ["--report-only"]), "")

    report(lyrdb, RULES, ["Ant.b_Metal2"])
    expect("one violation", False, judge(work, ["--report-only"]), "1 violations")

    report(lyrdb, RULES[1:], [])
    expect("rule missing", False, judge(work, ["--report-only"]), "rules missing")

    report(lyrdb, RULES, [], section=False)
    expect("items section missing", False, judge(work, ["--report-only"]), "no categories or no items")

    os.remove(lyrdb)
    expect("report missing", False, judge(work, ["--report-only"]), "no report")

    expect("GDS missing", False, judge(work), "no GDS")

    # A kit deck whose text no longer matches the edits
    kit = os.path.join(work, "kit")
    deck_folder = os.path.join(kit, "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
    os.makedirs(deck_folder)
    original = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                            "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc")
    with open(original) as file:
        text = file.read().replace("put('has_diode'", "put('diode_seen'")
    with open(os.path.join(deck_folder, "antenna.drc"), "w") as file:
        file.write(text)
    with open(os.path.join(work, "none.gds"), "w") as file:
        file.write("")
    expect("kit deck changed", False, judge(work, environment=dict(os.environ, PDK_ROOT=kit)),
           "copies of")
    shutil.rmtree(work)

    if args.gds:
        slow = args.work or tempfile.mkdtemp(prefix="antenna-bad-")
        os.makedirs(slow, exist_ok=True)
        stripped = os.path.join(slow, "acq_nodiode.gds")
        subprocess.run([sys.executable, os.path.join(ROOT, "tests/antenna/strip_diodes.py"),
                        args.gds, "acq", stripped], check=True)
        result = subprocess.run([sys.executable, SCRIPT, "--gds", stripped, "--top", "acq",
                                 "--work", slow], capture_output=True, text=True, timeout=7200)
        expect("macro without diodes", False, (result.returncode, result.stdout + result.stderr),
               "violations in acq")

    print(f"{'all' if not failed else failed} {'passed' if not failed else 'failed'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
