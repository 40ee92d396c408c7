#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# cell_breakdown.py: macro cell counts by origin at each stage
# ---------------------------------------------------------------------------

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

STAGES = ["3_place", "4_cts", "5_1_grt", "5_route", "5_2_eco", "5_3_eco",
          "5_4_paths", "5_5_paths", "final"]

ROWS = [
    ("synthesis", "Logic from synthesis"),
    ("remap", "Logic remapped by repair"),
    ("tie", "Tie cells"),
    ("scan_out", "Scan output buffers"),
    ("scan_enable", "Scan enable tree"),
    ("port", "Port buffers"),
    ("repair", "Repair buffers and inverters"),
    ("trunk", "Clock trunk"),
    ("tree", "Clock tree"),
    ("gate_copy", "Clock gate copies"),
    ("hold_delay", "Hold delay cells"),
    ("hold_buffer", "Hold buffers"),
    ("diode", "Antenna diodes"),
    ("spare", "Spare cells"),
]

# Instance names that the layout scripts and the repair steps give
NAMED = [
    (re.compile(r"(rebuffer|fanout|load_slew|max_cap|wire|split|eco_path)\d+"), "repair"),
    (re.compile(r"remap\d+"), "remap"),
    (re.compile(r"(input|output)\d+"), "port"),
    (re.compile(r"hold\d+"), "hold"),
    (re.compile(r"clock_trunk\d+"), "trunk"),
    (re.compile(r"clkbuf_\S+"), "tree"),
    (re.compile(r"clock_tree_\S+"), "tree"),
    (re.compile(r"scan_tree_\S+"), "scan_enable"),
    (re.compile(r"scan_out_buffer_\d+"), "scan_out"),
    (re.compile(r"ANTENNA_\d+"), "diode"),
    (re.compile(r"clockgate\$_\d+_\d+"), "gate_copy"),
    (re.compile(r"FILLER_\S+"), "fill"),
]

BUFFER_MASTER = re.compile(r"sg13g2_(buf|inv)_\d+")
DELAY_MASTER = re.compile(r"sg13g2_dlygate\w+")
FILL_MASTER = re.compile(r"sg13g2_(fill|decap)_\d+")
TIE_MASTER = re.compile(r"sg13g2_tie(hi|lo)")
SCAN_FLOP_MASTER = re.compile(r"sg13g2_sdf\w+")
DIODE_MASTER = "sg13g2_antennanp"
SRAM_MASTER = re.compile(r"RM_IHPSG13_\w+")
CLOCK_GATE_MASTER = re.compile(r"sg13g2_\w*lgcp_\d+")

SPARE_NAME = re.compile(r"spare_g\d+_[a-z0-9]+_\d+")

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class InputError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# ===========================================================================
# Readers
# ===========================================================================

