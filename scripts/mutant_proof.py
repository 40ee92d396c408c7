#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# mutant_proof.py: proof of one RTL mutant against the design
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
GATE_CELL = "sg13g2_slgcp_1"
MEMORY_PREFIX = "RM_IHPSG13_1P_"
FLOP_TYPES = ("$dff", "$dffe")

# Pins of the kit's single-port memories
MEMORY_PINS = {
    "RM_IHPSG13_1P_256x64_c2_bm_bist": 8,
    "RM_IHPSG13_1P_512x64_c2_bm_bist": 9,
}

BOXES = """(* blackbox *)
module sg13g2_slgcp_1(output GCLK, input CLK, input GATE, input SCE);
endmodule
"""

MEMORY_BOX = """(* blackbox *)
module {name}(input A_CLK, input A_MEN, input A_WEN, input A_REN, input [{top}:0] A_ADDR,
  input [63:0] A_DIN, input A_DLY, output [63:0] A_DOUT, input [63:0] A_BM, input A_BIST_CLK,
  input A_BIST_EN, input A_BIST_MEN, input A_BIST_WEN, input A_BIST_REN,
  input [{top}:0] A_BIST_ADDR, input [63:0] A_BIST_DIN, input [63:0] A_BIST_BM);
endmodule
"""


def fail(message):
    print(f"mutant proof: ERROR: {message}")
    sys.exit(3)


def binary(value):
    return format(value, "032b")


def number(value):
    return int(value, 2) if isinstance(value, str) else int(value)


def run(command, log, cwd=None, timeout=None):
    with open(log, "w") as handle:
        handle.write("$ " + " ".join(command) + "\n")
        handle.flush()
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd,
                                timeout=timeout, env=dict(os.environ, TMPDIR="/tmp"))
    return result.returncode


# ---------------------------------------------------------------------------
# Mutated copy of the RTL
# ---------------------------------------------------------------------------

def write_mutant(spec, files, folder):
    os.makedirs(folder, exist_ok=True)
    copied = []
    for name in files:
        target = os.path.join(folder, os.path.basename(name))
        shutil.copyfile(os.path.join(ROOT, name), target)
        copied.append(target)

    target = os.path.join(folder, os.path.basename(spec["file"]))
    with open(target) as handle:
        lines = handle.read().split("\n")
    index = spec["line"] - 1
    if index >= len(lines) or lines[index].count(spec["text"]) != 1:
        fail(f"{spec['file']} line {spec['line']} does not hold '{spec['text']}' exactly once")
    lines[index] = lines[index].replace(spec["text"], spec["mutant"])
    with open(target, "w") as handle:
        handle.write("\n".join(lines))
    return copied


def elaborate(sources, top, boxes, json_out, log):
    script = (f"read_verilog -sv -lib {boxes}; "
              f"read_slang --top {top} --single-unit --ignore-timing --ignore-assertions "
              + " ".join(sources) + "; "
              f"hierarchy -top {top}; proc -norom; flatten; memory_map; opt_expr -mux_undef -mux_bool; opt_clean; check -assert; "
              f"write_json {json_out}")
    if run(["yosys", "-q", "-p", script], log) != 0:
        fail(f"elaboration failed, see {log}")


# ---------------------------------------------------------------------------
# Clock gates to enables, memories to ports
# ---------------------------------------------------------------------------

class Netlist:
    def __init__(self, path, top):
        with open(path) as handle:
            self.data = json.load(handle)
        self.module = self.data["modules"][top]
        self.cells = self.module["cells"]
        self.ports = self.module["ports"]
        self.next_bit = 1 + max(bit for net in self.module["netnames"].values()
                                for bit in net["bits"] if isinstance(bit, int))

    def new_bit(self, name):
        bit = self.next_bit
        self.next_bit += 1
        self.module["netnames"][name] = {"hide_name": 0, "bits": [bit], "attributes": {}}
        return bit

    def add_cell(self, name, kind, a, b, y):
        self.cells[name] = {
            "hide_name": 0, "type": kind, "attributes": {},
            "parameters": {"A_SIGNED": binary(0), "B_SIGNED": binary(0), "A_WIDTH": binary(1),
                           "B_WIDTH": binary(1), "Y_WIDTH": binary(1)},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": [a], "B": [b], "Y": [y]},
        }

    def save(self, path):
        with open(path, "w") as handle:
            json.dump(self.data, handle)


