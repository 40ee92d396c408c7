#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# test_flow_checks.py: layout stages against broken constraints and settings
# -----------------------------------------------------------------------------
"""Runs the floorplan and grid stages in OpenROAD on the synthesized macro,
once as they are and once with each fault, which must stop the stage with
the message of its check."""

import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
NETLIST = os.path.join(ROOT, "build/acq/synth.v")
SDC = os.path.join(ROOT, "constraints/acq.sdc")
SETTINGS = os.path.join(ROOT, "flow/settings.tcl")
PDN = os.path.join(ROOT, "flow/pdn.tcl")


def run_stage(script, source, output, sdc=SDC, settings=SETTINGS):
    environment = dict(os.environ, FLOW_INPUT=source, FLOW_OUTPUT=output, FLOW_SDC=sdc,
                       FLOW_SETTINGS=settings, ACQ_MODE="func", QT_QPA_PLATFORM="offscreen")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script],
                            cwd=ROOT, env=environment, capture_output=True, text=True, timeout=900)
    return result.returncode, result.stdout + result.stderr


def changed(text, pattern, replacement, flags=re.M):
    broken, count = re.subn(pattern, replacement, text, count=1, flags=flags)
    if count != 1:
        sys.exit(f"test_flow_checks: no match for {pattern!r}")
    return broken


# =============================================================================
# Faults
# =============================================================================

def unconstrained_output(sdc):
    """w_smp_ready loses its output delays."""
    sdc = changed(sdc, r"^set_output_delay .* -max .*\$west_outputs\n", "")
    return changed(sdc, r"^set_output_delay .* -min .*\$west_outputs\n", "")


def unmatched_exception(sdc):
    """An exception names a pin that the netlist lacks."""
    return sdc + "\n# Fault\nset_false_path -to [get_pins u_nowhere.q_reg/D]\n"


def overlapping_macros(settings):
    """Channel W0 is given a negative height."""
    return changed(settings, r"^(\s*\{gap\s+W0\s+)60\.0\}", r"\1-200.0}")


def moved_macro(floorplan, where):
    """A script that moves u_lt onto u_acc or out of the core, then checks."""
    place = {"onto u_acc": "[[$block findInst u_acc.u_macro] getLocation]",
             "out of the core": "{0 0}"}[where]
    return (f"source flow/checks.tcl\n"
            f"read_db {floorplan}\n"
            f"set block [ord::get_db_block]\n"
            f"set macro [$block findInst u_lt.u_macro]\n"
            f"$macro setPlacementStatus PLACED\n"
            f"$macro setLocation {{*}}{place}\n"
            f"$macro setPlacementStatus FIRM\n"
            f"check_macros\n")


def open_array_supply(pdn):
    """The SRAMs' array supply is left off VDD."""
    return changed(pdn, r"^add_global_connection -net VDD -pin_pattern \{\^VDDARRAY!\$\}\n", "")


# =============================================================================
# Runs
# =============================================================================

def main():
    if not os.path.exists(NETLIST):
        sys.exit(f"test_flow_checks: {NETLIST} is missing; run synthesis first")
    texts = {}
    for path in (SDC, SETTINGS, PDN):
        with open(path) as handle:
            texts[path] = handle.read()

    passed = failed = 0

    def expect(name, status, log, message):
        nonlocal passed, failed
        good = status == 0 if message is None else (status != 0 and message in log)
        print(f"{'pass' if good else 'FAIL'}  {name}: exit {status}")
        if good:
            passed += 1
        else:
            failed += 1
            print(log[-3000:])

    with tempfile.TemporaryDirectory() as folder:
        def write(name, text):
            path = os.path.join(folder, name)
            with open(path, "w") as handle:
                handle.write(text)
            return path

        floorplan = os.path.join(folder, "1_floorplan")
        status, log = run_stage("flow/floorplan.tcl", NETLIST, floorplan)
        expect("floorplan as it is", status, log, None)
        status, log = run_stage("flow/pdn.tcl", floorplan + ".odb", os.path.join(folder, "2_pdn"))
        expect("grid as it is", status, log, None)

        sdc = write("unconstrained_output.sdc", unconstrained_output(texts[SDC]))
        status, log = run_stage("flow/floorplan.tcl", NETLIST, os.path.join(folder, "a"), sdc=sdc)
        expect("unconstrained_output", status, log, "constraints: check_setup finds gaps")

        sdc = write("unmatched_exception.sdc", unmatched_exception(texts[SDC]))
        status, log = run_stage("flow/floorplan.tcl", NETLIST, os.path.join(folder, "b"), sdc=sdc)
        expect("unmatched_exception", status, log, "match nothing")

        settings = write("overlapping_macros.tcl", overlapping_macros(texts[SETTINGS]))
        status, log = run_stage("flow/floorplan.tcl", NETLIST, os.path.join(folder, "c"), settings=settings)
        expect("overlapping_macros", status, log, "overlap")

        for where, message in (("onto u_acc", "overlaps"), ("out of the core", "outside the core")):
            script = write("moved_macro.tcl", moved_macro(floorplan + ".odb", where))
            status, log = run_stage(script, floorplan + ".odb", os.path.join(folder, "e"))
            expect(f"moved_macro {where}", status, log, message)

        pdn = write("open_array_supply.tcl", open_array_supply(texts[PDN]))
        status, log = run_stage(pdn, floorplan + ".odb", os.path.join(folder, "d"))
        expect("open_array_supply", status, log, "supply pins are open")

    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
