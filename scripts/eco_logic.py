#!/usr/bin/env python3
# =============================================================================
# eco_logic.py: metal-only patch logic and its spare cells
# =============================================================================

import argparse
import csv
import hashlib
import json
import math
import random
import re
import subprocess
import sys
from collections import defaultdict

CONSTANT_NETS = {"1'b0": 0, "1'h0": 0, "1'b1": 1, "1'h1": 1}

# =============================================================================
# Liberty and netlists
# =============================================================================


def read_liberty(paths):
    """Pin directions and output functions of every cell."""
    cells = {}
    for path in paths:
        text = open(path).read()
        starts = list(re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text))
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
    """Ports and cells of a flat netlist."""
    text = open(path).read()
    ports = {}
    for direction, width, names in re.findall(r'^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);', text, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    cells = {}
    pattern = r'^\s*(\w+)\s+(\\\S+|[\w$\[\]]+)\s*\((.*?)\);'
    for match in re.finditer(pattern, text, re.M | re.S):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {}
        for pin, net in re.findall(r'\.(\w+)\(([^()]*)\)', body):
            net = net.strip()
            if net.startswith("{"):
                pins[pin] = [plain(bit.strip()) for bit in net[1:-1].split(",")]
            elif net:
                pins[pin] = plain(net)
        cells[plain(name)] = (master, pins)
    return ports, cells


def plain(name):
    """A name without Verilog's escape."""
    return name[1:].strip() if name.startswith("\\") else name.strip()


def verilog_name(name):
    if name in CONSTANT_NETS or re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def liberty_expression(expression, pins, name_of):
    """A Liberty function as a Verilog expression over the given nets."""
    text = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"([\w\)'])\s+(?=[\w\(~])", r"\1&", text)
    for pin in sorted(pins, key=len, reverse=True):
        text = re.sub(rf"\b{pin}\b", "@" + pin + "@", text)
    for pin in pins:
        text = text.replace("@" + pin + "@", name_of(pin))
    return text


def python_function(expression, pins):
    text = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"([\w\)'])\s+(?=[\w\(~])", r"\1&", text)
    for pin in sorted(pins, key=len, reverse=True):
        text = re.sub(rf"\b{pin}\b", f"v['{pin}']", text)
    return compile(f"({text}) & mask", expression, "eval")


def parse_function(text):
    """A Liberty function as a tree of ('not'|'and'|'or'|'xor', ...) and pins."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+^()'&|]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def unary():
        if peek() == "!":
            take()
            return ("not", unary())
        if peek() == "(":
            take()
            node = disjunction()
            if take() != ")":
                sys.exit(f"eco_logic: unbalanced function {text!r}")
        else:
            node = take()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def conjunction():
        terms = [unary()]
        while peek() in ("*", "&") or (peek() not in (None, "+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            terms.append(unary())
        return terms[0] if len(terms) == 1 else ("and", *terms)

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else ("xor", *terms)

    def disjunction():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("or", *terms)

    tree = disjunction()
    if peek() is not None:
        sys.exit(f"eco_logic: can't read function {text!r}")
    return tree


def smt_text(tree, operand):
    if isinstance(tree, str):
        if tree in ("0", "1"):
            return "true" if tree == "1" else "false"
        return operand(tree)
    head, *rest = tree
    if head == "not":
        return f"(not {smt_text(rest[0], operand)})"
    if head == "xor":
        text = smt_text(rest[0], operand)
        for item in rest[1:]:
            text = f"(xor {text} {smt_text(item, operand)})"
        return text
    return f"({head} " + " ".join(smt_text(item, operand) for item in rest) + ")"


class Formula:
    """Cones of nets as SMT-LIB definitions over shared source variables."""

    def __init__(self, simulation):
        self.simulation = simulation
        self.lines = []
        self.sources = set()
        self.defined = set()

    def source(self, key):
        name = "|s:" + repr(key).replace("|", "/") + "|"
        if name not in self.sources:
            self.sources.add(name)
            self.lines.append(f"(declare-const {name} Bool)")
        return name

    def net(self, design, tag, net):
        name = f"|{tag}:{net.replace('|', '/')}|"
        if name in self.defined:
            return name
        stack = [net]
        while stack:
            current = stack[-1]
            current_name = f"|{tag}:{current.replace('|', '/')}|"
            if current_name in self.defined:
                stack.pop()
                continue
            if current in CONSTANT_NETS:
                body = "true" if CONSTANT_NETS[current] else "false"
            elif current in design.constants:
                body = "true" if design.constants[current] else "false"
            elif current not in design.driver:
                body = self.source(("port", current))
            else:
                cell, pin = design.driver[current]
                kind = design.kind(cell)
                if kind == "tie":
                    body = "true" if pin == "L_HI" else "false"
                elif kind in ("register", "macro"):
                    body = self.source((kind, cell, pin))
                elif kind == "gate":
                    body = self.source(("clock", cell, pin))
                else:
                    inputs = design.inputs[cell]
                    missing = [n for n in inputs.values() if f"|{tag}:{n.replace('|', '/')}|" not in self.defined]
                    if missing:
                        stack.extend(missing)
                        continue
                    master = design.cells[cell][0]
                    tree = parse_function(design.library[master]["pins"][pin][1])
                    body = smt_text(tree, lambda p: f"|{tag}:{inputs[p].replace('|', '/')}|")
            self.lines.append(f"(define-fun {current_name} () Bool {body})")
            self.defined.add(current_name)
            stack.pop()
        return name

    def next_state(self, design, tag, register):
        data = self.net(design, tag, design.inputs[register]["D"])
        clock = design.inputs[register].get("CLK")
        if clock in design.driver and design.kind(design.driver[clock][0]) == "gate":
            gate = design.inputs[design.driver[clock][0]]
            test_enable = self.net(design, tag, gate.get("SCE", "1'b0"))
            enable = f"(or {self.net(design, tag, gate['GATE'])} {test_enable})"
            return f"(ite {enable} {data} {self.source(('register', register, 'Q'))})"
        return data


def satisfiable(lines, claim, timeout):
    """z3's answer for the claim; anything but sat or unsat stops the run."""
    text = "\n".join(lines + [f"(assert {claim})", "(check-sat)"]) + "\n"
    try:
        result = subprocess.run(["z3", "-smt2", f"-T:{timeout}", "-in"], input=text, capture_output=True,
                                text=True)
    except FileNotFoundError:
        sys.exit("eco_logic: the solver z3 is not on PATH, so nothing is decided")
    answer = result.stdout.strip().splitlines()[-1] if result.stdout.strip() else ""
    if answer not in ("sat", "unsat"):
        sys.exit(f"eco_logic: the solver gave {answer or result.stderr.strip()!r}, so nothing is decided")
    return answer == "sat"


