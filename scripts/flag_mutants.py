#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# flag_mutants.py: mutants of listed or patched RTL lines
# ---------------------------------------------------------------------------

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
from mutant_bench import MODELS  # noqa: E402

SELECT = "flag_mutant"
LABEL = "flag mutants"
LEFT_OUT = []
ATOM = re.compile(r"[A-Za-z_][A-Za-z0-9_]*(\[[0-9]+(:[0-9]+)?\])?|[0-9]+'[bdh][0-9a-fA-F]+|'[01]")
KEYWORDS = {"begin", "end", "if", "else"}


# ===========================================================================
# Listed lines
# ===========================================================================

def listed_lines(listing):
    """(file, line number, text) of every listed line, found in rtl/ in order."""
    lines = []
    sources = {}
    after = {}
    with open(listing) as handle:
        entries = [line.rstrip("\n") for line in handle if line.strip() and not line.startswith("#")]
    for entry in entries:
        if "\t" not in entry:
            sys.exit("{}: no tab in line '{}' of {}".format(LABEL, entry, listing))
        name, text = entry.split("\t", 1)
        if name not in sources:
            with open(os.path.join(ROOT, name)) as handle:
                sources[name] = handle.read().split("\n")
        start = after.get(name, 0)
        for index in range(start, len(sources[name])):
            if sources[name][index] == text:
                lines.append((name, index + 1, text))
                after[name] = index + 1
                break
        else:
            sys.exit("{}: '{}' not found in {} after line {}".format(LABEL, text.strip(), name, start))
    return lines, sources


def patched_lines(patch, files):
    """(file, line number, text) of every line that a patch adds, found in the design's patched copy."""
    lines = []
    name = None
    number = 0
    with open(patch) as handle:
        for line in handle.read().splitlines():
            if line.startswith("+++ "):
                name = line[4:].split("/", 1)[1] if line[4:].startswith("b/") else line[4:]
            elif line.startswith("@@"):
                number = int(re.match(r"@@ -\d+(?:,\d+)? \+(\d+)", line).group(1))
            elif line.startswith("+") and name:
                lines.append((name, number, line[1:]))
                number += 1
            elif line.startswith(" "):
                number += 1
    sources = {}
    for name in {entry[0] for entry in lines}:
        paths = [path for path in files if path == name or path.endswith("/" + name)]
        if len(paths) != 1:
            sys.exit("{}: {} of the patch is {} times among the design's files".format(LABEL, name, len(paths)))
        with open(os.path.join(ROOT, paths[0])) as handle:
            sources[name] = handle.read().split("\n")
    for name, number, text in lines:
        if number > len(sources[name]) or sources[name][number - 1] != text:
            sys.exit("{}: line {} of {} is not the patch's '{}'; is the copy patched?".format(
                LABEL, number, name, text.strip()))
    return lines, sources


def constants(source_lines):
    """Values of the localparams and parameters that a file sets to a number."""
    found = {}
    pattern = re.compile(r"^\s*(?:localparam|parameter)\b[^=;]*?\b([A-Za-z_]\w*)\s*=\s*"
                         r"(?:\d*'([bdh])([0-9a-fA-F_]+)|(\d+))\s*;")
    for line in source_lines:
        match = pattern.match(line)
        if match:
            if match.group(4):
                found[match.group(1)] = int(match.group(4))
            else:
                found[match.group(1)] = int(match.group(3).replace("_", ""), {"b": 2, "d": 10, "h": 16}[match.group(2)])
    return found


# ===========================================================================
# Mutation rules
# ===========================================================================

def split_assignment(text):
    """(indent and target with operator, expression, tail) of 'x <= e;' or 'x = e;'."""
    code = text.split("//")[0].rstrip()
    match = re.match(r"^(\s*[A-Za-z_][\w\[\]:]*\s*(?:<=|=)\s*)(.+?)(;)$", code)
    if not match or match.group(1).strip().startswith(("assign", "logic", "input", "output")):
        return None
    return match.group(1), match.group(2), match.group(3)


def operand_span(expression, start, step):
    """End of the operand next to an operator, at the operator's depth."""
    depth = 0
    position = start
    while 0 <= position < len(expression):
        character = expression[position]
        if character in "([" if step > 0 else character in ")]":
            depth += 1
        elif character in ")]" if step > 0 else character in "([":
            if depth == 0:
                break
            depth -= 1
        elif depth == 0 and expression[position:position + 2] in ("&&", "||") and step > 0:
            break
        elif depth == 0 and step < 0 and expression[position - 1:position + 1] in ("&&", "||"):
            break
        position += step
    return position


