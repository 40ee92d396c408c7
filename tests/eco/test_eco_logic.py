#!/usr/bin/env python3
# =============================================================================
# test_eco_logic.py: the ECO's patch and spare steps on bad inputs
# =============================================================================

import os
import re
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
ECO = os.path.join(ROOT, "build/eco/acq")
RELEASE = os.path.join(ROOT, "build/acq")
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2/lib")
LIBS = [os.path.join(PLATFORM, name) for name in (
    "sg13g2_stdcell_slow_1p08V_125C.lib", "RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib",
    "RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib")]
KINDS = ["sg13g2_inv_1", "sg13g2_buf_2", "sg13g2_nand2_1", "sg13g2_nor2_1", "sg13g2_a21oi_1", "sg13g2_o21ai_1",
         "sg13g2_a22oi_1", "sg13g2_xor2_1", "sg13g2_mux2_1"]


def cones(folder, environment=None):
    command = [sys.executable, "scripts/eco_logic.py", "cones", "--released", f"{RELEASE}/synth.v",
               "--changed", f"{ECO}/synth.v", "--liberty", *LIBS, "--constant", "scan_en=0",
               "--out", f"{folder}/patch.json", "--verilog", f"{folder}/patch.v"]
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True, env=environment, timeout=900)


def spares(folder, mapped):
    command = [sys.executable, "scripts/eco_logic.py", "spares", "--patch", f"{ECO}/patch.json",
               "--mapped", mapped, "--layout", f"{RELEASE}/final.v", "--def", f"{RELEASE}/final.def",
               "--liberty", *LIBS, "--kinds", *KINDS, "--flop", "sg13g2_sdfrbpq_1",
               "--used", f"{folder}/used.csv", "--tcl", f"{folder}/connections.tcl",
               "--netlist", f"{folder}/synth_patched.v", "--upper", f"{folder}/upper.txt"]
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=900)


def main():
    for needed in (f"{ECO}/synth.v", f"{ECO}/patch.json", f"{ECO}/patch_mapped.v", f"{RELEASE}/final.def"):
        if not os.path.exists(needed):
            sys.exit(f"test_eco_logic: {needed} is missing; run make eco-patch first")
    passed = failed = 0

    def expect(name, result, wanted):
        nonlocal passed, failed
        text = result.stdout + result.stderr
        good = (result.returncode == 0) if wanted is None else (result.returncode != 0 and wanted in text)
        print(f"{'pass' if good else 'FAIL'}  {name}: exit {result.returncode}")
        if good:
            passed += 1
        else:
            failed += 1
            print(text[-2000:])

    with tempfile.TemporaryDirectory() as folder:
        expect("spares on the committed flow's mapping", spares(folder, f"{ECO}/patch_mapped.v"), None)

        # A mapped gate of a kind that no spare group holds
        text = open(f"{ECO}/patch_mapped.v").read()
        broken = re.sub(r"\bsg13g2_nand2_1\b", "sg13g2_and2_1", text, count=1)
        if broken == text:
            sys.exit("test_eco_logic: the mapping has no NAND2 to break")
        path = f"{folder}/mapped_and2.v"
        open(path, "w").write(broken)
        expect("mapped AND2", spares(folder, path), "not a spare kind")

        # No solver on PATH: nothing may be taken as proved
        tools = f"{folder}/bin"
        os.makedirs(tools)
        for name in ("python3",):
            os.symlink(shutil.which(name), f"{tools}/{name}")
        environment = dict(os.environ, PATH=tools)
        expect("cones without the solver", cones(folder, environment), "the solver z3 is not on PATH")

    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