def proved_equal(first, first_net, second, second_net, inverted, simulation, timeout):
    """Whether two nets, or one and the other's complement, are equal for
    every value of ports, registers and macro outputs; equal drawn words
    alone can hide a rare difference."""
    formula = Formula(simulation)
    left = formula.net(first, "a", first_net)
    right = formula.net(second, "b", second_net)
    if inverted:
        right = f"(not {right})"
    return not satisfiable(formula.lines, f"(distinct {left} {right})", timeout)


def rewrite_holds(changed, released, net, old, option, simulation, timeout):
    """Whether a changed net equals its old net combined with changed terms."""
    formula = Formula(simulation)
    target = formula.net(changed, "c", net)
    before = formula.net(released, "r", old)
    if option[0] == "|&":
        _, first, second, invert_first, invert_second = option
        first_text = formula.net(changed, "c", first)
        second_text = formula.net(changed, "c", second)
        first_text = f"(not {first_text})" if invert_first else first_text
        second_text = f"(not {second_text})" if invert_second else second_text
        rewritten = f"(or {before} (and {first_text} {second_text}))"
    else:
        operator, term = option
        term_text = formula.net(changed, "c", term)
        if operator.endswith("~"):
            term_text = f"(not {term_text})"
        function = {"|": "or", "&": "and", "^": "xor"}[operator[0]]
        rewritten = f"({function} {before} {term_text})"
    return not satisfiable(formula.lines, f"(distinct {target} {rewritten})", timeout)


# =============================================================================
# Design and simulation
# =============================================================================


class Design:
    def __init__(self, path, library, constants):
        self.ports, self.cells = read_netlist(path)
        self.library = library
        self.constants = constants
        self.driver = {}
        self.inputs = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            if master not in library:
                sys.exit(f"eco_logic: {path}: no Liberty for {master} ({name})")
            inputs = {}
            for pin, net in pins.items():
                for bit_pin, bit_net in self.bits(pin, net):
                    if library[master]["pins"].get(pin, (None,))[0] == "output":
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

    def nets(self):
        return set(self.driver) | set(self.loads)


class Simulation:
    """Random words on ports, register outputs and macro outputs, each drawn
    from its name alone, so that nets of equal function in any netlist of
    the design get equal words."""

    def __init__(self, width, seed):
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.sources = {}
        self.compiled = {}

    def source(self, key):
        if key not in self.sources:
            draw = random.Random(f"{self.seed}:{key!r}")
            self.sources[key] = draw.getrandbits(self.width)
        return self.sources[key]

    def value(self, design, net):
        stack = [net]
        values = design.values
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current in CONSTANT_NETS:
                values[current] = self.mask if CONSTANT_NETS[current] else 0
            elif current in design.constants:
                values[current] = self.mask if design.constants[current] else 0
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
                        sys.exit(f"eco_logic: {master}.{pin} has no function")
                    key = (master, pin)
                    if key not in self.compiled:
                        self.compiled[key] = python_function(function, inputs.keys())
                    v = {p: values[n] for p, n in inputs.items()}
                    values[current] = eval(self.compiled[key], {"v": v, "mask": self.mask})
            stack.pop()
        return values[net]

    def words(self, design):
        """Every net of a design by its word; constants left out."""
        by_word = defaultdict(list)
        for net in sorted(design.nets()):
            word = self.value(design, net)
            if word not in (0, self.mask):
                by_word[word].append(net)
        return by_word