def read_netlist(path):
    cell_line = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\S+)\s*\(")
    cells = {}
    with open(path) as handle:
        for line in handle:
            match = cell_line.match(line)
            if match:
                cells[plain(match.group(2))] = match.group(1)
    if not cells:
        raise InputError(f"{path}: no cell instances")
    return cells


def read_def(path):
    """Components, and per net its connections and whether it is a clock net."""
    components = {}
    nets = {}
    declared = {}
    section = None
    net = None
    connecting = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            stripped = line.strip()
            header = re.match(r"^(COMPONENTS|NETS)\s+(\d+)\s*;", stripped)
            if header:
                section = header.group(1)
                declared[section] = int(header.group(2))
                continue
            if stripped.startswith("END "):
                section = None
                continue
            if section == "COMPONENTS":
                if stripped.startswith("- "):
                    fields = stripped.split()
                    if len(fields) < 3:
                        raise InputError(f"{path}:{number}: component line not understood: {stripped}")
                    components[plain(fields[1])] = fields[2]
                elif stripped and not stripped.startswith("+"):
                    raise InputError(f"{path}:{number}: component line not understood: {stripped}")
            elif section == "NETS":
                if stripped.startswith("- "):
                    name = plain(stripped.split()[1])
                    net = nets[name] = {"pins": [], "clock": False}
                    connecting = True
                    stripped = stripped.split(None, 2)[2] if len(stripped.split()) > 2 else ""
                if net is None:
                    raise InputError(f"{path}:{number}: net line outside a net: {stripped}")
                if connecting:
                    cut = re.search(r"[+;]", stripped)
                    head = stripped if cut is None else stripped[:cut.start()]
                    for instance, pin in CONNECTION.findall(head):
                        net["pins"].append((plain(instance), plain(pin)))
                    leftover = CONNECTION.sub("", head).strip()
                    if leftover:
                        raise InputError(f"{path}:{number}: net connection not understood: {leftover}")
                    if cut is not None:
                        connecting = False
                if "USE CLOCK" in stripped:
                    net["clock"] = True
    for section, found in (("COMPONENTS", components), ("NETS", nets)):
        if section not in declared:
            raise InputError(f"{path}: no {section} section")
        if declared[section] != len(found):
            raise InputError(f"{path}: {section} declares {declared[section]}, read {len(found)}")
    return components, nets


# ===========================================================================
# Classes
# ===========================================================================

def by_master_and_name(name, master, synthesized):
    if FILL_MASTER.fullmatch(master):
        if not name.startswith("FILLER_"):
            raise InputError(f"fill master {master} on instance {name}")
        return "fill"
    if SRAM_MASTER.fullmatch(master):
        return "sram"
    if SPARE_NAME.fullmatch(name):
        return "spare"
    if master == DIODE_MASTER:
        return "diode"
    if TIE_MASTER.fullmatch(master):
        return "tie"
    for pattern, kind in NAMED:
        if pattern.fullmatch(name):
            if kind == "hold":
                if DELAY_MASTER.fullmatch(master):
                    return "hold_delay"
                if BUFFER_MASTER.fullmatch(master):
                    return "hold_buffer"
            elif kind in ("trunk", "tree", "scan_enable"):
                # The trees' delay stages are delay cells
                if BUFFER_MASTER.fullmatch(master) or (kind != "trunk" and DELAY_MASTER.fullmatch(master)):
                    return kind
            elif kind in ("repair", "port", "scan_out"):
                # Hold repair may size a repair buffer up into a delay cell
                if BUFFER_MASTER.fullmatch(master) or DELAY_MASTER.fullmatch(master):
                    return kind
            elif kind == "remap":
                return kind
            elif kind == "gate_copy":
                # The clock tree shares a leaf gate's registers out among copies of it
                if CLOCK_GATE_MASTER.fullmatch(master):
                    return kind
            raise InputError(f"instance {name} of master {master} fits no class")
    if name in synthesized:
        return "synthesis"
    raise InputError(f"instance {name} of master {master} fits no class")


def pins_of(nets):
    pins = defaultdict(dict)
    for name, net in nets.items():
        for instance, pin in net["pins"]:
            pins[instance][pin] = name
    return pins


# Buffers and inverters fed from the scan_en port, through any depth
def scan_enable_tree(components, nets, pins):
    start = [name for name, net in nets.items() if ("PIN", "scan_en") in net["pins"]]
    if len(start) != 1:
        raise InputError(f"{len(start)} nets on the scan_en port")
    tree = set()
    pending = list(start)
    while pending:
        for instance, pin in nets[pending.pop()]["pins"]:
            if instance == "PIN" or pin != "A" or instance in tree:
                continue
            if not (BUFFER_MASTER.fullmatch(components[instance]) or DELAY_MASTER.fullmatch(components[instance])):
                continue
            tree.add(instance)
            pending += [net for out, net in pins[instance].items() if out in ("X", "Y")]
    return tree


# Every buffer or inverter pin on a clock net belongs to the trunk or the tree.
# A clock net is marked as one, holds the clk port, or is driven by a trunk,
# tree or clock gate cell.
def check_clock_nets(classes, nets, components):
    tree_cells = {name for name, kind in classes.items() if kind in ("trunk", "tree")}
    drivers = tree_cells | {name for name, master in components.items() if CLOCK_GATE_MASTER.fullmatch(master)}
    on_clock = set()
    for name, net in nets.items():
        clock = net["clock"] or ("PIN", "clk") in net["pins"] or any(
            instance in drivers and pin in ("X", "Y", "GCLK") for instance, pin in net["pins"])
        if not clock:
            continue
        for instance, pin in net["pins"]:
            if instance == "PIN" or pin not in ("A", "X", "Y"):
                continue
            if instance not in tree_cells and classes.get(instance) != "diode":
                raise InputError(f"{instance} ({classes.get(instance)}) on clock net {name} is no clock tree cell")
            on_clock.add(instance)
    missing = tree_cells - on_clock
    if missing:
        raise InputError(f"{len(missing)} clock tree cells on no clock net, such as {sorted(missing)[0]}")


# Hold cells from whose output an SRAM pin is reached through hold cells only
def hold_at_srams(components, classes, nets, pins):
    hold = {name for name, kind in classes.items() if kind in ("hold_delay", "hold_buffer")}
    reaches = {}

    def reach(instance, depth=0):
        if instance in reaches:
            return reaches[instance]
        if depth > 64:
            raise InputError(f"hold chain through {instance} deeper than 64 cells")
        found = False
        for out in ("X", "Y"):
            net = pins[instance].get(out)
            if net is None:
                continue
            for load, pin in nets[net]["pins"]:
                if load == "PIN" or load == instance:
                    continue
                if SRAM_MASTER.fullmatch(components[load]) or (load in hold and reach(load, depth + 1)):
                    found = True
        reaches[instance] = found
        return found

    return sum(1 for instance in hold if reach(instance))


def classify_stage(path, synthesized):
    components, nets = read_def(path)
    classes = {name: by_master_and_name(name, master, synthesized) for name, master in components.items()}
    pins = pins_of(nets)
    for instance in scan_enable_tree(components, nets, pins):
        if classes[instance] not in ("repair", "scan_enable"):
            raise InputError(f"{instance} ({classes[instance]}) in the scan_en tree is no repair or scan tree buffer")
        classes[instance] = "scan_enable"
    check_clock_nets(classes, nets, components)
    counts = Counter(classes.values())
    extra = {
        "scan_flops": sum(1 for master in components.values() if SCAN_FLOP_MASTER.fullmatch(master)),
        "clock_gates": sum(1 for master in components.values() if CLOCK_GATE_MASTER.fullmatch(master)),
        "hold_at_srams": hold_at_srams(components, classes, nets, pins),
        "synthesis_gone": sum(1 for name in synthesized if name not in components),
    }
    return counts, extra


def classify_netlist(cells):
    counts = Counter()
    for name, master in cells.items():
        if SRAM_MASTER.fullmatch(master):
            counts["sram"] += 1
        elif TIE_MASTER.fullmatch(master):
            counts["tie"] += 1
        else:
            counts["synthesis"] += 1
    extra = {"scan_flops": sum(1 for master in cells.values() if SCAN_FLOP_MASTER.fullmatch(master)),
             "clock_gates": sum(1 for master in cells.values() if CLOCK_GATE_MASTER.fullmatch(master)),
             "hold_at_srams": 0, "synthesis_gone": 0}
    return counts, extra


# ===========================================================================
# Table
# ===========================================================================

def table(columns):
    width = 30
    lines = []
    titles = [title for title, _, _ in columns]
    lines.append(f"{'Cells':<{width}}" + "".join(f"{title:>11}" for title in titles))

    def row(label, values):
        lines.append(f"{label:<{width}}" + "".join(f"{value:>11,}" for value in values))

    for key, label in ROWS:
        row(label, [counts[key] for _, counts, _ in columns])
    totals = [sum(counts[key] for key, _ in ROWS) for _, counts, _ in columns]
    row("Standard cells placed", totals)
    row("Placed without spare cells", [total - counts["spare"] for total, (_, counts, _) in zip(totals, columns)])
    row("SRAM macros", [counts["sram"] for _, counts, _ in columns])
    row("Fill cells, not counted", [counts["fill"] for _, counts, _ in columns])
    row("Scan flops among the logic", [extra["scan_flops"] for _, _, extra in columns])
    row("Clock gates, copies included", [extra["clock_gates"] for _, _, extra in columns])
    row("Hold cells before SRAM pins", [extra["hold_at_srams"] for _, _, extra in columns])
    row("Synthesis cells removed", [extra["synthesis_gone"] for _, _, extra in columns])
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Cell counts of the macro by origin, stage by stage")
    parser.add_argument("--build", default="build/acq", help="folder with synth.v and the stage DEFs")
    parser.add_argument("--stages", nargs="+", default=STAGES, help="stage DEFs to read, in flow order")
    arguments = parser.parse_args()

    paths = [os.path.join(arguments.build, "synth.v")]
    paths += [os.path.join(arguments.build, stage + ".def") for stage in arguments.stages]
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing:
        print("cell_breakdown: FAIL, missing " + " ".join(missing))
        return 1

    try:
        synthesized = read_netlist(paths[0])
        columns = [("synth",) + classify_netlist(synthesized)]
        for stage, path in zip(arguments.stages, paths[1:]):
            columns.append((stage,) + classify_stage(path, synthesized))
    except InputError as error:
        print(f"cell_breakdown: FAIL, {error}")
        return 1

    print(table(columns))
    print(f"cell_breakdown: {columns[-1][0]} places "
          f"{sum(columns[-1][1][key] for key, _ in ROWS):,} standard cells ({arguments.build})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
