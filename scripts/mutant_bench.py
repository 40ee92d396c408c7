#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# mutant_bench.py: one bench run on the design or on a mutant
# ---------------------------------------------------------------------------

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
MODELS = [
    f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v",
    f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    os.path.join(ROOT, "tests/unit/sg13g2_slgcp_1.sv"),
]


def mutate(spec, files, folder):
    os.makedirs(folder, exist_ok=True)
    sources = []
    for name in files:
        target = os.path.join(folder, os.path.basename(name))
        shutil.copyfile(os.path.join(ROOT, name), target)
        sources.append(target)
    if spec is None:
        return sources
    # A mutant of several lines lists the others under [[also]]
    for edit in [spec] + spec.get("also", []):
        name = edit.get("file", spec["file"])
        target = os.path.join(folder, os.path.basename(name))
        with open(target) as handle:
            lines = handle.read().split("\n")
        index = edit["line"] - 1
        if index >= len(lines) or lines[index].count(edit["text"]) != 1:
            print(f"mutant bench: {name} line {edit['line']} does not hold '{edit['text']}' exactly once")
            sys.exit(3)
        lines[index] = lines[index].replace(edit["text"], edit["mutant"])
        with open(target, "w") as handle:
            handle.write("\n".join(lines))
    return sources


# A unit bench of tests/unit on the mutated sources, judged as run_unit.sh
# judges it
def unit_bench(name, sources, work, label):
    mutated = {os.path.relpath(path, work).split(os.sep, 1)[1]: path for path in sources}
    listing = []
    with open(os.path.join(ROOT, "tests/unit", f"{name}.f")) as handle:
        for line in handle.read().splitlines():
            word = line.strip()
            found = [path for file, path in mutated.items() if word == f"rtl/{file}"]
            listing.append(found[0] if found else line)
    with open(os.path.join(work, f"{name}.f"), "w") as handle:
        handle.write("\n".join(listing) + "\n")
    top = f"{name}_tb"
    command = ["verilator", "--binary", "--timing", "--assert", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-f", os.path.join(work, f"{name}.f"), "--top-module", top, "-Mdir", os.path.join(work, "obj")]
    with open(os.path.join(work, "build.log"), "w") as log:
        if subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            print(f"mutant bench: build failed, see {work}/build.log")
            sys.exit(3)
    with open(os.path.join(work, "run.log"), "w") as log:
        status = subprocess.run([os.path.join(work, "obj", f"V{top}")], cwd=ROOT, stdout=log,
                                stderr=subprocess.STDOUT, timeout=600).returncode
    with open(os.path.join(work, "run.log")) as log:
        lines = log.read().splitlines()
    verdict = re.compile(rf"{top}:? PASS|{top}: [0-9]+ passed, 0 failed")
    passed = status == 0 and not any("FAIL" in line for line in lines) and any(verdict.search(line) for line in lines)
    for line in lines:
        if "ERROR" in line or "FAIL" in line or line.startswith(f"{top}: "):
            print(f"  {line}")
    print(f"mutant bench: {label} unit bench {name}: {'PASS' if passed else 'FAIL'}")
    sys.exit(0 if passed else 1)


def main():
    parser = argparse.ArgumentParser(description="Build the bench on the design or a mutant and run it.")
    parser.add_argument("--mutant", help="mutant description (TOML); the design itself without it")
    parser.add_argument("--design", default="designs/acq.json")
    parser.add_argument("--work", required=True, help="build folder, emptied first")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--show", default="BENCH", help="print the log lines that hold this text")
    parser.add_argument("--assertions", action="store_true",
                        help="keep the RTL's assertions, as a description's 'assertions = true' does")
    parser.add_argument("--unit", help="run this unit bench of tests/unit instead, e.g. fft")
    parser.add_argument("plusargs", nargs="*", help="the run's plusargs, e.g. +test=b1c")
    args = parser.parse_args()

    spec = None
    if args.mutant:
        with open(args.mutant, "rb") as handle:
            spec = tomllib.load(handle)
    with open(os.path.join(ROOT, spec["design"] if spec else args.design)) as handle:
        design = json.load(handle)
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]

    # The sign-off's bench runs without the RTL's assertions, and so does
    # this one unless asked. With them kept, the run starts from all zeros:
    # the assertions are armed while the synchronized reset is high, and an
    # all-ones start holds it high at the first edge, before the first reset
    # has reached the logic, so they would fire on the start state itself.
    assertions = args.assertions or bool(spec and spec.get("assertions", False))
    work = os.path.abspath(args.work)
    shutil.rmtree(work, ignore_errors=True)
    sources = mutate(spec, design["files"], os.path.join(work, "rtl"))
    if args.unit:
        unit_bench(args.unit, sources, work, spec["name"] if spec else "design")
    if not args.plusargs:
        parser.error("a macro bench run needs its plusargs")
    command = (["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                *([] if assertions else ["--no-assert"]), "+define+FUNCTIONAL", "--timescale", bench.get("timescale", "1ns/1ps"),
                "--x-initial", "unique", "--x-assign", "unique",
                "--top-module", bench["top"], "-Mdir", os.path.join(work, "obj")]
               + MODELS + sources
               + [os.path.join(ROOT, name) for name in bench["files"]])
    with open(os.path.join(work, "build.log"), "w") as log:
        if subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            print(f"mutant bench: build failed, see {work}/build.log")
            sys.exit(3)

    binary = os.path.join(work, "obj", f"V{bench['top']}")
    start = "+verilator+rand+reset+0" if assertions else "+verilator+rand+reset+1"
    run = [binary, f"+verilator+seed+{args.seed}", start] + args.plusargs + [f"+period_ns={period}"]
    with open(os.path.join(work, "run.log"), "w") as log:
        status = subprocess.run(run, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=600).returncode
    with open(os.path.join(work, "run.log")) as log:
        lines = log.read().splitlines()
    failures = [line for line in lines if "BENCH FAIL" in line or "%Error" in line]
    passed = status == 0 and not failures and any(line.strip() == "BENCH PASS" for line in lines)
    label = spec["name"] if spec else "design"
    for line in lines:
        if args.show in line or "BENCH" in line:
            print(f"  {line}")
    kept = " with assertions" if assertions else ""
    print(f"mutant bench: {label} {' '.join(args.plusargs)}{kept}: {'PASS' if passed else 'FAIL'}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