def next_state(design, simulation, name):
    """A register's next state; a clock gate's enable counts into it."""
    data = simulation.value(design, design.inputs[name]["D"])
    clock = design.inputs[name].get("CLK")
    if clock in design.driver and design.kind(design.driver[clock][0]) == "gate":
        gate = design.inputs[design.driver[clock][0]]
        enable = simulation.value(design, gate["GATE"]) | simulation.value(design, gate.get("SCE", "1'b0"))
        hold = simulation.source(("register", name, "Q"))
        return (data & enable) | (hold & ~enable & simulation.mask)
    return data


def parse_constants(items):
    constants = {}
    for item in items or []:
        name, value = item.split("=")
        constants[name] = int(value)
    return constants


# =============================================================================
# Patch logic
# =============================================================================


class Patch:
    """The changed netlist's logic that no released net computes, cut at
    released nets of the same word or of its complement."""

    def __init__(self, released, changed, simulation, new_registers):
        self.released = released
        self.changed = changed
        self.simulation = simulation
        self.new_registers = set(new_registers)
        self.by_word = simulation.words(released)
        self.cells = {}
        self.inputs = {}
        self.proved = {}
        self.tries = 4
        self.timeout = 120

    def cut(self, net):
        """The released net for a changed net, as (net, inverted), or None."""
        if net in CONSTANT_NETS:
            return (net, False)
        if net in self.changed.driver and self.changed.kind(self.changed.driver[net][0]) == "tie":
            return ("1'b1" if self.changed.driver[net][1] == "L_HI" else "1'b0", False)
        if net in self.proved:
            return self.proved[net]
        word = self.simulation.value(self.changed, net)
        complement = word ^ self.simulation.mask
        found = None
        for candidates, inverted in ((self.by_word.get(word, []), False), (self.by_word.get(complement, []), True)):
            for released in candidates[:self.tries]:
                if proved_equal(self.changed, net, self.released, released, inverted, self.simulation,
                                self.timeout):
                    found = (released, inverted)
                    break
            if found:
                break
        self.proved[net] = found
        return found

    def cone(self, net, seen=None):
        """Changed cells that a net needs beyond the cut."""
        seen = set() if seen is None else seen
        stack = [net]
        while stack:
            current = stack.pop()
            if self.cut(current) is not None or current not in self.changed.driver:
                continue
            name, _ = self.changed.driver[current]
            if name in self.new_registers or name in seen:
                continue
            if self.changed.kind(name) != "logic":
                sys.exit(f"eco_logic: {current} comes from {name}, which no released net matches")
            seen.add(name)
            stack.extend(self.changed.inputs[name].values())
        return seen

    def expression(self, net):
        """The Verilog name of a changed net inside the patch."""
        found = self.cut(net)
        if found is not None:
            released, inverted = found
            if released in CONSTANT_NETS:
                return released
            port = self.inputs.setdefault(released, f"cut_{len(self.inputs)}")
            return f"~{port}" if inverted else port
        if net not in self.changed.driver:
            sys.exit(f"eco_logic: {net} has no driver and no released twin")
        name, pin = self.changed.driver[net]
        if name in self.new_registers:
            return f"q_{self.register_index[name]}"
        if name not in self.cells:
            wire = f"w_{len(self.cells)}"
            self.cells[name] = (wire, None)
            master = self.changed.cells[name][0]
            function = self.changed.library[master]["pins"][pin][1]
            inputs = self.changed.inputs[name]
            operands = {p: self.expression(n) for p, n in inputs.items()}
            self.cells[name] = (wire, liberty_expression(function, inputs.keys(), lambda p: operands[p]))
        return self.cells[name][0]


def candidate_terms(patch, net, limit):
    """Nets of the changed cone near a target, for a one-gate rewrite."""
    found = []
    frontier = [net]
    seen = set()
    for _ in range(limit):
        following = []
        for current in frontier:
            if current in seen or current not in patch.changed.driver:
                continue
            seen.add(current)
            name, _ = patch.changed.driver[current]
            if patch.changed.kind(name) != "logic":
                continue
            for input_net in patch.changed.inputs[name].values():
                found.append(input_net)
                following.append(input_net)
        frontier = following
    return found