def expression_mutants(expression, values=None):
    """(description, expression) pairs, one for each rule at each place.

    values gives the numbers of named constants: a constant is not stuck at
    the value that it already has, which would change nothing.
    """
    found = []
    values = values or {}

    def replace(start, end, text, what):
        found.append((what, expression[:start] + text + expression[end:]))

    constant = re.fullmatch(r"\s*(1'b[01]|'[01])\s*", expression)
    for value in ("'0", "'1"):
        if not constant or constant.group(1)[-1] != value[-1]:
            found.append(("expression stuck at {}".format(value), value))
    if constant:
        return found

    # logical and bitwise operators swapped, and each operand of && and || dropped
    for match in re.finditer(r"&&|\|\||(?<![&|!=<>])[&|](?![&|=])", expression):
        operator = match.group(0)
        before = expression[:match.start()].rstrip()
        if not before or before[-1] in "(!~&|^=?:,":
            continue
        swapped = {"&&": "||", "||": "&&", "&": "|", "|": "&"}[operator]
        replace(match.start(), match.end(), swapped, "'{}' to '{}'".format(operator, swapped))
        left = operand_span(expression, match.start() - 1, -1) + 1
        right = operand_span(expression, match.end(), 1)
        left_text = expression[left:match.start()].strip()
        right_text = expression[match.end():right].strip()
        replace(left, right, " " + right_text, "'{}' dropped from '{}'".format(left_text, operator))
        replace(left, right, left_text + " ", "'{}' dropped from '{}'".format(right_text, operator))

    # comparisons inverted, negations removed
    for match in re.finditer(r"!=|==", expression):
        swapped = "==" if match.group(0) == "!=" else "!="
        replace(match.start(), match.end(), swapped, "'{}' to '{}'".format(match.group(0), swapped))
    for match in re.finditer(r"[!~](?!=)", expression):
        replace(match.start(), match.end(), "", "'{}' removed".format(match.group(0)))

    # every operand stuck, and every bit select moved down by one
    for match in ATOM.finditer(expression):
        atom = match.group(0)
        if atom in KEYWORDS or (len(found) and atom in ("'0", "'1") and atom == expression.strip()):
            continue
        if re.fullmatch(r"1'b[01]", atom):
            flipped = "1'b1" if atom == "1'b0" else "1'b0"
            replace(match.start(), match.end(), flipped, "'{}' to '{}'".format(atom, flipped))
            continue
        if atom[0].isdigit() or atom.startswith("'"):
            continue
        for value in ("1'b0", "1'b1"):
            if values.get(atom) == int(value[-1]):
                LEFT_OUT.append("'{}' stuck at {}".format(atom, value[-1]))
                continue
            replace(match.start(), match.end(), value, "'{}' stuck at {}".format(atom, value[-1]))
        index = re.search(r"\[([0-9]+)\]$", atom)
        if index and int(index.group(1)) > 0:
            moved = atom[:index.start()] + "[{}]".format(int(index.group(1)) - 1)
            replace(match.start(), match.end(), moved, "'{}' to '{}'".format(atom, moved))

    unique = []
    for what, text in found:
        if text.strip() != expression.strip() and text not in [item[1] for item in unique]:
            unique.append((what, text))
    return unique


def branch_split(source_lines, number, register):
    """Mutants of a reset branch entered on 'A || B': each term alone still resets.

    The line at number is in the branch of the nearest 'if' above it at a
    lower indent. When that condition joins terms with ||, each mutant
    keeps the reset value for one term and takes the register's next value
    from its else branch for the others.
    """
    text = source_lines[number - 1]
    indent = len(text) - len(text.lstrip())
    condition = None
    for line in reversed(source_lines[:number - 1]):
        match = re.match(r"^(\s*)if\s*\((.*)\)\s*begin", line)
        if match and len(match.group(1)) < indent:
            condition = match.group(2)
            break
    if condition is None or "||" not in condition:
        return []
    other = None
    for line in source_lines[number:]:
        parts = split_assignment(line)
        if parts and parts[0].split("<=")[0].strip() == register:
            other = parts[1]
            break
    if other is None:
        return []
    value = split_assignment(text)[1]
    terms = [term.strip() for term in condition.split("||")]
    return [("only '{}' resets '{}'".format(term, register), "({}) ? ({}) : ({})".format(term, value, other))
            for term in terms]