def flatten_gates(netlist, clock_bit):
    gates = {}
    for name, cell in list(netlist.cells.items()):
        if cell["type"] != GATE_CELL:
            continue
        pins = cell["connections"]
        if pins["CLK"] != [clock_bit]:
            fail(f"clock gate {name} is not on the top clock")
        enable = netlist.new_bit(f"proof_gate_enable.{name}")
        netlist.add_cell(f"proof_gate_or.{name}", "$or", pins["GATE"][0], pins["SCE"][0], enable)
        gates[pins["GCLK"][0]] = enable
        del netlist.cells[name]

    flops = 0
    for name, cell in list(netlist.cells.items()):
        kind = cell["type"]
        if "CLK" not in cell["connections"] or kind.startswith(MEMORY_PREFIX):
            continue
        if kind not in FLOP_TYPES or number(cell["parameters"]["CLK_POLARITY"]) != 1:
            fail(f"cell {name} of type {kind} is not a rising-edge flop")
        clock = cell["connections"]["CLK"]
        if clock == [clock_bit]:
            flops += 1
            continue
        if len(clock) != 1 or clock[0] not in gates:
            fail(f"flop {name} has a clock that is neither the top clock nor a gated one")
        enable = gates[clock[0]]
        cell["connections"]["CLK"] = [clock_bit]
        if kind == "$dff":
            cell["type"] = "$dffe"
            cell["parameters"]["EN_POLARITY"] = binary(1)
            cell["port_directions"]["EN"] = "input"
            cell["connections"]["EN"] = [enable]
        else:
            if number(cell["parameters"]["EN_POLARITY"]) != 1:
                fail(f"flop {name} has an active-low enable")
            both = netlist.new_bit(f"proof_gate_and.{name}")
            netlist.add_cell(f"proof_gate_and_cell.{name}", "$and", cell["connections"]["EN"][0], enable, both)
            cell["connections"]["EN"] = [both]
        flops += 1
    return len(gates), flops


def safe(name):
    return re.sub(r"[^A-Za-z0-9_]", "_", name)


def expose_memories(netlist, clock_bit):
    memories = {}
    for name, cell in list(netlist.cells.items()):
        if not cell["type"].startswith(MEMORY_PREFIX):
            continue
        if cell["type"] not in MEMORY_PINS:
            fail(f"memory {name} of type {cell['type']} is unknown")
        if cell["connections"]["A_CLK"] != [clock_bit]:
            fail(f"memory {name} is not on the top clock")
        label = safe(name)
        pins = {}
        for pin, bits in cell["connections"].items():
            if pin == "A_CLK":
                continue
            port = f"mem_{label}_{pin}"
            if cell["port_directions"][pin] == "output":
                netlist.ports[port] = {"direction": "input", "bits": bits}
            else:
                netlist.ports[port] = {"direction": "output", "bits": bits}
            pins[pin] = len(bits)
        memories[label] = pins
        del netlist.cells[name]
    return memories


# ---------------------------------------------------------------------------
# Shared structure
# ---------------------------------------------------------------------------

# The two gate-level copies are joined into one module. Flops of the same
# name are first taken as equal, the mutant's gates are hashed onto the
# design's, and a pair whose next states do not hash together is split
# again, until no pair splits. Every pair left starts at zero and has the
# same next-state gates, so it is equal in every cycle, and only the
# mutant's own cone is left to the search.

def bit_names(module):
    names = {}
    for name, net in sorted(module["netnames"].items(), key=lambda item: item[1].get("hide_name", 0)):
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int) and bit not in names:
                names[bit] = f"{name}[{index}]"
    return names


def combinational_order(cells):
    drivers = {}
    for name, cell in cells.items():
        if cell["type"] == "$_DFF_P_":
            continue
        for pin, direction in cell["port_directions"].items():
            if direction == "output":
                for bit in cell["connections"][pin]:
                    drivers[bit] = name
    order = []
    state = {}
    for start in cells:
        if cell_is_flop(cells[start]) or start in state:
            continue
        stack = [(start, False)]
        while stack:
            name, done = stack.pop()
            if done:
                state[name] = 2
                order.append(name)
                continue
            if state.get(name):
                continue
            state[name] = 1
            stack.append((name, True))
            cell = cells[name]
            for pin, direction in cell["port_directions"].items():
                if direction != "input":
                    continue
                for bit in cell["connections"][pin]:
                    driver = drivers.get(bit)
                    if driver is not None and not state.get(driver):
                        stack.append((driver, False))
    return order


def cell_is_flop(cell):
    return cell["type"] == "$_DFF_P_"


def key_of(cell, inputs):
    parameters = tuple(sorted((k, str(v)) for k, v in cell["parameters"].items()))
    return (cell["type"], parameters, inputs)


# Mutant flops paired with the design's by the name of their output, and
# the design's flops by that name
def flop_pairs(design, mutant):
    design_names = bit_names(design)
    mutant_names = bit_names(mutant)
    design_flops = {}
    for name, cell in design["cells"].items():
        if cell_is_flop(cell):
            design_flops[design_names[cell["connections"]["Q"][0]]] = name
    pairs = {}
    for name, cell in mutant["cells"].items():
        if cell_is_flop(cell):
            label = mutant_names[cell["connections"]["Q"][0]]
            if label in design_flops:
                pairs[name] = design_flops[label]
    return pairs, design_flops


# Hash of the design's gates by their inputs, with its own duplicates
# folded, so that a mutant gate always finds the one that is used
def gate_table(design_cells):
    canonical = {}

    def canon(bit):
        return canonical.get(bit, bit)

    table = {}
    for name in combinational_order(design_cells):
        cell = design_cells[name]
        inputs = tuple((pin, tuple(canon(bit) for bit in cell["connections"][pin]))
                       for pin in sorted(cell["port_directions"]) if cell["port_directions"][pin] == "input")
        key = key_of(cell, inputs)
        if key in table:
            first = design_cells[table[key]]
            for pin, direction in cell["port_directions"].items():
                if direction == "output":
                    for bit, kept in zip(cell["connections"][pin], first["connections"][pin]):
                        canonical[bit] = canon(kept)
        else:
            table[key] = name
    return table, canonical


