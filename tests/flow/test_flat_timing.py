#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# test_flat_timing.py: hop and edge check against broken tables
# -----------------------------------------------------------------------------
"""Runs the comparison of scripts/flat_timing.tcl on the tables of the last
flat-trial run, once as they are and once with each fault, and the model
session in OpenROAD on a missing file and on a hop pin left without a path.
Every fault must fail with the message of its check."""

import os
import re
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "scripts/flat_timing.tcl")
TABLES = os.path.join(ROOT, "build/flat/trial")
VIEWS = os.path.join(ROOT, "build/acq/views-trial")
TOP_NETLIST = os.path.join(ROOT, "build/acq_quad/synth.v")
QUAD_SDC = os.path.join(ROOT, "constraints/acq_quad.sdc")
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2")
CORNERS = "slow typ fast"
MODES = "func shift"


def compare(folder, slack_judged="0"):
    environment = dict(os.environ, FLAT_STEP="compare", FLAT_TABLES=folder, FLAT_CORNERS=CORNERS,
                       FLAT_MODES=MODES, FLAT_LIMIT="0.255", FLAT_SLACK_JUDGED=slack_judged,
                       FLAT_SUMMARY=os.path.join(folder, "summary.txt"))
    result = subprocess.run(["tclsh", SCRIPT], cwd=ROOT, env=environment,
                            capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


def model_session(folder, sdc, macro_lib):
    libs = " ".join(os.path.join(PLATFORM, "lib", name) for name in (
        "sg13g2_stdcell_slow_1p08V_125C.lib",
        "RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib",
        "RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"))
    lefs = " ".join(os.path.join(PLATFORM, "lef", name) for name in (
        "sg13g2_tech.lef", "sg13g2_stdcell.lef",
        "RM_IHPSG13_1P_256x64_c2_bm_bist.lef", "RM_IHPSG13_1P_512x64_c2_bm_bist.lef"))
    environment = dict(os.environ, FLAT_STEP="model", FLAT_CORNER="slow", ACQ_MODE="func",
                       FLAT_STAGE="placed", FLOW_THREADS="2", FLAT_LEFS=lefs, FLAT_LIBS=libs,
                       FLAT_MACRO_LEF=os.path.join(VIEWS, "acq.lef"),
                       FLAT_MACRO_NETLIST="", FLAT_MACRO_SPEF="", FLAT_MACRO_LIB=macro_lib,
                       FLAT_TOP_NETLIST=TOP_NETLIST, FLAT_TOP_SPEF="none", FLAT_SDC=sdc,
                       FLAT_OUTPUT=os.path.join(folder, "slow_func_model.tsv"))
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", SCRIPT],
                            cwd=ROOT, env=environment, capture_output=True, text=True, timeout=600)
    return result.returncode, result.stdout + result.stderr


def edit(path, pattern, replacement):
    with open(path) as file:
        text = file.read()
    text, count = re.subn(pattern, replacement, text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"test_flat_timing: no match for {pattern!r} in {path}")
    with open(path, "w") as file:
        file.write(text)


# =============================================================================
# Faults of the tables
# =============================================================================

def wrong_corner(folder):
    """The slow functional model table is the fast corner's."""
    shutil.copy(os.path.join(folder, "fast_func_model.tsv"), os.path.join(folder, "slow_func_model.tsv"))


def shift_slack(path, pin, check, amount):
    with open(path) as file:
        text = file.read()
    row = rf"^({re.escape(pin)}\t{check}\t)"
    match = re.search(row + r"(-?[0-9.]+)", text, flags=re.M)
    if not match:
        sys.exit(f"test_flat_timing: no {check} row of {pin}")
    edit(path, row + r"-?[0-9.]+", r"\g<1>" + f"{float(match.group(2)) + amount:.4f}")


def shifted_pin(folder):
    """One hop pin's model hold slack is 0.3 ns off."""
    shift_slack(os.path.join(folder, "typ_shift_model.tsv"), "u_copy2/w_ring_valid", "hold", 0.3)


def shifted_edge_pin(folder):
    """One edge pin's model setup slack is 0.3 ns off."""
    shift_slack(os.path.join(folder, "slow_func_model.tsv"), "u_copy0/w_smp_valid", "setup", -0.3)


def repaired(folder):
    """Every slack under 0 of the unrepaired trial is lifted to 0.5 ns in both designs."""
    for name in os.listdir(folder):
        if name.endswith(".tsv"):
            path = os.path.join(folder, name)
            with open(path) as file:
                text = file.read()
            text = re.sub(r"^([^#\t][^\t]*\t(?:setup|hold)\t)-[0-9.]+", r"\g<1>0.5000", text, flags=re.M)
            with open(path, "w") as file:
                file.write(text)


