#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# test_check_clock.py: clock check against broken layouts and settings
# -----------------------------------------------------------------------------
"""Runs scripts/check_clock.tcl on the routed macro at the slow corner, which
must pass, and on inputs with one fault each, which must fail with the named
check."""

import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
ROUTED = os.path.join(ROOT, "build/acq/final.def")
GLOBAL = os.path.join(ROOT, "build/acq/5_1_grt.def")
SETTINGS = os.path.join(ROOT, "flow/settings.tcl")
SDC = os.path.join(ROOT, "constraints/acq.sdc")


def run_check(layout, settings, corner="slow", reference="", skew=""):
    environment = dict(os.environ, CHECK_DEF=layout, CHECK_SETTINGS=settings, CHECK_SDC=SDC,
                       CHECK_CORNER=corner, QT_QPA_PLATFORM="offscreen",
                       CHECK_INSERTION_REFERENCE=reference, CHECK_INSERTION_TOLERANCE="0.020",
                       CHECK_SKEW_REFERENCE=skew)
    result = subprocess.run(
        ["openroad", "-no_init", "-no_splash", "-exit", "scripts/check_clock.tcl"],
        cwd=ROOT, env=environment, capture_output=True, text=True, timeout=900)
    failed = re.findall(r"^FAIL\s+(.+?)(?:\s{2,}|$)", result.stdout, re.M)
    return result.returncode, failed, result.stdout + result.stderr


# =============================================================================
# Faults
# =============================================================================

def unclocked_flop(text):
    """One flop's clock pin is taken off its leaf net."""
    return re.sub(r"(- clock_tree_\S+ .*?) \( \S+ CLK \)", r"\1", text, count=1, flags=re.S)


def shallower_flop(text):
    """One flop's clock pin moves from its leaf net to the net that drives the
    leaf's buffer."""
    head, nets = text.split("\nNETS ", 1)
    for leaf in re.finditer(r"^ *- (clock_tree_free\S*_net) (.*?);", nets, re.M | re.S):
        pins = re.findall(r"\( (\S+) (\S+) \)", leaf.group(2))
        sinks = [f"( {inst} {pin} )" for inst, pin in pins if pin == "CLK"]
        if sinks:
            break
    sink = sinks[0]
    driver = next(inst for inst, pin in pins if pin in ("X", "Y"))
    parent = re.search(r"^ *- (\S+) [^;]*?\( " + re.escape(driver) + r" A \)", nets, re.M | re.S).group(1)
    nets = nets.replace(" " + sink, "", 1)
    nets = re.sub(r"(^ *- " + re.escape(parent) + r" )", lambda match: match.group(1) + sink + " ",
                  nets, count=1, flags=re.M)
    return head + "\nNETS " + nets


def tight_insertion(text):
    return re.sub(r"^set clock_insertion_max\s+\S+$", "set clock_insertion_max 1.0", text, count=1, flags=re.M)


def tight_skew(text):
    return re.sub(r"^set clock_skew_max\s+\S+$", "set clock_skew_max      0.01", text, count=1, flags=re.M)


def missing_library(text):
    """The kit's folder points nowhere."""
    return re.sub(r"^set platform\s+.*$", "set platform        /nonexistent/ihp-sg13g2", text, count=1, flags=re.M)


def unrouted_net(text):
    """One signal net of a flop's output loses its wires, so extraction gives
    its driver no parasitics, while the spares' open outputs stay left out."""
    pattern = r"(^ *- \S+ \( \S+\$\S+ Q \)[^;+]*\+ USE SIGNAL)\s*\+ ROUTED [^;]*;"
    return re.sub(pattern, lambda match: match.group(1) + " ;", text, count=1, flags=re.M)


LAYOUT_FAULTS = [
    (unclocked_flop, "sinks"),
    (shallower_flop, "levels"),
    (unrouted_net, "parasitics"),
]
SETTINGS_FAULTS = [
    (tight_insertion, "insertion slow"),
    (tight_skew, "skew slow"),
    (missing_library, "corner slow does not read"),
]
CORNER_FAULTS = [
    ("worst", "corner 'worst'"),
]


# =============================================================================
# Runs
# =============================================================================

def main():
    for needed in (ROUTED, GLOBAL):
        if not os.path.exists(needed):
            sys.exit(f"test_check_clock: {needed} is missing; build the final layout first")
    with open(ROUTED) as handle:
        layout = handle.read()
    with open(SETTINGS) as handle:
        settings = handle.read()

    passed = failed = 0

    def expect(name, status, failures, wanted, log):
        nonlocal passed, failed
        if wanted is None:
            good = status == 0 and not failures
        else:
            good = status != 0 and any(failure.startswith(wanted) for failure in failures)
        print(f"{'pass' if good else 'FAIL'}  {name}: exit {status}, failed checks {failures}")
        if good:
            passed += 1
        else:
            failed += 1
            print(log)

    status, failures, log = run_check(ROUTED, SETTINGS)
    expect("routed macro", status, failures, None, log)
    routed_log = log

    with tempfile.TemporaryDirectory() as folder:
        for fault, wanted in LAYOUT_FAULTS:
            broken = fault(layout)
            if broken == layout:
                sys.exit(f"test_check_clock: {fault.__name__} changed nothing")
            path = os.path.join(folder, fault.__name__ + ".def")
            with open(path, "w") as handle:
                handle.write(broken)
            status, failures, log = run_check(path, SETTINGS)
            expect(fault.__name__, status, failures, wanted, log)

        for fault, wanted in SETTINGS_FAULTS:
            broken = fault(settings)
            if broken == settings:
                sys.exit(f"test_check_clock: {fault.__name__} changed nothing")
            path = os.path.join(folder, fault.__name__ + ".tcl")
            with open(path, "w") as handle:
                handle.write(broken)
            status, failures, log = run_check(ROUTED, path)
            expect(fault.__name__, status, failures, wanted, log)

    # The layout before detailed routing has no wires to extract
    status, failures, log = run_check(GLOBAL, SETTINGS)
    expect("global routes only", status, failures, "5_1_grt.def has no routed wires", log)

    # The layout's own slow insertion holds as a reference, and one 0.03 ns
    # off does not
    found = re.search(r"^pass\s+insertion slow\s+(\d+\.\d+) ns", routed_log, re.M)
    if not found:
        sys.exit("test_check_clock: no slow insertion in the check's log")
    insertion = float(found.group(1))
    status, failures, log = run_check(ROUTED, SETTINGS, reference=f"{insertion:.3f}")
    expect("insertion of the start", status, failures, None, log)
    status, failures, log = run_check(ROUTED, SETTINGS, reference=f"{insertion + 0.030:.3f}")
    expect("insertion 0.03 ns off the start", status, failures, "insertion against start", log)

    # The same for the skew
    found = re.search(r"^pass\s+skew slow\s+(\d+\.\d+) ns", routed_log, re.M)
    if not found:
        sys.exit("test_check_clock: no slow skew in the check's log")
    skew = float(found.group(1))
    status, failures, log = run_check(ROUTED, SETTINGS, skew=f"{skew:.3f}")
    expect("skew of the start", status, failures, None, log)
    status, failures, log = run_check(ROUTED, SETTINGS, skew=f"{skew - 0.030:.3f}")
    expect("skew 0.03 ns off the start", status, failures, "skew against start", log)

    for corner, wanted in CORNER_FAULTS:
        status, failures, log = run_check(ROUTED, SETTINGS, corner)
        expect(f"corner {corner}", status, failures, wanted, log)

    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