def join(design, mutant, offset, forced=None):
    design_cells = design["cells"]
    mutant_cells = mutant["cells"]
    mutant_names = bit_names(mutant)
    pairs, design_flops = flop_pairs(design, mutant)
    table, canonical = gate_table(design_cells)

    def canon(bit):
        return canonical.get(bit, bit)

    # Forced join: every pair outside the listed flops is taken as equal
    # once and for all, and each pair whose next states then differ becomes
    # an obligation that the search must show never to differ
    if forced is not None:
        pairs = {name: partner for name, partner in pairs.items()
                 if design_cells[partner]["connections"]["Q"][0] not in forced}

    inputs_map = {}
    for port, data in mutant["ports"].items():
        if data["direction"] == "input":
            for bit, design_bit in zip(data["bits"], design["ports"][port]["bits"]):
                inputs_map[bit] = design_bit

    order = combinational_order(mutant_cells)
    rounds = 0
    while True:
        rounds += 1
        mapping = dict(inputs_map)
        for name, partner in pairs.items():
            mapping[mutant_cells[name]["connections"]["Q"][0]] = design_cells[partner]["connections"]["Q"][0]
        merged = set()
        for name in order:
            cell = mutant_cells[name]
            inputs = []
            known = True
            for pin in sorted(cell["port_directions"]):
                if cell["port_directions"][pin] != "input":
                    continue
                bits = []
                for bit in cell["connections"][pin]:
                    if isinstance(bit, str):
                        bits.append(bit)
                    elif bit in mapping:
                        bits.append(mapping[bit])
                    else:
                        known = False
                        break
                if not known:
                    break
                inputs.append((pin, tuple(bits)))
            if not known:
                continue
            partner = table.get(key_of(cell, tuple(inputs)))
            if partner is None:
                continue
            for pin, direction in cell["port_directions"].items():
                if direction == "output":
                    for bit, design_bit in zip(cell["connections"][pin], design_cells[partner]["connections"][pin]):
                        mapping[bit] = design_bit
            merged.add(name)
        split = [name for name, partner in pairs.items()
                 if mapping.get(mutant_cells[name]["connections"]["D"][0])
                 != canon(design_cells[partner]["connections"]["D"][0])]
        if not split or forced is not None:
            break
        for name in split:
            del pairs[name]

    # Mutant gates and flops that stay, on the design's bits where shared
    def place(bit):
        if isinstance(bit, str):
            return bit
        return mapping.get(bit, bit + offset)

    kept = {}
    for name, cell in mutant_cells.items():
        if name in merged or name in pairs:
            continue
        copy = json.loads(json.dumps(cell))
        for pin in copy["connections"]:
            copy["connections"][pin] = [place(bit) for bit in copy["connections"][pin]]
        kept[f"mutant.{name}"] = copy
    outputs = {port: [place(bit) for bit in data["bits"]]
               for port, data in mutant["ports"].items() if data["direction"] == "output"}
    split_flops = sorted(mutant_names[mutant_cells[name]["connections"]["Q"][0]]
                         for name, cell in mutant_cells.items() if cell_is_flop(cell) and name not in pairs)

    # Flops of one name that did not stay shared, and the mutant's own nets
    split_pairs = []
    for name, cell in mutant_cells.items():
        if cell_is_flop(cell) and name not in pairs:
            label = mutant_names[cell["connections"]["Q"][0]]
            if label in design_flops:
                design_bit = design_cells[design_flops[label]]["connections"]["Q"][0]
                split_pairs.append((label, design_bit, place(cell["connections"]["Q"][0])))
    mutant_nets = {name: [place(bit) for bit in net["bits"]]
                   for name, net in mutant["netnames"].items() if not net.get("hide_name")}
    obligations = []
    if forced is not None:
        for name in split:
            partner = design_cells[pairs[name]]
            obligations.append((mutant_names[mutant_cells[name]["connections"]["Q"][0]],
                                canon(partner["connections"]["D"][0]),
                                place(mutant_cells[name]["connections"]["D"][0])))
    return kept, outputs, split_flops, rounds, sorted(split_pairs), mutant_nets, obligations


# Guarded join. A listed net, a flop or a gate output, may differ between
# the copies, but must be equal whenever its condition holds, and the miter
# proves that with the rest. A mutant flop whose next state hashes onto the
# design's, once every listed net in its cone is read as the design's, takes the design's next
# state while the conditions of those flops hold, and its own otherwise.
# Under the proved conditions that choice changes no value, so the proof
# stays sound, while equal data paths such as multipliers are no longer
# compared by the search. Where a flop's next state is its enable mux, the
# enable and the data are chosen apart.