def command_cones(args):
    library = read_liberty(args.liberty)
    constants = parse_constants(args.constant)
    released = Design(args.released, library, constants)
    changed = Design(args.changed, library, constants)
    simulation = Simulation(args.width, args.seed)
    mask = simulation.mask

    # Registers whose next state differs, and new ones
    new_registers = sorted(name for name in changed.registers() if name not in released.cells)
    # Registers whose data or enable words differ are told apart by the
    # solver, since an enable can hide a real change from every drawn word
    # and synthesis may rebuild data that a closed gate ignores
    suspects = []
    for name in changed.registers():
        if name not in released.cells:
            continue
        words = [next_state(design, simulation, name) for design in (changed, released)]
        data = [simulation.value(design, design.inputs[name]["D"]) for design in (changed, released)]
        if words[0] != words[1] or data[0] != data[1]:
            suspects.append(name)
    changed_registers = []
    for name in sorted(suspects):
        formula = Formula(simulation)
        claim = f"(distinct {formula.next_state(changed, 'c', name)} {formula.next_state(released, 'r', name)})"
        if satisfiable(formula.lines, claim, args.timeout):
            changed_registers.append(name)
        else:
            print(f"eco_logic: {name} keeps its next state (data differs only where its gate is closed)")
    gone = sorted(name for name in released.registers() if name not in changed.cells)
    if gone:
        sys.exit(f"eco_logic: registers go ({', '.join(gone[:5])}); a metal-only change keeps every cell")

    # Macro inputs and output ports must keep their function
    for name in changed.cells:
        if changed.kind(name) != "macro":
            continue
        for pin, net in changed.inputs[name].items():
            if simulation.value(changed, net) != simulation.value(released, released.inputs[name][pin]):
                sys.exit(f"eco_logic: macro pin {name}/{pin} changes; not handled")
    for port, direction in changed.ports.items():
        if direction == "output" and simulation.value(changed, port) != simulation.value(released, port):
            sys.exit(f"eco_logic: output {port} changes; not handled")

    patch = Patch(released, changed, simulation, new_registers)
    patch.timeout = args.timeout
    patch.register_index = {name: index for index, name in enumerate(new_registers)}

    outputs = []
    registers = []
    for index, name in enumerate(new_registers):
        master, pins = changed.cells[name]
        clock = changed.inputs[name].get("CLK")
        if clock in changed.driver:
            sys.exit(f"eco_logic: new register {name} is clocked through {changed.driver[clock][0]}")
        reset = patch.cut(changed.inputs[name]["RESET_B"])
        if reset != ("1'b1", False):
            sys.exit(f"eco_logic: new register {name} has a reset other than a tie-high")
        outputs.append((f"d_{index}", patch.expression(changed.inputs[name]["D"])))
        registers.append({"name": name, "master": master, "clock": clock, "data": f"d_{index}",
                          "output": f"q_{index}", "changed_output": pins["Q"]})

    # A changed register takes its old data through one more gate where a
    # net of the changed cone gives the difference; else its whole cone
    targets = []
    for index, name in enumerate(changed_registers):
        net = changed.inputs[name]["D"]
        old = released.inputs[name]["D"]
        new_word = simulation.value(changed, net)
        old_word = simulation.value(released, old)
        options = [(len(patch.cone(net)), 0, None)]
        for term in candidate_terms(patch, net, args.depth):
            word = simulation.value(changed, term)
            for operator, result in (("|", old_word | word), ("&", old_word & word),
                                     ("|~", old_word | (word ^ mask)), ("&~", old_word & (word ^ mask)),
                                     ("^", old_word ^ word)):
                if result == new_word:
                    options.append((len(patch.cone(term)) + 1, len(options), (operator, term)))
        terms = sorted(set(candidate_terms(patch, net, args.depth)) | {entry["changed_output"] for entry in registers})
        words = {term: simulation.value(changed, term) for term in terms}
        for first in terms:
            for second in terms:
                if second <= first:
                    continue
                for invert_first in (0, mask):
                    for invert_second in (0, mask):
                        product = (words[first] ^ invert_first) & (words[second] ^ invert_second)
                        if old_word | product == new_word:
                            cost = len(patch.cone(first) | patch.cone(second)) + 2
                            options.append((cost, len(options),
                                            ("|&", first, second, bool(invert_first), bool(invert_second))))

        # The cheapest rewrite that the solver proves, else the whole cone
        best = (options[0][0], None)
        for cost, _, option in sorted(options):
            if option is None or rewrite_holds(changed, released, net, old, option, simulation, args.timeout):
                best = (cost, option)
                break
        port = f"t_{index}"
        if best[1] is not None and best[1][0] == "|&":
            _, first, second, invert_first, invert_second = best[1]
            old_port = patch.inputs.setdefault(old, f"cut_{len(patch.inputs)}")
            first_text = ("~" if invert_first else "") + f"({patch.expression(first)})"
            second_text = ("~" if invert_second else "") + f"({patch.expression(second)})"
            outputs.append((port, f"{old_port} | ({first_text} & {second_text})"))
            form = "old | product"
        elif best[1] is None:
            outputs.append((port, patch.expression(net)))
            form = "cone"
        else:
            operator, term = best[1]
            old_port = patch.inputs.setdefault(old, f"cut_{len(patch.inputs)}")
            term_text = patch.expression(term)
            if operator.endswith("~"):
                outputs.append((port, f"{old_port} {operator[0]} ~({term_text})"))
            else:
                outputs.append((port, f"{old_port} {operator} ({term_text})"))
            form = f"old {operator} term"
        targets.append({"register": name, "pin": "D", "port": port, "old_net": old, "form": form,
                        "cells": best[0], "old_port": patch.inputs.get(old)})

    # The patch as a module of assignments, for synthesis onto spare kinds
    lines = ["// Patch logic of a metal-only change, written by scripts/eco_logic.py",
             "module eco_patch ("]
    ports = [f"  input  logic {port}" for _, port in sorted(patch.inputs.items(), key=lambda i: int(i[1][4:]))]
    ports += [f"  input  logic q_{index}" for index in range(len(new_registers))]
    ports += [f"  output logic {port}" for port, _ in outputs]
    lines.append(",\n".join(ports))
    lines.append(");")
    for name, (wire, _) in patch.cells.items():
        lines.append(f"  logic {wire};")
    for name, (wire, text) in patch.cells.items():
        lines.append(f"  assign {wire} = {text};")
    for port, text in outputs:
        lines.append(f"  assign {port} = {text};")
    lines.append("endmodule")
    with open(args.verilog, "w") as stream:
        stream.write("\n".join(lines) + "\n")

    inputs = [{"port": port, "released": net, "word": hashlib.sha256(
        simulation.value(released, net).to_bytes(args.width // 8, "little")).hexdigest()[:16]}
        for net, port in sorted(patch.inputs.items(), key=lambda i: int(i[1][4:]))]
    result = {
        "released": args.released,
        "changed": args.changed,
        "patterns": args.width,
        "seed": args.seed,
        "constants": constants,
        "inputs": inputs,
        "registers": registers,
        "targets": targets,
        "changed_cells": len(patch.cells),
    }
    with open(args.out, "w") as stream:
        json.dump(result, stream, indent=1, sort_keys=True)
    print(f"eco_logic: {len(new_registers)} new registers, {len(changed_registers)} change their next state; "
          f"{len(patch.cells)} cells of the changed netlist, {len(patch.inputs)} cut nets")
    for entry in registers:
        print(f"eco_logic: new {entry['name']}")
    for entry in targets:
        print(f"eco_logic: changed {entry['register']} ({entry['form']}, {entry['cells']} cells)")


# =============================================================================
# Spare assignment
# =============================================================================


def read_placement(path):
    """Instance origins in microns, and their masters, from a DEF."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS "):text.index("END COMPONENTS")]
    places = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)(.*?);", section, re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
        if place:
            places[plain(name.replace("\\", ""))] = (master, int(place.group(1)) / units,
                                                    int(place.group(2)) / units)
    return places


def distance(a, b):
    return math.hypot(a[0] - b[0], a[1] - b[1])


def wire_tops(path):
    """Highest metal of each routed net of a DEF, as a number."""
    text = open(path).read()
    start = re.search(r"\nNETS \d+ ;", text)
    section = text[start.end():text.index("END NETS")]
    tops = {}
    for match in re.finditer(r"\n\s*- (\S+)(.*?);(?=\n)", section, re.S):
        numbers = [int(n) for n in re.findall(r"(?:ROUTED|NEW)\s+Metal(\d)", match.group(2))]
        numbers += [5 + int(n) for n in re.findall(r"(?:ROUTED|NEW)\s+TopMetal(\d)", match.group(2))]
        tops[plain(match.group(1))] = max(numbers, default=0)
    return tops


def command_spares(args):
    library = read_liberty(args.liberty)
    patch = json.load(open(args.patch))
    constants = patch["constants"]
    layout = Design(args.layout, library, constants)
    released = Design(patch["released"], library, constants)
    simulation = Simulation(patch["patterns"], patch["seed"])
    mask = simulation.mask
    places = read_placement(args.def_file)
    prefix = args.prefix
    layout_words = simulation.words(layout)
    released_words = simulation.words(released)
    top_layer = wire_tops(args.def_file)
    low = lambda net: top_layer.get(net, 0) <= args.top_metal

    def where(name):
        if name not in places:
            sys.exit(f"eco_logic: {name} has no place in {args.def_file}")
        return places[name][1:]

    proofs = {}

    def layout_nets(word):
        """Layout nets of a word that the solver proves equal to the released
        net, hold delays last, spares' own nets never."""
        if word not in released_words:
            return []
        reference = released_words[word][0]
        nets = []
        for net in [net for net in layout_words.get(word, []) if not net.startswith(prefix)][:args.tries]:
            if (net, reference) not in proofs:
                proofs[(net, reference)] = proved_equal(layout, net, released, reference, False, simulation,
                                                        args.timeout)
            if proofs[(net, reference)]:
                nets.append(net)
        delayed = [net for net in nets if net in layout.driver
                   and layout.cells[layout.driver[net][0]][0].startswith("sg13g2_dlygate")]
        nets = [net for net in nets if net not in delayed] or delayed
        return [net for net in nets if low(net)] or nets

    # Mapped patch over spare kinds
    mapped_ports, mapped_cells = read_netlist(args.mapped)
    for name, (master, _) in mapped_cells.items():
        if master not in args.kinds:
            sys.exit(f"eco_logic: mapped cell {name} is a {master}, not a spare kind")
    cut_word = {entry["port"]: simulation.value(released, entry["released"]) for entry in patch["inputs"]}
    cut_released = {entry["port"]: entry["released"] for entry in patch["inputs"]}

    # An inverter of a cut net goes where the layout already has its
    # complement
    dropped = []
    for name, (master, pins) in sorted(mapped_cells.items()):
        if master != args.inverter or pins.get("A") not in cut_word:
            continue
        complement = cut_word[pins["A"]] ^ mask
        if complement not in released_words or not proved_equal(
                released, released_words[complement][0], released, cut_released[pins["A"]], True, simulation,
                args.timeout) or not layout_nets(complement):
            continue
        port = pins["A"] + "_n"
        cut_word[port] = complement
        cut_released[port] = released_words[complement][0]
        output = pins["Y"]
        del mapped_cells[name]
        for other, (other_master, other_pins) in mapped_cells.items():
            for pin, net in other_pins.items():
                if net == output:
                    other_pins[pin] = port
        if output in mapped_ports:
            sys.exit(f"eco_logic: output {output} is a cut net's complement; not handled")
        dropped.append(name)

    candidates = {}
    for port, word in cut_word.items():
        candidates[port] = layout_nets(word)
        if not candidates[port]:
            sys.exit(f"eco_logic: no layout net carries {cut_released[port]} ({port})")

    # A changed register's old data comes from its own data net, so that a
    # hold delay in front of it stays in the path
    for entry in patch["targets"]:
        port = entry.get("old_port")
        if port:
            own = layout.inputs[entry["register"]][entry["pin"]]
            if not proved_equal(layout, own, released, cut_released[port], False, simulation, args.timeout):
                sys.exit(f"eco_logic: {entry['register']}/{entry['pin']} does not carry {entry['old_net']}")
            candidates[port] = [own]

    def net_points(net):
        points = []
        if net in layout.driver:
            points.append(where(layout.driver[net][0]))
        points += [where(name) for name, _ in layout.loads.get(net, []) if name in places]
        return points

    def driver_point(net):
        return where(layout.driver[net][0]) if net in layout.driver else None

    # Nodes: mapped cells and new registers, with their nets
    registers = {entry["name"]: entry for entry in patch["registers"]}
    nodes = {}
    for name, (master, pins) in mapped_cells.items():
        nodes[name] = {"master": master, "pins": dict(pins)}
    for name, entry in registers.items():
        nodes[name] = {"master": args.flop, "pins": {"D": entry["data"], "Q": entry["output"]}}
    targets = {entry["port"]: entry for entry in patch["targets"]}

    def is_output(name, pin):
        if name in registers:
            return pin == "Q"
        return library[nodes[name]["master"]]["pins"].get(pin, (None,))[0] == "output"

    net_nodes = defaultdict(list)
    for name, node in nodes.items():
        for pin, net in node["pins"].items():
            net_nodes[net].append(name)
    for port in targets:
        if not any(is_output(name, pin) for name in net_nodes[port]
                   for pin, net in nodes[name]["pins"].items() if net == port):
            sys.exit(f"eco_logic: target {port} is not driven by a mapped cell")

    # A few rounds of pulling each node to the middle of its ends place it
    # before it takes a spare
    location = {}
    assigned = {}
    anchors = [where(entry["register"]) for entry in targets.values()]
    anchors += [driver_point(nets[0]) for nets in candidates.values() if driver_point(nets[0])]
    centre = (sum(p[0] for p in anchors) / len(anchors), sum(p[1] for p in anchors) / len(anchors))
    for name in nodes:
        location[name] = centre

    def ends(name):
        points = []
        for pin, net in nodes[name]["pins"].items():
            if net in candidates:
                here = location[name]
                points.append(min((p for n in candidates[net] for p in net_points(n)),
                                  key=lambda p: distance(p, here)))
            if net in targets:
                points.append(where(targets[net]["register"]))
            for other in net_nodes[net]:
                if other != name:
                    points.append(location[other])
        return points

    def settle(rounds):
        for _ in range(rounds):
            for name in sorted(nodes):
                if name in assigned:
                    continue
                points = ends(name)
                if points:
                    location[name] = (sum(p[0] for p in points) / len(points),
                                      sum(p[1] for p in points) / len(points))

    free = defaultdict(list)
    for name, (master, x, y) in sorted(places.items()):
        if name.startswith(prefix) and master in set(args.kinds) | {args.flop}:
            free[master].append((name, (x, y)))
    settle(50)
    fixed_ends = lambda name: sum(1 for net in nodes[name]["pins"].values() if net in candidates or net in targets)
    for name in sorted(nodes, key=lambda n: (-fixed_ends(n), n)):
        master = nodes[name]["master"]
        if not free[master]:
            sys.exit(f"eco_logic: no free spare {master} left for {name}")
        here = location[name]
        spare = min(free[master], key=lambda item: (distance(item[1], here), item[0]))
        free[master].remove(spare)
        assigned[name] = spare[0]
        location[name] = spare[1]
        settle(20)

    # Layout nets: each spare input on the nearest net of its word, new nets
    # between spares, flops' outputs on their own nets
    layout_net = {}
    for name, entry in registers.items():
        layout_net[entry["output"]] = layout.cells[assigned[name]][1]["Q"]
    for net in net_nodes:
        if net not in candidates and net not in layout_net:
            layout_net[net] = "eco_" + re.sub(r"\W", "", net).strip("_")

    # A net keeps within the kit's fanout limit; a changed register's data
    # net gives up that register's pin
    fanout = {net: len(layout.loads.get(net, [])) for nets in candidates.values() for net in nets}
    for entry in targets.values():
        own = layout.inputs[entry["register"]][entry["pin"]]
        if own in fanout:
            fanout[own] -= 1

    connections = []
    chosen = defaultdict(set)
    for name in sorted(nodes, key=lambda n: assigned[n]):
        spare = assigned[name]
        for pin, net in sorted(nodes[name]["pins"].items()):
            if name in registers and pin == "Q":
                continue
            if net in candidates:
                open_nets = [n for n in candidates[net] if fanout[n] < args.max_fanout]
                if not open_nets:
                    sys.exit(f"eco_logic: every layout net of {cut_released[net]} has {args.max_fanout} loads")
                target = min(open_nets, key=lambda n: min(distance(p, location[name]) for p in net_points(n)))
                fanout[target] += 1
                chosen[net].add(target)
            else:
                target = layout_net[net]
            connections.append([spare, pin, target])
    for port, entry in sorted(targets.items()):
        connections.append([entry["register"], entry["pin"], layout_net[port]])

    # Reach of each spare: its inputs' drivers and the cells that it drives
    loads_after = defaultdict(list)
    drivers_after = {}
    for cell, pin, net in connections:
        if cell in places and (cell not in assigned.values() or not is_output(
                next(n for n, s in assigned.items() if s == cell), pin)):
            loads_after[net].append(cell)
        else:
            drivers_after[net] = cell
    rows = []
    serves = roles(nodes, registers, targets, net_nodes, is_output)
    for name in sorted(nodes, key=lambda n: assigned[n]):
        spare = assigned[name]
        here = where(spare)
        reach = []
        for pin, net in nodes[name]["pins"].items():
            physical = [c for c in connections if c[0] == spare and c[1] == pin]
            net_name = physical[0][2] if physical else layout_net.get(net)
            if is_output(name, pin):
                cells = loads_after.get(net_name, []) + [c for c, _ in layout.loads.get(net_name, [])]
            else:
                cells = [drivers_after[net_name]] if net_name in drivers_after else \
                    ([layout.driver[net_name][0]] if net_name in layout.driver else [])
            reach += [distance(here, where(c)) for c in cells if c != spare and c in places]
        group = re.match(rf"{prefix}g(\d+)_", spare).group(1)
        rows.append({"instance": spare, "master": nodes[name]["master"], "group": int(group),
                     "x_um": f"{here[0]:.2f}", "y_um": f"{here[1]:.2f}", "function": serves[name],
                     "distance_um": f"{max(reach, default=0.0):.1f}"})

    with open(args.used, "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=list(rows[0]), lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)

    new_nets = sorted({net for net in layout_net.values() if net.startswith("eco_")})
    with open(args.tcl, "w") as stream:
        stream.write("# Spare connections of a metal-only change, written by scripts/eco_logic.py\n")
        stream.write("set eco_new_nets {" + " ".join("{" + n + "}" for n in new_nets) + "}\n")
        stream.write("set eco_connections {\n")
        for spare, pin, net in connections:
            stream.write(f"    {{{{{spare}}} {pin} {{{net}}}}}\n")
        stream.write("}\n")

    write_patched(patch, nodes, assigned, registers, targets, cut_released, layout_net, args.netlist)

    # Cut nets that reach only the upper metals, whose rerouting changes them
    own_data = {entry.get("old_port") for entry in patch["targets"]}
    upper = sorted({cut_released[port] for port, nets in chosen.items()
                    if port not in own_data and not any(low(net) for net in nets)})
    with open(args.upper, "w") as stream:
        stream.write("".join(name + "\n" for name in upper))

    longest = max(float(row["distance_um"]) for row in rows)
    print(f"eco_logic: {len(rows)} spares used, {len(connections)} pins connected, {len(new_nets)} new nets, "
          f"{len(dropped)} inverters left to complement nets, largest reach {longest:.1f} um")
    for row in rows:
        print(f"eco_logic: {row['instance']:22s} {row['master']:18s} {row['distance_um']:>6s} um  {row['function']}")
    for port in sorted(chosen, key=lambda p: (len(p), p)):
        tops = ", ".join(f"{net} to Metal{top_layer.get(net, 0)}" for net in sorted(chosen[port]))
        print(f"eco_logic: {port} ({cut_released[port]}) from {tops} of {len(candidates[port])} layout nets")
    print(f"eco_logic: {len(upper)} cut nets reach above Metal{args.top_metal} ({args.upper})")


def roles(nodes, registers, targets, net_nodes, is_output):
    """What each node serves: its register, or the registers it feeds."""
    serves = {}
    for name in nodes:
        if name in registers:
            serves[name] = "register " + registers[name]["name"].split("$")[0]
            continue
        found = set()
        stack = [name]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for pin, net in nodes[current]["pins"].items():
                if not is_output(current, pin):
                    continue
                if net in targets:
                    found.add(targets[net]["register"].split("$")[0])
                for other in net_nodes[net]:
                    if other in registers and nodes[other]["pins"]["D"] == net:
                        found.add(registers[other]["name"].split("$")[0])
                    elif other not in registers:
                        stack.append(other)
        serves[name] = "logic of " + " and ".join(sorted(found))
    return serves


def write_patched(patch, nodes, assigned, registers, targets, cut_released, layout_net, path):
    """The released synthesized netlist with the patch in cells named as the
    spares that hold them; the equivalence check holds the final netlist to
    it."""
    own = {}
    for name, entry in registers.items():
        own[entry["output"]] = assigned[name] + "_q"

    def net_of(net):
        if net in cut_released:
            return cut_released[net]
        if net in own:
            return own[net]
        return layout_net[net]

    lines = []
    wires = set()
    for name in sorted(nodes, key=lambda n: assigned[n]):
        if name in registers:
            entry = registers[name]
            pins = {"D": net_of(entry["data"]), "Q": own[entry["output"]], "CLK": entry["clock"],
                    "RESET_B": "1'b1"}
            master = entry["master"]
        else:
            pins = {pin: net_of(net) for pin, net in nodes[name]["pins"].items()}
            master = nodes[name]["master"]
        wires |= {net for net in pins.values() if net.startswith("eco_") or net in own.values()}
        body = ",\n".join(f"    .{pin}({verilog_name(net)})" for pin, net in sorted(pins.items()))
        lines.append(f"  {master} {verilog_name(assigned[name])} (\n{body}\n  );")

    text = open(patch["released"]).read()
    for port, entry in targets.items():
        register = entry["register"]
        pattern = re.compile(r"(\n\s*\w+\s+" + re.escape(verilog_name(register)) + r"\s*\()(.*?)(\);)", re.S)
        match = pattern.search(text)
        if not match:
            sys.exit(f"eco_logic: {register} not found in {patch['released']}")
        body, count = re.subn(r"\." + entry["pin"] + r"\([^()]*\)",
                              "." + entry["pin"] + "(" + verilog_name(layout_net[port]) + ")", match.group(2))
        if count != 1:
            sys.exit(f"eco_logic: {register}/{entry['pin']} not found in {patch['released']}")
        text = text[:match.start(2)] + body + text[match.end(2):]
    declarations = [f"  wire {verilog_name(net)};" for net in sorted(wires)]
    end = text.rindex("endmodule")
    text = text[:end] + "\n".join(declarations + lines) + "\n" + text[end:]
    with open(path, "w") as stream:
        stream.write("/* released synthesized netlist with a metal-only patch, written by scripts/eco_logic.py */\n")
        stream.write(text)


# =============================================================================
# Command line
# =============================================================================


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    cones = commands.add_parser("cones", help="patch logic between a released and a changed netlist")
    cones.add_argument("--released", required=True)
    cones.add_argument("--changed", required=True)
    cones.add_argument("--liberty", nargs="+", required=True)
    cones.add_argument("--constant", action="append", help="PORT=VALUE held in both netlists")
    cones.add_argument("--width", type=int, default=65536)
    cones.add_argument("--seed", type=int, default=1)
    cones.add_argument("--depth", type=int, default=8, help="levels searched for a one-gate rewrite")
    cones.add_argument("--timeout", type=int, default=120, help="seconds for each proof")
    cones.add_argument("--out", required=True, help="patch as JSON")
    cones.add_argument("--verilog", required=True, help="patch logic as a module of assignments")

    spares = commands.add_parser("spares", help="mapped patch onto free spares of the layout")
    spares.add_argument("--patch", required=True)
    spares.add_argument("--mapped", required=True, help="patch logic mapped onto spare kinds")
    spares.add_argument("--layout", required=True, help="netlist of the routed layout")
    spares.add_argument("--def", dest="def_file", required=True, help="DEF of the routed layout")
    spares.add_argument("--liberty", nargs="+", required=True)
    spares.add_argument("--prefix", default="spare_")
    spares.add_argument("--kinds", nargs="+", required=True)
    spares.add_argument("--flop", required=True, help="master of the spare flops")
    spares.add_argument("--inverter", default="sg13g2_inv_1")
    spares.add_argument("--used", required=True, help="used spares as CSV")
    spares.add_argument("--tcl", required=True, help="connections for the layout")
    spares.add_argument("--netlist", required=True, help="released synthesized netlist with the patch")
    spares.add_argument("--top-metal", type=int, default=3, help="highest metal that the change may reach")
    spares.add_argument("--tries", type=int, default=16, help="layout nets of one word offered to the solver")
    spares.add_argument("--max-fanout", type=int, default=8, help="the kit's fanout limit")
    spares.add_argument("--timeout", type=int, default=120, help="seconds for each proof")
    spares.add_argument("--upper", required=True, help="cut nets whose wires reach higher, one a line (a report)")

    args = parser.parse_args()
    sys.setrecursionlimit(100000)
    {"cones": command_cones, "spares": command_spares}[args.command](args)


if __name__ == "__main__":
    main()
