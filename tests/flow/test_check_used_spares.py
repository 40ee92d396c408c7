#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# test_check_used_spares.py: spare checks with a used-spare list
# -----------------------------------------------------------------------------
"""Runs scripts/check_floorplan.tcl on the final layout and on copies in
which spares of one group are wired into the logic, with good and broken
used-spare lists."""

import concurrent.futures
import csv
import os
import re
import subprocess
import sys
import tempfile
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
BUILD = os.environ.get("CHECK_FLOORPLAN_BUILD", os.path.join(ROOT, "build/acq"))
FINAL = os.path.join(BUILD, "final.def")
PLACED = os.path.join(BUILD, "3_place.def")
NETLIST = os.path.join(BUILD, "synth.v")
SETTINGS = os.path.join(ROOT, "flow/settings.tcl")
JOBS = 4

SPARE_CHECKS = {"spare count by kind", "spare placement", "spare distance", "spare tie nets",
                "spare open outputs", "spares unchanged", "used spares"}

GROUP = "spare_g07"
NAND = f"{GROUP}_nand2_0"
FLOP = f"{GROUP}_sdff_0"


def run_check(layout, used=None):
    environment = dict(os.environ, CHECK_DEF=layout, CHECK_NETLIST=NETLIST, CHECK_SETTINGS=SETTINGS,
                       CHECK_SPARES_REFERENCE=PLACED, QT_QPA_PLATFORM="offscreen")
    environment.pop("CHECK_USED_SPARES", None)
    if used is not None:
        environment["CHECK_USED_SPARES"] = used
    result = subprocess.run(
        ["openroad", "-no_init", "-no_splash", "-exit", "scripts/check_floorplan.tcl"],
        cwd=ROOT, env=environment, capture_output=True, text=True, timeout=600)
    failed = set(re.findall(r"^FAIL\s+(.+?)\s{2,}", result.stdout, re.M))
    return result.returncode, failed, result.stdout + result.stderr


# =============================================================================
# Rewiring
# =============================================================================

def nets_start(text):
    return re.search(r"^NETS \d+ ;", text, re.M).start()


def net_of(text, inst, pin):
    at = text.index(f" ( {inst} {pin} )", nets_start(text))
    start = text.rindex("\n    - ", 0, at) + len("\n    - ")
    return text[start:text.index(" ", start)]


def drop_pin(text, inst, pin):
    changed = text.replace(f" ( {inst} {pin} )", "", 1)
    assert changed != text, f"{inst} {pin} is on no net"
    return changed


def add_pin(text, net, inst, pin):
    pattern = r"^(    - " + re.escape(net) + ") "
    changed = re.sub(pattern, lambda m: f"{m.group(1)} ( {inst} {pin} ) ", text, count=1, flags=re.M)
    assert changed != text, f"no net {net}"
    return changed


def move_pin(text, inst, pin, net):
    return add_pin(drop_pin(text, inst, pin), net, inst, pin)


def add_net(text, net, pins):
    end = text.index("\nEND NETS")
    statement = f"\n    - {net} " + " ".join(f"( {inst} {pin} )" for inst, pin in pins) + " + USE SIGNAL ;"
    text = text[:end] + statement + text[end:]
    return re.sub(r"^NETS (\d+) ;", lambda m: f"NETS {int(m.group(1)) + 1} ;", text, count=1, flags=re.M)


def logic_inverters(text, count):
    return re.findall(r"^    - (_\d+_) sg13g2_inv_1 ", text, re.M)[:count]


def use_spares(text):
    """The NAND2 stands in for an inverter in front of one logic inverter,
    with B on the group's high tie; the flop takes another inverter's input
    net on D and drives that inverter from Q, which still feeds the chain."""
    first, second = logic_inverters(text, 2)
    before_first = net_of(text, first, "A")
    before_second = net_of(text, second, "A")

    text = move_pin(text, NAND, "A", before_first)
    text = move_pin(text, NAND, "B", f"{GROUP}_high")
    text = drop_pin(text, first, "A")
    text = add_net(text, "eco_nand_out", [(NAND, "Y"), (first, "A")])

    text = move_pin(text, FLOP, "D", before_second)
    text = move_pin(text, second, "A", net_of(text, FLOP, "Q"))
    return text


def cut_clock(text):
    """The used flop also loses its clock pin."""
    return drop_pin(text, FLOP, "CLK")


def shift_used(text):
    """The used NAND2 moves one site east."""
    pattern = r"(^    - " + re.escape(NAND) + r" \S+ \+ FIXED \( )(\d+)"
    return re.sub(pattern, lambda m: f"{m.group(1)}{int(m.group(2)) + 480}", text, count=1, flags=re.M)