def join_guarded(design, mutant, offset, guard_of, next_bit):
    design_cells = design["cells"]
    mutant_cells = mutant["cells"]
    mutant_names = bit_names(mutant)
    pairs, _ = flop_pairs(design, mutant)
    table, canonical = gate_table(design_cells)

    def canon(bit):
        return canonical.get(bit, bit)

    design_drivers = {}
    for name, cell in design_cells.items():
        if cell["type"] == "$_MUX_":
            design_drivers[cell["connections"]["Y"][0]] = cell
    mutant_drivers = {}
    for name, cell in mutant_cells.items():
        if cell["type"] == "$_MUX_":
            mutant_drivers[cell["connections"]["Y"][0]] = cell

    inputs_map = {}
    for port, data in mutant["ports"].items():
        if data["direction"] == "input":
            for bit, design_bit in zip(data["bits"], design["ports"][port]["bits"]):
                inputs_map[bit] = design_bit

    def q_of(cells, name):
        return cells[name]["connections"]["Q"][0]

    guarded = {}
    for name, partner in pairs.items():
        gid = guard_of.get(q_of(design_cells, partner))
        if gid is not None:
            guarded[name] = gid

    # Listed gate outputs, by name, on the design's bits
    flop_bits = {q_of(mutant_cells, name) for name in pairs}
    guarded_nets = {}
    for name, net in design["netnames"].items():
        if name not in mutant["netnames"]:
            continue
        for design_bit, mutant_bit in zip(net["bits"], mutant["netnames"][name]["bits"]):
            if (isinstance(design_bit, int) and isinstance(mutant_bit, int) and design_bit in guard_of
                    and mutant_bit not in flop_bits and mutant_bit not in inputs_map):
                guarded_nets[mutant_bit] = (design_bit, guard_of[design_bit])

    # One hashing pass. With assumed set, listed flops that are split are
    # read as the design's, and each bit carries the set of conditions
    # (bit k for condition k) under which that reading holds.
    order = combinational_order(mutant_cells)

    def hash_pass(shared, assumed):
        mapping = dict(inputs_map)
        masks = {}
        for name, partner in shared.items():
            mapping[q_of(mutant_cells, name)] = q_of(design_cells, partner)
        fixed = set()
        if assumed:
            for name, gid in guarded.items():
                if name not in shared:
                    bit = q_of(mutant_cells, name)
                    mapping[bit] = q_of(design_cells, pairs[name])
                    masks[bit] = (1 << gid) if gid else 0
            for bit, (design_bit, gid) in guarded_nets.items():
                mapping[bit] = canon(design_bit)
                masks[bit] = (1 << gid) if gid else 0
                fixed.add(bit)
        merged = set()
        for name in order:
            cell = mutant_cells[name]
            inputs = []
            mask = 0
            known = True
            for pin in sorted(cell["port_directions"]):
                if cell["port_directions"][pin] != "input":
                    continue
                bits = []
                for bit in cell["connections"][pin]:
                    if isinstance(bit, str):
                        bits.append(bit)
                    elif bit in mapping:
                        bits.append(mapping[bit])
                        mask |= masks.get(bit, 0)
                    else:
                        known = False
                        break
                if not known:
                    break
                inputs.append((pin, tuple(bits)))
            if not known:
                continue
            partner = table.get(key_of(cell, tuple(inputs)))
            if partner is None:
                continue
            for pin, direction in cell["port_directions"].items():
                if direction == "output":
                    for bit, design_bit in zip(cell["connections"][pin], design_cells[partner]["connections"][pin]):
                        if bit in fixed:
                            continue
                        mapping[bit] = design_bit
                        if mask:
                            masks[bit] = mask
            merged.add(name)
        return mapping, masks, merged

    def mapped(mapping, bit):
        return bit if isinstance(bit, str) else mapping.get(bit)

    def design_bit(bit):
        return bit if isinstance(bit, str) else canon(bit)

    # Pairs stay shared while their next states hash together with no
    # condition, the listed flops being read as the design's
    shared = dict(pairs)
    rounds = 0
    while True:
        rounds += 1
        mapping, masks, _ = hash_pass(shared, True)
        split = []
        for name, partner in shared.items():
            data = mutant_cells[name]["connections"]["D"][0]
            if (mapped(mapping, data) != design_bit(design_cells[partner]["connections"]["D"][0])
                    or masks.get(data, 0)):
                split.append(name)
        if not split:
            break
        for name in split:
            del shared[name]

    real, _, merged = hash_pass(shared, False)
    assumed, masks, _ = hash_pass(shared, True)

    def place(bit):
        if isinstance(bit, str):
            return bit
        return real.get(bit, bit + offset)

    # Choice cells, on new bits
    added = {}
    counter = [next_bit]
    guard_bits = {}
    and_bits = {}

    def new_bit():
        counter[0] += 1
        return counter[0] - 1

    def guard_bit(gid):
        if gid not in guard_bits:
            guard_bits[gid] = new_bit()
        return guard_bits[gid]

    def condition(mask):
        if mask not in and_bits:
            ids = [k for k in range(mask.bit_length()) if mask >> k & 1]
            bit = guard_bit(ids[0])
            for gid in ids[1:]:
                out = new_bit()
                added[f"proof_guard_and.{len(added)}"] = gate("$_AND_", {"A": bit, "B": guard_bit(gid)}, out)
                bit = out
            and_bits[mask] = bit
        return and_bits[mask]

    def choose(mutant_bit, design_value):
        # design_value when the conditions of the cone hold, else the mutant's own
        if mapped(assumed, mutant_bit) != design_value:
            return place(mutant_bit), False
        mask = masks.get(mutant_bit, 0) if not isinstance(mutant_bit, str) else 0
        if not mask:
            return design_value, True
        out = new_bit()
        added[f"proof_guard_mux.{len(added)}"] = gate(
            "$_MUX_", {"A": place(mutant_bit), "B": design_value, "S": condition(mask)}, out)
        return out, True

    chosen = {}
    whole = 0
    apart = 0
    unresolved = []
    for name, cell in mutant_cells.items():
        if not cell_is_flop(cell) or name in shared or name not in pairs:
            continue
        partner = design_cells[pairs[name]]
        data = cell["connections"]["D"][0]
        own = cell["connections"]["Q"][0]
        mutant_mux = mutant_drivers.get(data)
        design_mux = design_drivers.get(partner["connections"]["D"][0])
        if (mutant_mux is not None and design_mux is not None
                and mutant_mux["connections"]["A"] == [own]
                and design_mux["connections"]["A"] == partner["connections"]["Q"]):
            enable, enable_done = choose(mutant_mux["connections"]["S"][0],
                                         design_bit(design_mux["connections"]["S"][0]))
            value, value_done = choose(mutant_mux["connections"]["B"][0],
                                       design_bit(design_mux["connections"]["B"][0]))
            if enable_done or value_done:
                out = new_bit()
                added[f"proof_guard_mux.{len(added)}"] = gate(
                    "$_MUX_", {"A": place(own), "B": value, "S": enable}, out)
                chosen[name] = out
                apart += 1
                continue
        value, done = choose(data, design_bit(partner["connections"]["D"][0]))
        if done:
            chosen[name] = value
            whole += 1
        else:
            unresolved.append(mutant_names[own])

    kept = {}
    for name, cell in mutant_cells.items():
        if name in merged or name in shared:
            continue
        copy = json.loads(json.dumps(cell))
        for pin in copy["connections"]:
            copy["connections"][pin] = [place(bit) for bit in copy["connections"][pin]]
        if name in chosen:
            copy["connections"]["D"] = [chosen[name]]
        kept[f"mutant.{name}"] = copy
    kept.update(added)
    outputs = {port: [place(bit) for bit in data["bits"]]
               for port, data in mutant["ports"].items() if data["direction"] == "output"}

    # Split pairs, with their condition where listed
    split_pairs = []
    conditional = []
    for name, cell in mutant_cells.items():
        if cell_is_flop(cell) and name in pairs and name not in shared:
            label = mutant_names[cell["connections"]["Q"][0]]
            entry = (label, q_of(design_cells, pairs[name]), place(cell["connections"]["Q"][0]))
            if name in guarded:
                conditional.append((guarded[name],) + entry)
            else:
                split_pairs.append(entry)
    for bit, (design_bit, gid) in guarded_nets.items():
        if bit not in real:
            conditional.append((gid, mutant_names.get(bit, str(bit)), design_bit, place(bit)))
    split_flops = sorted(mutant_names[cell["connections"]["Q"][0]] for name, cell in mutant_cells.items()
                         if cell_is_flop(cell) and name not in shared)
    mutant_nets = {name: [place(bit) for bit in net["bits"]]
                   for name, net in mutant["netnames"].items() if not net.get("hide_name")}
    report = {"rounds": rounds, "whole": whole, "apart": apart, "unresolved": sorted(unresolved),
              "guard_bits": guard_bits, "next_bit": counter[0]}
    return kept, outputs, split_flops, sorted(split_pairs), sorted(conditional), mutant_nets, report


