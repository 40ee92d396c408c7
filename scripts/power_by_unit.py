#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# power_by_unit.py: cells, gated registers and power of the macro by unit
# ---------------------------------------------------------------------------
#
# Reads two builds, each as its synthesized netlist and the per-instance
# power that sign-off's power group writes (power/instances.tsv), and prints
# one row for each unit of the RTL and for each kind of cell that the layout
# adds: placed cells, before and after, registers and the registers behind a
# clock gate that synthesis put in, after, and power in mW, before and
# after. A unit's row holds the cells that synthesis made for it (a logic
# cell goes with the first register or SRAM that it feeds); the cells
# that layout adds go by instance name (tie cells by master) into rows of
# their own. Every instance must fall in a row, and a
# file that is missing or holds no instances stops it with an error.

import argparse
import csv
import re
import sys
from collections import Counter, defaultdict

CELL_LINE = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\S+)\s*\(")
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
FLOP = re.compile(r"sg13g2_s?dfrbpq?_\d+")
GATE = re.compile(r"sg13g2_s?lgcp_\d+")

LAYOUT = [
    (re.compile(r"clock_trunk\d+|clock_tree_\S+"), "clock trunk and tree"),
    (re.compile(r"scan_tree_\S+"), "scan_en tree"),
    (re.compile(r"scan_out_buffer_\d+"), "scan output buffers"),
    (re.compile(r"hold\d+"), "hold cells"),
    (re.compile(r"(input|output)\d+"), "port buffers"),
    (re.compile(r"(rebuffer|fanout|load_slew|max_cap|wire|split|eco_path|remap)\d+"), "repair cells"),
    (re.compile(r"ANTENNA_\S+"), "antenna diodes"),
    (re.compile(r"FILLER_\S+"), "fill cells"),
    (re.compile(r"clockgate\$_\d+_\d+"), "clock gate copies"),
]


class InputError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def unit_of(name):
    head = plain(name).split(".")[0]
    return head if head.startswith("u_") else "top level"


OUTPUTS = {"GCLK", "L_HI", "L_LO", "Q", "Q_N", "X", "Y", "Z", "A_DOUT"}


def nets_of(text):
    text = text.strip()
    if text.startswith("{"):
        return [net.strip() for net in text.strip("{}").split(",") if net.strip()]
    return [text] if text else []


def read_netlist(path):
    """Cells with their master and unit, and the registers behind clock gates.

    A register or SRAM keeps the unit of its name. Each other cell of
    synthesis takes the unit of the first register, SRAM or clock gate, in
    the order of their names, whose inputs it reaches backwards through
    logic alone; a cell that reaches none stays at the top level.
    """
    cells = {}
    inputs = {}
    driver = {}
    with open(path) as handle:
        text = handle.read()
    for statement in text.split(";"):
        match = CELL_LINE.match(statement.lstrip("\n"))
        if not match:
            continue
        master, name = match.group(1), plain(match.group(2))
        cells[name] = master
        ins = []
        for pin, value in PIN.findall(statement):
            for net in nets_of(value):
                if pin in OUTPUTS or pin.startswith("A_DOUT"):
                    driver[net] = (name, pin)
                else:
                    ins.append((pin, net))
        inputs[name] = ins
    if not cells:
        raise InputError(f"{path}: no cell instances")

    def anchor(master):
        return FLOP.fullmatch(master) or GATE.fullmatch(master) or master.startswith("RM_")

    units = {name: unit_of(name) for name, master in cells.items() if anchor(master)}

    # A clock gate of synthesis goes with the registers behind it
    clock_loads = defaultdict(list)
    for name, master in cells.items():
        if FLOP.fullmatch(master):
            for pin, net in inputs[name]:
                if pin == "CLK":
                    clock_loads[net].append(name)
    gated = set()
    for name, master in cells.items():
        if GATE.fullmatch(master) and name.startswith("clockgate"):
            loads = [load for net, (cell, pin) in driver.items() if cell == name and pin == "GCLK"
                     for load in clock_loads.get(net, [])]
            gated.update(loads)
            if loads:
                units[name] = unit_of(min(loads))

    for start in sorted(units):
        pending = [net for pin, net in inputs[start]]
        while pending:
            source = driver.get(pending.pop())
            if source is None:
                continue
            cell = source[0]
            if cell in units or anchor(cells[cell]) or cells[cell].startswith("sg13g2_tie"):
                continue
            units[cell] = units[start]
            pending += [net for pin, net in inputs[cell]]
    return cells, {name: units.get(name, "top level") for name in cells}, gated


def read_power(path):
    rows = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            try:
                rows[plain(row["instance"])] = (row["cell"], float(row["total_w"]))
            except (KeyError, ValueError) as error:
                raise InputError(f"{path}: row not understood: {row} ({error})")
    if not rows:
        raise InputError(f"{path}: no instances")
    return rows


def group_of(name, master, synthesized):
    if master.startswith("sg13g2_tie"):
        return "tie cells"
    if name in synthesized:
        return synthesized[name]
    for pattern, label in LAYOUT:
        if pattern.fullmatch(name):
            return label
    raise InputError(f"instance {name} fits no row")


def summarize(netlist, power):
    cells, units, gated = read_netlist(netlist)
    rows = defaultdict(Counter)
    for name, master in cells.items():
        unit = units[name]
        if FLOP.fullmatch(master):
            rows[unit]["flops"] += 1
        if name in gated:
            rows[unit]["gated"] += 1
    for name, (master, watts) in read_power(power).items():
        group = group_of(name, master, units)
        if group != "fill cells":
            rows[group]["cells"] += 1
        rows[group]["mw"] += watts * 1e3
    return rows


def main():
    parser = argparse.ArgumentParser(description="Cells, gated registers and power of two builds by unit")
    parser.add_argument("--before", nargs=2, metavar=("SYNTH_V", "INSTANCES_TSV"), required=True)
    parser.add_argument("--after", nargs=2, metavar=("SYNTH_V", "INSTANCES_TSV"), required=True)
    arguments = parser.parse_args()
    try:
        before = summarize(*arguments.before)
        after = summarize(*arguments.after)
    except (OSError, InputError) as error:
        print(f"power_by_unit: FAIL, {error}")
        return 1

    units = sorted(set(before) | set(after), key=lambda unit: (not unit.startswith("u_"), unit))
    print(f"{'Unit or layout cells':<24}{'cells before':>13}{'after':>8}{'registers':>11}{'gated':>7}"
          f"{'mW before':>11}{'after':>8}{'saved':>8}")
    totals = Counter()
    for unit in units:
        b, a = before[unit], after[unit]
        print(f"{unit:<24}{b['cells']:>13,}{a['cells']:>8,}{a['flops']:>11,}{a['gated']:>7,}"
              f"{b['mw']:>11.3f}{a['mw']:>8.3f}{b['mw'] - a['mw']:>8.3f}")
        for key in ("cells", "flops", "gated"):
            totals["b" + key] += b[key]
            totals["a" + key] += a[key]
        totals["bmw"] += b["mw"]
        totals["amw"] += a["mw"]
    print(f"{'total':<24}{totals['bcells']:>13,}{totals['acells']:>8,}{totals['aflops']:>11,}"
          f"{totals['agated']:>7,}{totals['bmw']:>11.3f}{totals['amw']:>8.3f}{totals['bmw'] - totals['amw']:>8.3f}")
    print("power_by_unit: placed cells by the power files, registers by the netlists")
    return 0


if __name__ == "__main__":
    sys.exit(main())
