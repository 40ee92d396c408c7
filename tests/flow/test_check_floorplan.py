#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# test_check_floorplan.py: floorplan check against broken layouts and settings
# -----------------------------------------------------------------------------
"""Runs scripts/check_floorplan.tcl on the placed macro, which must pass, and
on copies with one fault each, which must fail with the named check."""

import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
PLACED = os.path.join(ROOT, "build/acq/3_place.def")
NETLIST = os.path.join(ROOT, "build/acq/synth.v")
SETTINGS = os.path.join(ROOT, "flow/settings.tcl")


def run_check(layout, settings):
    environment = dict(os.environ, CHECK_DEF=layout, CHECK_NETLIST=NETLIST,
                       CHECK_SETTINGS=settings, QT_QPA_PLATFORM="offscreen")
    result = subprocess.run(
        ["openroad", "-no_init", "-no_splash", "-exit", "scripts/check_floorplan.tcl"],
        cwd=ROOT, env=environment, capture_output=True, text=True, timeout=600)
    failed = re.findall(r"^FAIL\s+(.+?)\s{2,}", result.stdout, re.M)
    return result.returncode, failed, result.stdout + result.stderr


# =============================================================================
# Faults
# =============================================================================

def turn_macro(text):
    """u_lt faces away from channel A."""
    return re.sub(r"(- u_lt\.\S+ RM_IHPSG13\S+ .*?\) )FS( ;)", r"\1N\2", text, count=1, flags=re.S)


def move_west_pin(text):
    """w_smp_valid leaves the height of its east twin."""
    pattern = r"(- w_smp_valid .*?\+ FIXED \( \d+ )(\d+)( \))"
    return re.sub(pattern, lambda m: m.group(1) + str(int(m.group(2)) + 4200) + m.group(3),
                  text, count=1, flags=re.S)


def stretch_die(text):
    """The die is 5 um wider than the fixed outline."""
    return re.sub(r"(DIEAREA \( 0 0 \) \( )(\d+)", lambda m: m.group(1) + str(int(m.group(2)) + 5000),
                  text, count=1)


def cut_chain(text):
    """The scan data pin of one flop is taken off its net."""
    return re.sub(r" \( \S+ SCD \)", "", text, count=1)


def pin_on_chip_layer(text):
    """A south pin is drawn on TopMetal2."""
    return re.sub(r"(- rst_n .*?\+ LAYER )Metal4", r"\1TopMetal2", text, count=1, flags=re.S)


def seven_chains(text):
    return re.sub(r"^set scan_chains\s+8$", "set scan_chains     7", text, count=1, flags=re.M)


def wider_die(text):
    return re.sub(r"^set die_width\s+1296\.00$", "set die_width       1320.00", text, count=1, flags=re.M)


LAYOUT_FAULTS = [
    (turn_macro, "macro order, orientation"),
    (move_west_pin, "pin sides"),
    (stretch_die, "outline"),
    (cut_chain, "scan chains"),
    (pin_on_chip_layer, "nothing on TopMetal2"),
]
SETTINGS_FAULTS = [
    (seven_chains, "settings: scan"),
    (wider_die, "settings: outline"),
]


# =============================================================================
# Runs
# =============================================================================

def main():
    for needed in (PLACED, NETLIST):
        if not os.path.exists(needed):
            sys.exit(f"test_check_floorplan: {needed} is missing; build the placement first")
    with open(PLACED) as handle:
        layout = handle.read()
    with open(SETTINGS) as handle:
        settings = handle.read()

    passed = failed = 0

    def expect(name, status, failures, wanted, log):
        nonlocal passed, failed
        good = (status == 0 and not failures) if wanted is None else (status != 0 and wanted in failures)
        print(f"{'pass' if good else 'FAIL'}  {name}: exit {status}, failed checks {failures}")
        if good:
            passed += 1
        else:
            failed += 1
            print(log)

    status, failures, log = run_check(PLACED, SETTINGS)
    expect("placed macro", status, failures, None, log)

    with tempfile.TemporaryDirectory() as folder:
        for fault, wanted in LAYOUT_FAULTS:
            broken = fault(layout)
            if broken == layout:
                sys.exit(f"test_check_floorplan: {fault.__name__} changed nothing")
            path = os.path.join(folder, fault.__name__ + ".def")
            with open(path, "w") as handle:
                handle.write(broken)
            status, failures, log = run_check(path, SETTINGS)
            expect(fault.__name__, status, failures, wanted, log)

        for fault, wanted in SETTINGS_FAULTS:
            broken = fault(settings)
            if broken == settings:
                sys.exit(f"test_check_floorplan: {fault.__name__} changed nothing")
            path = os.path.join(folder, fault.__name__ + ".tcl")
            with open(path, "w") as handle:
                handle.write(broken)
            status, failures, log = run_check(PLACED, path)
            expect(fault.__name__, status, failures, wanted, log)

    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