def draw(lines, sources=None):
    """Mutants of every listed assignment; each keeps its line's value as it was when not selected."""
    mutants = []
    for name, number, text in lines:
        parts = split_assignment(text)
        if parts is None:
            continue
        target, expression, _ = parts
        variants = expression_mutants(expression, constants(sources[name]) if sources and name in sources else None)
        # a lost update keeps the register's value, as a lost reset or clear would
        if "<=" in target:
            register = target.split("<=")[0].strip()
            variants.append(("update of '{}' lost".format(register), register))
            if sources and name in sources:
                variants += branch_split(sources[name], number, register)
        for what, mutated in variants:
            mutants.append({"id": len(mutants) + 1, "file": name, "line": number,
                            "text": text.strip(), "change": what, "mutant": mutated.strip()})
    return mutants


# ===========================================================================
# One build holding every mutant
# ===========================================================================

def schema(sources, mutants, folder, noop):
    """Copies the sources with each mutated line chosen by +flag_mutant=ID."""
    os.makedirs(folder, exist_ok=True)
    copies = []
    by_file = {}
    for mutant in mutants + ([noop] if noop else []):
        by_file.setdefault(mutant["file"], []).append(mutant)
    for source in sources:
        target = os.path.join(folder, os.path.basename(source))
        with open(source) as handle:
            lines = handle.read().split("\n")
        changes = {key: value for key, value in by_file.items() if source.endswith("/" + key)}
        if changes:
            [(key, selected)] = changes.items()
            for line in sorted({mutant["line"] for mutant in selected}):
                text = lines[line - 1]
                target_part, expression, tail = split_assignment(text)
                chosen = expression
                for mutant in [item for item in selected if item["line"] == line][::-1]:
                    chosen = "({} == {}) ? ({}) : ({})".format(SELECT, mutant["id"], mutant["mutant"], chosen)
                lines[line - 1] = "{}{}{}".format(target_part, chosen, tail)
            header = next(index for index, text in enumerate(lines) if re.match(r"^\s*\);", text))
            lines.insert(header + 1, "  int {0};\n  initial if (!$value$plusargs(\"{0}=%d\", {0})) {0} = 0;".format(SELECT))
            key_found = key
            assert key_found
        with open(target, "w") as handle:
            handle.write("\n".join(lines))
        copies.append(target)
    return copies


def build(design, mutants, work, noop, threads):
    bench = design["bench"]
    sources = [os.path.join(ROOT, name) for name in design["files"]]
    copies = schema(sources, mutants, os.path.join(work, "rtl"), noop)
    command = (["verilator", "--binary", "--timing", "-j", str(threads), "-Wno-fatal", "-Wno-lint", "-Wno-style",
                "--no-assert", "+define+FUNCTIONAL", "--timescale", bench.get("timescale", "1ns/1ps"),
                "--x-initial", "unique", "--x-assign", "unique",
                "--top-module", bench["top"], "-Mdir", os.path.join(work, "obj")]
               + MODELS + copies + [os.path.join(ROOT, name) for name in bench["files"]])
    with open(os.path.join(work, "build.log"), "w") as log:
        if subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            sys.exit(f"{LABEL}: build failed, see {work}/build.log")
    return os.path.join(work, "obj", f"V{bench['top']}")


# ===========================================================================
# Runs
# ===========================================================================

def run(binary, plusargs, mutant, period, log_path, timeout):
    """True when the run passes; a run that fails is ended at its first failure."""
    command = [binary, "+verilator+seed+1", "+verilator+rand+reset+1", f"+{SELECT}={mutant}",
               *plusargs.split(), f"+period_ns={period}"]
    passed = False
    start = time.time()
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            if "BENCH FAIL" in line or "%Error" in line:
                process.kill()
                break
            if line.strip() == "BENCH PASS":
                passed = True
            if time.time() - start > timeout:
                log.write("{}: run stopped after {} s\n".format(LABEL, timeout))
                process.kill()
                break
        status = process.wait()
    return passed and status == 0


def judge(binary, plusargs_list, mutant, period, work, timeout):
    """The run that catches the mutant, or None."""
    for index, plusargs in enumerate(plusargs_list):
        log_path = os.path.join(work, "runs", "{}.{}.log".format(mutant, index))
        if not run(binary, plusargs, mutant, period, log_path, timeout):
            return plusargs
    return None