def gate(kind, inputs, out):
    directions = {pin: "input" for pin in inputs}
    directions["Y"] = "output"
    connections = {pin: [bit] for pin, bit in inputs.items()}
    connections["Y"] = [out]
    return {"hide_name": 0, "type": kind, "attributes": {}, "parameters": {},
            "port_directions": directions, "connections": connections}


def expand_names(module, names):
    found = []
    for name in names:
        if name.endswith("*"):
            matches = [net for net, data in module["netnames"].items()
                       if net.startswith(name[:-1]) and not data.get("hide_name")]
            if not matches:
                fail(f"no net of the design starts with {name[:-1]}")
            found += matches
        elif name in module["netnames"]:
            found.append(name)
        else:
            fail(f"net {name} is not in the design")
    return found


def guard_table(design, entries):
    # Each listed net, or each entry of it, with the index of its condition.
    # Condition 0 is "always".
    conditions = ["1'b1"]
    guard_of = {}
    for entry in entries:
        width = entry.get("width")
        when = " ".join(entry.get("when", "1'b1").split())
        for name in expand_names(design, entry["nets"]):
            bits = design["netnames"][name]["bits"]
            step = width or len(bits)
            if len(bits) % step:
                fail(f"net {name} of {len(bits)} bits is not a whole number of entries of {step}")
            for index in range(len(bits) // step):
                text = when.replace("{entry}", str(index))
                if text not in conditions:
                    conditions.append(text)
                for bit in bits[index * step:(index + 1) * step]:
                    if isinstance(bit, int):
                        guard_of[bit] = conditions.index(text)
    return conditions, guard_of


def joined_module(design_path, mutant_path, top, out_path, cuts, probes, unequal, force, guards=None):
    with open(design_path) as handle:
        design_data = json.load(handle)
    with open(mutant_path) as handle:
        mutant_data = json.load(handle)
    design = design_data["modules"][f"{top}_design"]
    mutant = mutant_data["modules"][f"{top}_mutant"]
    offset = 1 + max(bit for module in (design, mutant) for net in module["netnames"].values()
                     for bit in net["bits"] if isinstance(bit, int))
    unequal = expand_names(design, unequal)
    forced = None
    if force:
        forced = set()
        for name in unequal:
            forced.update(design["netnames"][name]["bits"])
    conditional = []
    report = None
    if guards:
        conditions, guard_of = guard_table(design, guards)
        kept, outputs, split_flops, split_pairs, conditional, mutant_nets, report = join_guarded(
            design, mutant, offset, guard_of, offset * 3)
        rounds = report["rounds"]
        obligations = []
        report["conditions"] = conditions
    else:
        kept, outputs, split_flops, rounds, split_pairs, mutant_nets, obligations = join(design, mutant, offset, forced)

    module = {"attributes": {}, "ports": {}, "cells": dict(design["cells"]), "netnames": {}}
    module["cells"].update(kept)
    for port, data in design["ports"].items():
        if data["direction"] == "input":
            module["ports"][port] = data
        else:
            module["ports"][f"design_{port}"] = data
            module["ports"][f"mutant_{port}"] = {"direction": "output", "bits": outputs[port]}
    for name, net in design["netnames"].items():
        if not net.get("hide_name"):
            module["netnames"][name] = {"hide_name": 0, "bits": net["bits"], "attributes": {}}

    # A cut net becomes a free input that both copies read. Any proof then
    # holds for its real values too, but a difference found may be false.
    free = {}
    next_bit = offset * 2
    for name in cuts:
        if name not in design["netnames"]:
            fail(f"cut net {name} is not in the design")
        bits = []
        for bit in design["netnames"][name]["bits"]:
            if not isinstance(bit, int):
                fail(f"cut net {name} holds a constant")
            free[bit] = next_bit
            bits.append(next_bit)
            next_bit += 1
        module["ports"][f"cut_{safe(name)}"] = {"direction": "input", "bits": bits}
    for cell in module["cells"].values():
        for pin, direction in cell["port_directions"].items():
            if direction == "input":
                cell["connections"][pin] = [free.get(bit, bit) for bit in cell["connections"][pin]]
    for name, port in module["ports"].items():
        if port["direction"] == "output":
            port["bits"] = [free.get(bit, bit) for bit in port["bits"]]
    cut_ports = {f"cut_{safe(name)}": len(design["netnames"][name]["bits"]) for name in cuts}

    # Nets that an invariant reads, the design's by name and the mutant's
    # as mutant.NAME, and the split flops that the invariant holds equal
    extra_ports = {}
    for name in probes:
        if name.startswith("mutant."):
            bits = mutant_nets.get(name[len("mutant."):])
        else:
            bits = design["netnames"].get(name, {}).get("bits")
        if bits is None:
            fail(f"probe {name} is not a net of the design or the mutant")
        port = f"probe_{safe(name)}"
        module["ports"][port] = {"direction": "output", "bits": [free.get(bit, bit) for bit in bits]}
        extra_ports[port] = len(bits)
    skipped = set()
    for name in unequal:
        if name not in design["netnames"]:
            fail(f"net {name} is not in the design")
        skipped.update(design["netnames"][name]["bits"])
    held = [(design_bit, mutant_bit) for _, design_bit, mutant_bit in split_pairs if design_bit not in skipped]
    held += [(design_bit, mutant_bit) for _, design_bit, mutant_bit in obligations]
    if held:
        module["ports"]["split_design"] = {"direction": "output", "bits": [bit for bit, _ in held]}
        module["ports"]["split_mutant"] = {"direction": "output", "bits": [bit for _, bit in held]}
        extra_ports["split_design"] = len(held)
        extra_ports["split_mutant"] = len(held)

    # Listed pairs, equal whenever their condition holds, and the
    # conditions that choose the design's next state
    if report is not None:
        for gid, bit in report["guard_bits"].items():
            module["ports"][f"guard_{gid}"] = {"direction": "input", "bits": [bit]}
        for gid in sorted({gid for gid, _, _, _ in conditional}):
            design_bits = [free.get(d, d) for g, _, d, _ in conditional if g == gid]
            mutant_bits = [free.get(m, m) for g, _, _, m in conditional if g == gid]
            module["ports"][f"guarded_design_{gid}"] = {"direction": "output", "bits": design_bits}
            module["ports"][f"guarded_mutant_{gid}"] = {"direction": "output", "bits": mutant_bits}
            extra_ports[f"guarded_design_{gid}"] = len(design_bits)
            extra_ports[f"guarded_mutant_{gid}"] = len(mutant_bits)

    with open(out_path, "w") as handle:
        json.dump({"creator": "mutant_proof.py", "modules": {f"{top}_pair": module}}, handle)
    return split_flops, rounds, len(kept), cut_ports, extra_ports, [label for label, _, _ in obligations], report


# ---------------------------------------------------------------------------
# Miter
# ---------------------------------------------------------------------------

def miter_source(ports, memories, top, cut_ports, extra_ports, invariant, held, report=None):
    inputs = [(name, port) for name, port in ports.items() if port["direction"] == "input"]
    inputs += [(name, {"bits": [0] * width}) for name, width in cut_ports.items()]
    for name in held:
        if name not in ports or ports[name]["direction"] != "input":
            fail(f"held input {name} is not an input of the design")
    outputs = [(name, port) for name, port in ports.items() if port["direction"] == "output"]
    lines = ["module proof_miter("]
    lines.append(",\n".join(f"  input [{len(port['bits']) - 1}:0] {name}" for name, port in inputs
                             if name not in held)
                 + ",\n  output bad);")
    for name, value in held.items():
        width = len(ports[name]["bits"])
        lines.append(f"  wire [{width - 1}:0] {name} = {width}'d{value};")
    for name, port in outputs:
        width = len(port["bits"])
        lines.append(f"  wire [{width - 1}:0] design_{name}, mutant_{name};")
    connections = [f".{name}({name})" for name, _ in inputs]
    for design in ("design", "mutant"):
        connections += [f".{design}_{name}({design}_{name})" for name, _ in outputs]
    for name, width in extra_ports.items():
        short = name[len("probe_"):] if name.startswith("probe_") else name
        lines.append(f"  wire [{width - 1}:0] p_{short};")
        connections.append(f".{name}(p_{short})")
    if report is not None:
        for gid, text in enumerate(report["conditions"]):
            lines.append(f"  wire g_{gid} = {text};")
        connections += [f".guard_{gid}(g_{gid})" for gid in report["guard_bits"]]
    lines.append(f"  {top}_pair u_pair (" + ", ".join(connections) + ");")

    terms = []
    memory_ports = set()
    for label, pins in memories.items():
        prefix = f"mem_{label}_"
        memory_ports.update(prefix + pin for pin in pins)

        def pair(pin):
            return f"design_{prefix}{pin}", f"mutant_{prefix}{pin}"

        enable, enable_mutant = pair("A_MEN")
        write, write_mutant = pair("A_WEN")
        read, read_mutant = pair("A_REN")
        address, address_mutant = pair("A_ADDR")
        mask, mask_mutant = pair("A_BM")
        data, data_mutant = pair("A_DIN")
        terms.append(f"({enable} != {enable_mutant})")
        terms.append(f"({enable} & ({write} != {write_mutant}))")
        terms.append(f"({enable} & ({read} != {read_mutant}))")
        terms.append(f"({enable} & ({write} | {read}) & ({address} != {address_mutant}))")
        terms.append(f"({enable} & {write} & ({mask} != {mask_mutant}))")
        terms.append(f"({enable} & {write} & |(({data} ^ {data_mutant}) & {mask}))")
        for pin in pins:
            if pin.startswith("A_BIST") or pin == "A_DLY":
                first, second = pair(pin)
                terms.append(f"({first} != {second})")
    for name, _ in outputs:
        if name not in memory_ports:
            terms.append(f"(design_{name} != mutant_{name})")
    if "split_design" in extra_ports:
        terms.append("(p_split_design != p_split_mutant)")
    for name in extra_ports:
        if name.startswith("guarded_design_"):
            gid = name[len("guarded_design_"):]
            terms.append(f"(g_{gid} & (p_guarded_design_{gid} != p_guarded_mutant_{gid}))")
    if invariant:
        terms.append(f"!({invariant})")
    lines.append("  assign bad = " + "\n    | ".join(terms) + ";")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# ---------------------------------------------------------------------------
# Proof
# ---------------------------------------------------------------------------

VERDICTS = (
    (re.compile(r"Property proved"), "equivalent", 0),
    (re.compile(r"was asserted in frame (\d+)"), "not equivalent", 1),
)


def main():
    parser = argparse.ArgumentParser(description="Prove one RTL mutant equal to the design at its ports.")
    parser.add_argument("mutant", help="mutant description (TOML) under tests/mutants")
    parser.add_argument("--work", required=True, help="build folder, emptied first")
    parser.add_argument("--budget", type=int, default=1800, help="seconds for the search")
    args = parser.parse_args()

    with open(args.mutant, "rb") as handle:
        spec = tomllib.load(handle)
    with open(os.path.join(ROOT, spec["design"])) as handle:
        design = json.load(handle)
    top = spec.get("top", design["top"])
    files = design["files"]
    if spec["file"] not in files:
        fail(f"{spec['file']} is not a file of {spec['design']}")

    work = os.path.abspath(args.work)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    boxes = os.path.join(work, "boxes.v")
    with open(boxes, "w") as handle:
        handle.write(BOXES)
        for name, address_bits in MEMORY_PINS.items():
            handle.write(MEMORY_BOX.format(name=name, top=address_bits - 1))

    # Both versions from the same reading
    versions = {
        "design": [os.path.join(ROOT, name) for name in files],
        "mutant": write_mutant(spec, files, os.path.join(work, "rtl")),
    }
    ports = None
    memories = None
    for version, sources in versions.items():
        raw = os.path.join(work, f"{version}_raw.json")
        elaborate(sources, top, boxes, raw, os.path.join(work, f"{version}_read.log"))
        netlist = Netlist(raw, top)
        clock = design["clocks"][0]["port"]
        clock_bit = netlist.ports[clock]["bits"][0]
        gates, flops = flatten_gates(netlist, clock_bit)
        found = expose_memories(netlist, clock_bit)
        netlist.data["modules"] = {f"{top}_{version}": netlist.module}
        netlist.save(os.path.join(work, f"{version}_words.json"))
        print(f"mutant proof: {version}: {flops} flops, {gates} clock gates turned into enables, "
              f"{len(found)} memories compared at their pins")
        if ports is None:
            ports, memories = netlist.ports, found
        elif set(ports) != set(netlist.ports):
            fail("the mutant's ports differ from the design's")

        # Gates and single-bit flops, with nothing optimised, for the join
        script = (f"read_json {work}/{version}_words.json; setundef -undriven -zero; techmap; "
                  f"dffunmap; setundef -zero; opt_clean; check -assert; write_json {work}/{version}.json")
        if run(["yosys", "-q", "-p", script], os.path.join(work, f"{version}_gates.log")) != 0:
            fail(f"gate mapping failed, see {work}/{version}_gates.log")

    cuts = spec.get("cut", [])
    invariant = " ".join(spec.get("invariant", "").split())
    unequal = spec.get("unequal", []) if invariant or spec.get("force") or spec.get("equal_when") else []
    force = bool(spec.get("force", False))
    guards = spec.get("equal_when", [])
    split_flops, rounds, kept, cut_ports, extra_ports, obligations, report = joined_module(
        os.path.join(work, "design.json"), os.path.join(work, "mutant.json"), top,
        os.path.join(work, "pair.json"), cuts, spec.get("probe", []), unequal, force, guards)
    with open(os.path.join(work, "split_flops.txt"), "w") as handle:
        handle.write("\n".join(split_flops) + "\n")
    print(f"mutant proof: joined in {rounds} rounds, {kept} mutant cells kept, "
          f"{len(split_flops)} mutant flop bits not shared (split_flops.txt)")
    if report is not None:
        with open(os.path.join(work, "unresolved_flops.txt"), "w") as handle:
            handle.write("\n".join(report["unresolved"]) + "\n")
        print(f"mutant proof: guarded join, {len(report['conditions']) - 1} conditions, "
              f"{report['whole'] + report['apart']} split flop bits take the design's next state under them "
              f"({report['apart']} with enable and data apart), {len(report['unresolved'])} do not "
              f"(unresolved_flops.txt)")
    if force:
        with open(os.path.join(work, "obligations.txt"), "w") as handle:
            handle.write("\n".join(obligations) + "\n")
        print(f"mutant proof: forced join, {len(obligations)} flop bits whose next states must be shown "
              f"equal (obligations.txt)")
    if cuts:
        print(f"mutant proof: cut into free inputs: {', '.join(cuts)}")
    if spec.get("hold"):
        print("mutant proof: inputs held: " + ", ".join(f"{k} = {v}" for k, v in spec["hold"].items()))
    if invariant:
        print(f"mutant proof: invariant proved with the miter: {invariant}")

    with open(os.path.join(work, "miter.v"), "w") as handle:
        handle.write(miter_source(ports, memories, top, cut_ports,
                                  extra_ports if invariant or force or guards else {}, invariant,
                                  spec.get("hold", {}), report))

    # Every flop starts at zero, as in the sign-off's own proof
    script = (f"read_json {work}/pair.json; read_verilog -sv {work}/miter.v; hierarchy -top proof_miter; flatten; "
              "setundef -undriven -zero; setundef -zero; techmap; opt -fast; dffunmap; setundef -zero; "
              "setundef -zero -init; aigmap; opt_clean -purge; check -assert; "
              f"write_aiger -zinit {work}/miter.aig")
    if run(["yosys", "-q", "-p", script], os.path.join(work, "miter.log")) != 0:
        fail(f"miter build failed, see {work}/miter.log")

    # Induction over one cycle first, on top of a bounded check from the
    # zero start. An invariant that closes is proved at once this way.
    commands = "read_aiger miter.aig; print_stats; bmc3 -F 4; read_aiger miter.aig; ind -F 2 -T 300"
    log = os.path.join(work, "abc_ind.log")
    try:
        run(["yosys-abc", "-c", commands], log, cwd=work, timeout=900)
    except subprocess.TimeoutExpired:
        pass
    with open(log) as handle:
        text = handle.read()
    if re.search(r"No output asserted in 4 frames", text) and re.search(r"Networks are equivalent", text):
        line = next(line for line in text.splitlines() if "Networks are equivalent" in line)
        print(f"mutant proof: {spec['name']}: equivalent by induction (bmc3: no difference in 4 frames; "
              f"ind: {line.strip()})")
        sys.exit(0)

    commands = ("read_aiger miter.aig; print_stats; &get; &scorr; &put; print_stats; "
                f"pdr -T {args.budget}; write_cex -n cex.txt")
    log = os.path.join(work, "abc.log")
    try:
        run(["yosys-abc", "-c", commands], log, cwd=work, timeout=args.budget + 300)
    except subprocess.TimeoutExpired:
        print(f"mutant proof: {spec['name']}: no answer within {args.budget} s (undecided)")
        sys.exit(2)
    with open(log) as handle:
        text = handle.read()
    for pattern, verdict, status in VERDICTS:
        match = pattern.search(text)
        if match:
            line = next(line for line in text.splitlines() if pattern.search(line))
            if status == 1 and (cuts or force or invariant or guards):
                print(f"mutant proof: {spec['name']}: undecided, a difference through cut nets, "
                      f"forced pairs, an invariant or a condition may be false ({line.strip()})")
                sys.exit(2)
            print(f"mutant proof: {spec['name']}: {verdict} ({line.strip()})")
            sys.exit(status)
    print(f"mutant proof: {spec['name']}: undecided, see {log}")
    sys.exit(2)


if __name__ == "__main__":
    main()
