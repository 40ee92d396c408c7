#!/usr/bin/env python3
# =============================================================================
# eco_cones.py: logic patch between a released and a changed netlist
# =============================================================================

import argparse
import json
import random
import re
import sys
from collections import defaultdict

# =============================================================================
# Liberty and netlists
# =============================================================================


def read_liberty(paths):
    """Pin directions and output functions of every cell."""
    cells = {}
    for path in paths:
        text = open(path).read()
        starts = [m for m in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            pins = {}
            for pin in re.finditer(r'\n\s*pin\s*\(\s*"?([\w\[\]:]+)"?\s*\)\s*\{', body):
                block = body[pin.end():pin.end() + 4000]
                direction = re.search(r'direction\s*:\s*"?(\w+)', block)
                function = re.search(r'function\s*:\s*"([^"]*)"', block)
                pins[pin.group(1)] = (direction.group(1) if direction else None,
                                      function.group(1) if function else None)
            for bus in re.finditer(r'\n\s*bus\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                block = body[bus.end():bus.end() + 400]
                direction = re.search(r'direction\s*:\s*"?(\w+)', block)
                pins[bus.group(1)] = (direction.group(1) if direction else None, None)
            sequential = bool(re.search(r'\n\s*(ff|latch|statetable)\s*\(', body))
            cells[match.group(1)] = {"pins": pins, "sequential": sequential}
    return cells


def read_netlist(path):
    """Cells of a flat netlist: name -> (master, {pin: net or [nets]})."""
    text = open(path).read()
    cells = {}
    pattern = r'^\s+(\w+)\s+(\\\S+|[\w$\[\]]+)\s*\((.*?)\);'
    for match in re.finditer(pattern, text, re.M | re.S):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {}
        for pin, net in re.findall(r'\.(\w+)\(([^()]*)\)', body):
            net = net.strip()
            if net.startswith("{"):
                pins[pin] = [bit.strip() for bit in net[1:-1].split(",")]
            elif net:
                pins[pin] = net
        cells[name] = (master, pins)
    return cells


def python_function(expression, pins):
    """A Liberty function as a Python expression over masked integers."""
    text = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"([\w\)'])\s+(?=[\w\(~])", r"\1&", text)
    for pin in sorted(pins, key=len, reverse=True):
        text = re.sub(rf"\b{pin}\b", f"v['{pin}']", text)
    return compile(f"({text}) & mask", expression, "eval")


# =============================================================================
# Design
# =============================================================================


class Design:
    def __init__(self, path, library):
        self.cells = read_netlist(path)
        self.library = library
        self.driver = {}
        self.inputs = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            if master not in library:
                raise SystemExit(f"eco_cones: {path}: no Liberty for {master} ({name})")
            inputs = {}
            for pin, net in pins.items():
                for bit_pin, bit_net in self.bits(pin, net):
                    if self.is_output(master, pin):
                        self.driver[bit_net] = (name, bit_pin)
                    else:
                        inputs[bit_pin] = bit_net
                        self.loads[bit_net].append((name, bit_pin))
            self.inputs[name] = inputs
        self.values = {}

    @staticmethod
    def bits(pin, net):
        if isinstance(net, list):
            width = len(net)
            return [(f"{pin}[{width - 1 - i}]", bit) for i, bit in enumerate(net)]
        return [(pin, net)]

    def is_output(self, master, pin):
        return self.library[master]["pins"].get(pin, (None,))[0] == "output"

    def kind(self, name):
        master = self.cells[name][0]
        if master.startswith("sg13g2_tie"):
            return "tie"
        if "lgcp" in master:
            return "gate"
        if self.library[master]["sequential"]:
            return "register"
        if not master.startswith("sg13g2_"):
            return "macro"
        return "logic"

    def registers(self):
        return [name for name in self.cells if self.kind(name) == "register"]


# =============================================================================
# Random simulation
# =============================================================================


class Simulation:
    """Both designs driven alike: ports, registers and macro outputs of one
    name get one random word, so nets of equal function get equal words."""

    def __init__(self, width, seed):
        self.width = width
        self.mask = (1 << width) - 1
        self.random = random.Random(seed)
        self.sources = {}
        self.compiled = {}

    def source(self, key):
        if key not in self.sources:
            self.sources[key] = self.random.getrandbits(self.width)
        return self.sources[key]

    def value(self, design, net):
        stack = [net]
        values = design.values
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current in ("1'b0", "1'h0"):
                values[current] = 0
            elif current in ("1'b1", "1'h1"):
                values[current] = self.mask
            elif current not in design.driver:
                values[current] = self.source(("port", current))
            else:
                name, pin = design.driver[current]
                kind = design.kind(name)
                master = design.cells[name][0]
                if kind == "tie":
                    values[current] = self.mask if pin == "L_HI" else 0
                elif kind in ("register", "macro"):
                    values[current] = self.source((kind, name, pin))
                elif kind == "gate":
                    values[current] = self.source(("clock", name, pin))
                else:
                    inputs = design.inputs[name]
                    missing = [n for n in inputs.values() if n not in values]
                    if missing:
                        stack.extend(missing)
                        continue
                    function = design.library[master]["pins"][pin][1]
                    if function is None:
                        raise SystemExit(f"eco_cones: {master}.{pin} has no function")
                    key = (master, pin)
                    if key not in self.compiled:
                        self.compiled[key] = python_function(function, inputs.keys())
                    v = {p: values[n] for p, n in inputs.items()}
                    values[current] = eval(self.compiled[key], {"v": v, "mask": self.mask})
            stack.pop()
        return values[net]


# =============================================================================
# Patch
# =============================================================================


def enable_of(design, simulation, name):
    """The clock and, behind a clock gate, the enable word of a register."""
    clock = design.inputs[name].get("CLK")
    if clock in design.driver and design.kind(design.driver[clock][0]) == "gate":
        gate = design.driver[clock][0]
        return design.inputs[gate].get("CLK"), design.inputs[gate]["GATE"]
    return clock, None


def tcl_reference(ref):
    if "constant" in ref:
        return ["constant", str(ref["constant"])]
    if "new" in ref:
        return ["new", ref["new"]]
    if "port" in ref:
        return ["port", ref["port"]]
    return ["driver", ref["driver"][0], ref["driver"][1]]


def tcl_list(items):
    words = []
    for item in items:
        if isinstance(item, list):
            words.append("{" + tcl_list(item) + "}")
        elif re.fullmatch(r"[\w.$\[\]/:-]+", item) and "{" not in item and "}" not in item:
            words.append("{" + item + "}")
        else:
            raise SystemExit(f"eco_cones: name {item!r} can't be written for the layout")
    return " ".join(words)


def write_tcl(patch, path):
    cells = []
    for name, cell in sorted(patch["cells"].items()):
        pins = []
        for pin, ref in sorted(cell["pins"].items()):
            pins += [pin, tcl_reference(ref)]
        cells.append([name, cell["master"], pins])
    registers = []
    for entry in patch["new_registers"]:
        enable = tcl_reference(entry["enable"]) if "enable" in entry else []
        registers.append([entry["name"], entry["master"], tcl_reference(entry["data"]),
                          entry["output"], entry["clock"], enable, tcl_reference(entry["reset"])])
    reconnect = [[entry["register"], entry["pin"], tcl_reference(entry["net"])]
                 for entry in patch["reconnect"]]
    with open(path, "w") as stream:
        stream.write("# Logic patch written by scripts/eco_cones.py\n")
        stream.write(f"set eco_cells {{{tcl_list(cells)}}}\n")
        stream.write(f"set eco_registers {{{tcl_list(registers)}}}\n")
        stream.write(f"set eco_reconnect {{{tcl_list(reconnect)}}}\n")


def verilog_name(name):
    """A net or cell name as Verilog writes it."""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name.lstrip("\\") + " "


def write_netlist(released, patch, source, path):
    """The released netlist with the patch: new cells and registers, the
    changed registers' data pins moved, and logic left unread removed."""
    prefix = "eco_"
    new_nets = set()
    constants = set()

    def net_of(ref):
        if "constant" in ref:
            constants.add(ref["constant"])
            return f"{prefix}tie_{ref['constant']}"
        if "new" in ref:
            name = prefix + ref["new"].lstrip("\\")
            new_nets.add(name)
            return name
        return ref["released"]

    cells = []
    for name, cell in sorted(patch["cells"].items()):
        pins = {pin: net_of(ref) for pin, ref in cell["pins"].items()}
        cells.append((prefix + name.lstrip("\\"), cell["master"], pins))
    for entry in patch["new_registers"]:
        output = net_of({"new": entry["output"]})
        data = net_of(entry["data"])
        if "enable" in entry:
            hold = f"{prefix}hold_{entry['name'].lstrip(chr(92))}_net"
            new_nets.add(hold)
            cells.append((f"{prefix}hold_{entry['name'].lstrip(chr(92))}", "sg13g2_mux2_1",
                          {"A0": output, "A1": data, "S": net_of(entry["enable"]), "X": hold}))
            data = hold
        cells.append((entry["name"].lstrip("\\"), entry["master"],
                      {"Q": output, "CLK": entry["clock"], "D": data, "RESET_B": net_of(entry["reset"])}))
    for value in sorted(constants):
        master, pin = ("sg13g2_tiehi", "L_HI") if value else ("sg13g2_tielo", "L_LO")
        cells.append((f"{prefix}tie_cell_{value}", master, {pin: f"{prefix}tie_{value}"}))
        new_nets.add(f"{prefix}tie_{value}")

    # Data pins that move, and the cells that then drive nothing
    moved = {}
    for entry in patch["reconnect"]:
        moved[(entry["register"], entry["pin"])] = net_of(entry["net"])
    loads = {net: list(pins) for net, pins in released.loads.items()}
    orphans = []
    for (name, pin), _ in moved.items():
        old = released.inputs[name][pin]
        loads[old] = [load for load in loads[old] if load != (name, pin)]
        orphans.append(old)
    removed = set()
    while orphans:
        net = orphans.pop()
        if loads.get(net) or net not in released.driver:
            continue
        name, _ = released.driver[net]
        if name in removed or released.kind(name) != "logic":
            continue
        removed.add(name)
        for input_pin, input_net in released.inputs[name].items():
            loads[input_net] = [load for load in loads[input_net] if load[0] != name]
            orphans.append(input_net)
    gone_nets = {net for net, (name, _) in released.driver.items() if name in removed}

    text = open(source).read()
    pattern = r'^\s+(\w+)\s+(\\\S+|[\w$\[\]]+)\s*\((.*?)\);\n'
    pieces = []
    last = 0
    for match in re.finditer(pattern, text, re.M | re.S):
        master, name = match.group(1), match.group(2)
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pieces.append(text[last:match.start()])
        block = match.group(0)
        if name in removed:
            block = ""
        for (register, pin), net in moved.items():
            if register == name:
                block, count = re.subn(rf"\.{pin}\([^()]*\)", f".{pin}({verilog_name(net)})", block)
                if count != 1:
                    raise SystemExit(f"eco_cones: {name}/{pin} not found in {source}")
        pieces.append(block)
        last = match.end()
    body = "".join(pieces) + text[last:]
    for net in gone_nets:
        body = body.replace(f"  wire {verilog_name(net)};\n", "")

    lines = [f"  wire {verilog_name(net)};" for net in sorted(new_nets)]
    for name, master, pins in cells:
        connections = ",\n".join(f"    .{pin}({verilog_name(net)})" for pin, net in sorted(pins.items()))
        lines.append(f"  {master} {verilog_name(name)}(\n{connections}\n  );")
    end = body.rindex("endmodule")
    body = body[:end] + "\n".join(lines) + "\n" + body[end:]
    header = "/* released netlist with the ECO's patch, written by scripts/eco_cones.py */\n"
    with open(path, "w") as stream:
        stream.write(header + body)
    print(f"eco_cones: netlist with {len(cells)} new cells, {len(removed)} removed")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="netlist of the released layout's synthesis")
    parser.add_argument("--changed", required=True, help="netlist of the changed RTL's synthesis")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=65536, help="random patterns")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True, help="patch as JSON")
    parser.add_argument("--tcl", required=True, help="patch as Tcl lists for the layout")
    parser.add_argument("--netlist", required=True,
                        help="the released netlist with the patch, in the changed netlist's cells")
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    released = Design(args.released, library)
    changed = Design(args.changed, library)
    simulation = Simulation(args.width, args.seed)

    # Words of every released net, for cut points
    by_value = {}
    for net in list(released.driver) + [n for n in released.loads if n not in released.driver]:
        value = simulation.value(released, net)
        by_value.setdefault(value, net)

    def released_word(name, pin):
        net = released.inputs[name].get(pin)
        return None if net is None else simulation.value(released, net)

    # Registers whose next state differs, and new ones. A clock gate's enable
    # counts into the next state, since synthesis may group enables anew.
    def next_state(design, name):
        data = simulation.value(design, design.inputs[name]["D"])
        clock = design.inputs[name].get("CLK")
        if clock in design.driver and design.kind(design.driver[clock][0]) == "gate":
            gate = design.inputs[design.driver[clock][0]]
            enable = simulation.value(design, gate["GATE"]) | simulation.value(design, gate["SCE"])
            hold = simulation.source(("register", name, "Q"))
            return (data & enable) | (hold & ~enable & simulation.mask)
        return data

    new_registers = []
    changed_registers = []
    for name in changed.registers():
        if name not in released.cells:
            new_registers.append(name)
        elif next_state(changed, name) != next_state(released, name):
            changed_registers.append(name)
    gone = [name for name in released.registers() if name not in changed.cells]

    # Macro inputs and output ports must stay as they were
    for name, (master, pins) in changed.cells.items():
        if changed.kind(name) != "macro":
            continue
        for pin, net in changed.inputs[name].items():
            if simulation.value(changed, net) != released_word(name, pin):
                raise SystemExit(f"eco_cones: macro pin {name}/{pin} changes; not handled")

    # Cones, cut where a released net has the same word
    cells = {}
    new_nets = set()

    def released_source(net):
        """The released net's first driver that is no buffer, or its port."""
        while net in released.driver:
            name, pin = released.driver[net]
            master = released.cells[name][0]
            if released.kind(name) == "tie":
                return {"constant": 1 if pin == "L_HI" else 0}
            function = library[master]["pins"][pin][1]
            if released.kind(name) == "logic" and function in released.inputs[name]:
                net = released.inputs[name][function]
                continue
            return {"released": net, "driver": [name, pin]}
        if net in ("1'b0", "1'h0", "1'b1", "1'h1"):
            return {"constant": 1 if net.endswith("1") else 0}
        return {"released": net, "port": net}

    def constant_of(net):
        """1 or 0 where the changed netlist ties the net, else None."""
        if net in ("1'b0", "1'h0", "1'b1", "1'h1"):
            return 1 if net.endswith("1") else 0
        if net in changed.driver and changed.kind(changed.driver[net][0]) == "tie":
            return 1 if changed.driver[net][1] == "L_HI" else 0
        return None

    def reference(net):
        constant = constant_of(net)
        if constant is not None:
            return {"constant": constant}
        word = simulation.value(changed, net)
        if word in by_value and word not in (0, simulation.mask):
            return released_source(by_value[word])
        if net in changed.driver:
            name, pin = changed.driver[net]
            if name in new_registers:
                new_nets.add(net)
                return {"new": net}
            if changed.kind(name) != "logic":
                raise SystemExit(f"eco_cones: no released net for {net} from {name}/{pin}")
            if name not in cells:
                cells[name] = None
                master = changed.cells[name][0]
                connections = {}
                for input_pin, input_net in changed.inputs[name].items():
                    connections[input_pin] = reference(input_net)
                output_pin = pin
                connections[output_pin] = {"new": net}
                cells[name] = {"master": master, "pins": connections}
            new_nets.add(net)
            return {"new": net}
        raise SystemExit(f"eco_cones: {net} has no driver and no released twin")

    sys.setrecursionlimit(100000)
    reconnect = []
    for name in changed_registers:
        reconnect.append({"register": name, "pin": "D", "net": reference(changed.inputs[name]["D"])})

    registers = []
    for name in new_registers:
        master, pins = changed.cells[name]
        clock, enable = enable_of(changed, simulation, name)
        entry = {"name": name, "master": master, "data": reference(changed.inputs[name]["D"]),
                 "output": pins["Q"], "reset": reference(changed.inputs[name]["RESET_B"])}
        if clock is None or (clock in changed.driver):
            raise SystemExit(f"eco_cones: {name} is clocked by {clock}, not by a port")
        entry["clock"] = clock
        if enable is not None:
            entry["enable"] = reference(enable)
        registers.append(entry)
        new_nets.add(pins["Q"])

    def plain(value):
        """Names as the layout database spells them, without escapes."""
        if isinstance(value, dict):
            return {key: plain(item) for key, item in value.items()}
        if isinstance(value, list):
            return [plain(item) for item in value]
        if isinstance(value, str) and value.startswith("\\"):
            return value[1:]
        return value

    patch = {
        "released": args.released,
        "changed": args.changed,
        "patterns": args.width,
        "changed_registers": changed_registers,
        "new_registers": registers,
        "removed_registers": gone,
        "cells": cells,
        "reconnect": reconnect,
    }
    with open(args.out, "w") as stream:
        json.dump(plain(patch), stream, indent=1, sort_keys=True)
    write_tcl(plain(patch), args.tcl)
    write_netlist(released, patch, args.released, args.netlist)
    kinds = defaultdict(int)
    for cell in cells.values():
        kinds[cell["master"]] += 1
    print(f"eco_cones: {len(changed_registers)} registers change their next state, "
          f"{len(registers)} are new, {len(gone)} go; {len(cells)} logic cells "
          f"({', '.join(f'{n} {m}' for m, n in sorted(kinds.items()))})")
    for name in changed_registers:
        print(f"eco_cones: changed {name}")
    for entry in registers:
        print(f"eco_cones: new {entry['name']}" + (" behind an enable" if "enable" in entry else ""))


if __name__ == "__main__":
    main()