def main():
    parser = argparse.ArgumentParser(description="Mutate listed or patched RTL lines and run the bench on each.")
    drawn_from = parser.add_mutually_exclusive_group()
    drawn_from.add_argument("--lines", default="tests/mutants/saturation.lines", help="listed lines of rtl/")
    drawn_from.add_argument("--patch", help="a patch whose added lines are mutated in the design's patched copy")
    parser.add_argument("--design", default="designs/acq.json")
    parser.add_argument("--label", default="flag mutants", help="name at the start of the printed verdicts")
    parser.add_argument("--work", default="build/flag-mutants")
    parser.add_argument("--runs", nargs="+", help="plusargs of the runs, in the order tried; default the design's")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=120, help="seconds for one run")
    parser.add_argument("--noop-counts", action="store_true",
                        help="run the no-op mutant alone and count it as a real one, which must fail the check")
    parser.add_argument("--reuse", action="store_true", help="reuse the build in --work, made from the same mutants")
    parser.add_argument("--list", action="store_true", help="print the mutants and stop")
    args = parser.parse_args()

    global LABEL
    LABEL = args.label
    with open(os.path.join(ROOT, args.design)) as handle:
        design = json.load(handle)
    if args.patch:
        lines, sources = patched_lines(os.path.join(ROOT, args.patch), design["files"])
    else:
        lines, sources = listed_lines(os.path.join(ROOT, args.lines))
    mutants = draw(lines, sources)
    if not mutants:
        sys.exit("{}: no mutable line in {}".format(LABEL, args.patch or args.lines))
    first = mutants[0]
    noop = dict(first, id=len(mutants) + 1, change="no-op (expression in parentheses)",
                mutant="(" + split_assignment(first["text"])[1] + ")")
    for mutant in mutants + [noop]:
        print("mutant {:3d}  {}:{}  {}".format(mutant["id"], mutant["file"], mutant["line"], mutant["change"]))
    for what in LEFT_OUT:
        print("{}: {} left out, since the constant already has that value".format(LABEL, what))
    if args.list:
        return 0

    plusargs_list = args.runs or design["bench"]["plusargs"]
    period = design["clocks"][0]["period_ns"]
    work = os.path.join(ROOT, args.work)
    start = time.time()
    drawn = [mutant["mutant"] for mutant in mutants + [noop]]
    if args.reuse:
        try:
            with open(os.path.join(work, "schema.json")) as handle:
                if json.load(handle) != drawn:
                    sys.exit("{}: the build in {} holds other mutants".format(LABEL, work))
        except FileNotFoundError:
            sys.exit("{}: no build in {} to reuse".format(LABEL, work))
        binary = os.path.join(work, "obj", "V{}".format(design["bench"]["top"]))
        shutil.rmtree(os.path.join(work, "runs"), ignore_errors=True)
        os.makedirs(os.path.join(work, "runs"))
    else:
        shutil.rmtree(work, ignore_errors=True)
        os.makedirs(os.path.join(work, "runs"))
        binary = build(design, mutants, work, noop, args.jobs)
        with open(os.path.join(work, "schema.json"), "w") as handle:
            json.dump(drawn, handle)
    built = time.time() - start
    if args.noop_counts:
        mutants = []

    # The design itself passes every run, each mutant fails one
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        design_runs = list(pool.map(
            lambda item: run(binary, item[1], 0, period, os.path.join(work, "runs", "0.{}.log".format(item[0])),
                             args.timeout),
            enumerate(plusargs_list)))
        verdicts = list(pool.map(lambda mutant: judge(binary, plusargs_list, mutant["id"], period, work,
                                                      args.timeout), mutants + [noop]))

    failed = False
    for plusargs, passed in zip(plusargs_list, design_runs):
        if not passed:
            print("{}: FAIL the design without a mutant fails {}".format(LABEL, plusargs))
            failed = True
    rows = []
    for mutant, caught in zip(mutants + [noop], verdicts):
        is_noop = mutant is noop
        rows.append({**mutant, "caught_by": caught})
        verdict = "caught by {}".format(caught) if caught else "NOT CAUGHT"
        print("mutant {:3d}  {}:{}  {}: {}".format(mutant["id"], mutant["file"], mutant["line"], mutant["change"], verdict))
        if is_noop and caught and not args.noop_counts:
            print("{}: FAIL the no-op mutant was caught, so the runs fail without a real change".format(LABEL))
            failed = True
        elif not caught and (not is_noop or args.noop_counts):
            failed = True
    with open(os.path.join(work, "mutants.json"), "w") as handle:
        json.dump(rows, handle, indent=2)

    caught = sum(1 for verdict in verdicts[:-1] if verdict)
    if args.noop_counts:
        print("{}: the no-op mutant alone, counted as real, {}: {}".format(
            LABEL, "caught" if verdicts[-1] else "not caught", "FAIL" if failed else "PASS"))
        return 1 if failed else 0
    print("{}: {} drawn from {} {} lines, {} caught, no-op {}, build {:.0f} s, {:.0f} s in all: {}".format(
        LABEL, len(drawn) - 1, len({(m["file"], m["line"]) for m in mutants}) if mutants else "the", "patched" if args.patch else "listed", caught,
        "caught" if verdicts[-1] else "not caught", built, time.time() - start, "FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