# =============================================================================
# Lists
# =============================================================================

def write_list(path, names, extra=True):
    """The stage's columns, with instance in the middle, a quoted function
    and the csv module's CRLF line ends."""
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["master", "group", "instance", "x_um", "y_um", "function", "distance_um"]
                        + (["note"] if extra else []))
        for name in names:
            writer.writerow(["cell", name[len("spare_"):len("spare_g07")], name, "1.0", "2.0",
                             "Y = !(A & B), inverter", "12.5"] + (["x"] if extra else []))


def write_text(path, text):
    with open(path, "w") as handle:
        handle.write(text)


LIST_FAULTS = [
    ("no instance column", "master,group\nsg13g2_nand2_1,g07\n"),
    ("unknown instance", f"instance\n{NAND}\n{FLOP}\nspare_g07_nand2_9\n"),
    ("duplicate", f"instance\n{NAND}\n{FLOP}\n{NAND}\n"),
    ("tie cell", f"instance\n{NAND}\n{FLOP}\n{GROUP}_tielo_0\n"),
    ("logic cell", f"instance\n{NAND}\n{FLOP}\n_27159_\n"),
    ("short row", f"instance,group\n{NAND},g07\n{FLOP}\n"),
    ("open quote", f'instance,function\n{NAND},"Y = !(A & B)\n{FLOP},q\n'),
    ("empty file", ""),
]


# =============================================================================
# Runs
# =============================================================================

def main():
    for needed in (FINAL, PLACED, NETLIST):
        if not os.path.exists(needed):
            sys.exit(f"test_check_used_spares: {needed} is missing; build the final layout first")
    started = time.time()
    with open(FINAL) as handle:
        final = handle.read()

    with tempfile.TemporaryDirectory() as folder:
        def path(name):
            return os.path.join(folder, name)

        used = use_spares(final)
        write_text(path("used.def"), used)
        write_text(path("cut_clock.def"), cut_clock(used))
        write_text(path("shift_used.def"), shift_used(used))
        write_list(path("both.csv"), [NAND, FLOP])
        write_list(path("flop.csv"), [FLOP])
        write_list(path("nand.csv"), [NAND])
        write_list(path("idle.csv"), [NAND, FLOP, f"{GROUP}_inv_0"])
        write_list(path("empty.csv"), [], extra=False)
        for name, text in LIST_FAULTS:
            write_text(path(name.replace(" ", "_") + ".csv"), text)

        # name, layout, list, checks that must fail (an empty set: exit 0)
        cases = [
            ("final layout without a list", FINAL, None, set()),
            ("final layout with an empty list", FINAL, path("empty.csv"), set()),
            ("used spares, listed", path("used.def"), path("both.csv"), set()),
            ("used spares without a list", path("used.def"), None, {"spare tie nets", "spare open outputs"}),
            ("NAND2 missing from the list", path("used.def"), path("flop.csv"),
             {"spare tie nets", "spare open outputs"}),
            ("flop missing from the list", path("used.def"), path("nand.csv"),
             {"spare tie nets", "spare open outputs"}),
            ("listed spare left tied and open", path("used.def"), path("idle.csv"), {"used spares"}),
            ("used flop without its clock", path("cut_clock.def"), path("both.csv"), {"spare tie nets"}),
            ("used spare moved", path("shift_used.def"), path("both.csv"), {"spares unchanged"}),
            ("missing list", path("used.def"), path("none.csv"),
             {"used-spare list", "spare checks complete"} | SPARE_CHECKS),
        ]
        for name, text in LIST_FAULTS:
            cases.append((f"list: {name}", path("used.def"), path(name.replace(" ", "_") + ".csv"),
                          {"used-spare list", "spare checks complete"} | SPARE_CHECKS))

        with concurrent.futures.ThreadPoolExecutor(JOBS) as pool:
            results = list(pool.map(lambda case: run_check(case[1], case[2]), cases))

    passed = failed = 0
    for (name, _, _, wanted), (status, failures, log) in zip(cases, results):
        good = failures == wanted and (status == 0) == (not wanted) and "check_floorplan:" in log
        print(f"{'pass' if good else 'FAIL'}  {name}: exit {status}, failed checks {sorted(failures)}")
        for line in re.findall(r"^(?:FAIL|pass)\s+(?:used-spare list|spare tie nets|spare open outputs|used spares)"
                               r"\s{2,}.*$|^note\s+used spares\s.*$", log, re.M):
            print("      " + line[:170])
        if good:
            passed += 1
        else:
            failed += 1
            print(log)
    print(f"{passed} passed, {failed} failed in {time.time() - started:.0f} s")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
