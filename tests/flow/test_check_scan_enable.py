#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# test_check_scan_enable.py: scan enable check against broken inputs
# -----------------------------------------------------------------------------
"""Runs scripts/check_scan_enable.tcl on the routed macro at the slow corner,
which must pass, and on inputs with one fault each, which must fail with the
named check."""

import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
ROUTED = os.path.join(ROOT, "build/acq/final.def")
PLACED = os.path.join(ROOT, "build/acq/3_place.def")
SETTINGS = os.path.join(ROOT, "flow/settings.tcl")
SDC = os.path.join(ROOT, "constraints/acq.sdc")


def run_check(layout, sdc=SDC, corner="slow"):
    environment = dict(os.environ, CHECK_DEF=layout, CHECK_SETTINGS=SETTINGS, CHECK_SDC=sdc,
                       CHECK_CORNER=corner, QT_QPA_PLATFORM="offscreen")
    result = subprocess.run(
        ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "2",
         "scripts/check_scan_enable.tcl"],
        cwd=ROOT, env=environment, capture_output=True, text=True, timeout=900)
    return result.returncode, result.stdout + result.stderr


def main():
    work = tempfile.mkdtemp(prefix="scan-enable-test-")

    # A shift clock of 5 ns, shorter than the scan enable tree
    with open(SDC) as file:
        text = file.read()
    fast_shift, count = re.subn(r"shift 40\.0", "shift 5.0", text)
    if count != 1:
        sys.exit("test_check_scan_enable: the SDC has no shift period of 40.0 to change")
    short_sdc = os.path.join(work, "short_shift.sdc")
    with open(short_sdc, "w") as file:
        file.write(fast_shift)

    cases = [
        ("routed macro", ROUTED, SDC, "slow", None),
        ("shift clock of 5 ns", ROUTED, short_sdc, "slow", r"^FAIL\s+setup slow"),
        ("placed layout, no wires", PLACED, SDC, "slow", r"has no routed wires"),
        ("unknown corner", ROUTED, SDC, "hot", r"corner 'hot' is none of"),
        ("missing layout", os.path.join(work, "none.def"), SDC, "slow", r"does not read"),
    ]
    failed = 0
    for name, layout, sdc, corner, message in cases:
        code, output = run_check(layout, sdc, corner)
        if message is None:
            good = code == 0
        else:
            good = code != 0 and re.search(message, output, re.M) is not None
        print(f"{'pass' if good else 'FAIL'}  {name}")
        if not good:
            print(output[-3000:])
            failed += 1

    print(f"{len(cases) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