def missed_edge_pin(folder):
    """On a repaired top, one edge pin misses hold flat by 10 ps, and its model agrees."""
    repaired(folder)
    for design in ("flat", "model"):
        edit(os.path.join(folder, f"fast_func_{design}.tsv"),
             r"^(u_copy3/e_smp_data\[5\]\thold\t)-?[0-9.]+", r"\g<1>-0.0100")


def missing_table(folder):
    """The fast shift flat table was never written."""
    os.remove(os.path.join(folder, "fast_shift_flat.tsv"))


def missing_row(folder):
    """The setup row of one hop pin is lost."""
    edit(os.path.join(folder, "slow_func_flat.tsv"), r"^u_copy3/w_smp_data\[31\]\tsetup\t.*\n", "")


def unparsed_slack(folder):
    """A slack reads as text."""
    edit(os.path.join(folder, "typ_func_flat.tsv"), r"^(u_copy1/w_smp_valid\tsetup\t)-?[0-9.]+", r"\1INF")


TABLE_FAULTS = [
    (wrong_corner, r"MISS (hop|edge) slow func"),
    (shifted_pin, r"MISS hop typ shift hold u_copy2/w_ring_valid"),
    (shifted_edge_pin, r"MISS edge slow func setup u_copy0/w_smp_valid"),

    (missing_table, r"missing or empty file .*fast_shift_flat\.tsv"),
    (missing_row, r"no setup row for u_copy3/w_smp_data\[31\]"),
    (unparsed_slack, r"typ_func_flat\.tsv line \d+ does not parse"),
]


# =============================================================================
# Runs
# =============================================================================

def main():
    for path in [os.path.join(TABLES, "summary.txt"), TOP_NETLIST, os.path.join(VIEWS, "acq_slow.lib")]:
        if not os.path.isfile(path):
            sys.exit(f"test_flat_timing: {path} is missing; run make flat-trial first")
    passed = failed = 0

    def judge(name, code, output, expected):
        nonlocal passed, failed
        ok = code != 0 and re.search(expected, output) is not None
        if expected is None:
            ok = code == 0
        print(f"{'pass' if ok else 'FAIL'} {name}")
        if not ok:
            print(output[-2000:])
        passed += ok
        failed += not ok

    with tempfile.TemporaryDirectory() as scratch:
        clean = os.path.join(scratch, "clean")
        shutil.copytree(TABLES, clean, ignore=shutil.ignore_patterns("*.spef", "*.log"))
        code, output = compare(clean)
        judge("tables as they are", code, output, None)

        for fault, expected in TABLE_FAULTS:
            folder = os.path.join(scratch, fault.__name__)
            shutil.copytree(clean, folder)
            fault(folder)
            code, output = compare(folder)
            judge(fault.__name__, code, output, expected)

        # Flat slack, judged as on the routed top
        folder = os.path.join(scratch, "repaired")
        shutil.copytree(clean, folder)
        repaired(folder)
        code, output = compare(folder, slack_judged="1")
        judge("repaired tables with flat slack judged", code, output, None)

        folder = os.path.join(scratch, "missed_edge_pin")
        shutil.copytree(clean, folder)
        missed_edge_pin(folder)
        code, output = compare(folder, slack_judged="1")
        judge("missed_edge_pin", code, output,
              r"MISS edge fast func hold u_copy3/e_smp_data\[5\] flat -0.01[^\n]*\n(?:.*\n)*flat_timing: FAIL, 1 of")

        code, output = compare(clean, slack_judged="")
        judge("slack judgement not given", code, output, r"FLAT_SLACK_JUDGED must be 0 or 1")

        # Model sessions in OpenROAD, on the synthesized top and the trial model
        folder = os.path.join(scratch, "sessions")
        os.makedirs(folder)
        code, output = model_session(folder, QUAD_SDC, os.path.join(folder, "acq_nowhere.lib"))
        judge("missing_model", code, output, r"missing or empty file .*acq_nowhere\.lib")

        sdc = os.path.join(folder, "unreported.sdc")
        with open(QUAD_SDC) as file:
            text = file.read()
        with open(sdc, "w") as file:
            file.write(text + "\n# Fault\nset_false_path -setup -to [get_pins {u_copy2/w_smp_first}]\n")
        code, output = model_session(folder, sdc, os.path.join(VIEWS, "acq_slow.lib"))
        judge("hop_without_path", code, output, r"setup report of u_copy2/w_smp_first holds 0 paths")

    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
