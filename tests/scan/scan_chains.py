#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_chains.py: scan chain lengths from a netlist and the flow
# -----------------------------------------------------------------------------
"""Traces every scan chain of a flat netlist from scan_in[k] to scan_out[k],
and reads the lengths that the scan stitch reported in the placement log.

    scan_chains.py report LOG              lengths as the stitch reported them,
                                           as plusargs of the flush bench
    scan_chains.py trace NETLIST LOG OUT   trace, compare with the report, and
                                           write the chains into OUT

Both exit 1 on anything they cannot read or that does not agree."""

import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|[().,{}\[\]:;=]|\S")
DECLARATION = {"input", "output", "inout", "wire", "supply0", "supply1", "tri"}
BUFFER = re.compile(r"^sg13g2_(buf|dlygate|dlyb)")
INVERTER = re.compile(r"^sg13g2_inv_")
REPORT = re.compile(r"^scan: (\d+) chains of ([\d, ]+) flops$", re.M)


class NetlistError(Exception):
    pass


# =============================================================================
# Netlist
# =============================================================================

def statements(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    current = []
    for token in tokens:
        if token == ";":
            yield current
            current = []
        elif token == "endmodule":
            if current:
                raise NetlistError("statement without ';' before endmodule: " + " ".join(current[:8]))
            yield [token]
        else:
            current.append(token)
    if current:
        raise NetlistError("text after the last statement: " + " ".join(current[:8]))


def name(token):
    return token[1:] if token.startswith("\\") else token


def connection(tokens):
    """One net for a plain or bit-selected name, None for an open pin, and a
    list for a concatenation or constant, which no chain passes through."""
    if not tokens:
        return None
    if len(tokens) == 1:
        return name(tokens[0])
    if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]" and tokens[2].isdigit():
        return f"{name(tokens[0])}[{tokens[2]}]"
    if tokens[0] == "{" and tokens[-1] == "}":
        return list(tokens)
    raise NetlistError("connection not understood: " + " ".join(tokens))


def instance(tokens):
    if len(tokens) < 4 or tokens[2] != "(" or tokens[-1] != ")":
        raise NetlistError("statement not understood: " + " ".join(tokens[:8]))
    master, label = tokens[0], name(tokens[1])
    pins = {}
    body = tokens[3:-1]
    at = 0
    while at < len(body):
        if body[at] == "," and at > 0:
            at += 1
        if body[at] != "." or body[at + 2] != "(":
            raise NetlistError(f"{label}: pin list not understood near " + " ".join(body[at:at + 6]))
        pin = body[at + 1]
        depth, end = 1, at + 3
        while depth:
            if end >= len(body):
                raise NetlistError(f"{label}: pin {pin} not closed")
            depth += {"(": 1, ")": -1}.get(body[end], 0)
            end += 1
        pins[pin] = connection(body[at + 3:end - 1])
        at = end
    return master, label, pins


def read_netlist(path):
    """Instances of the one module in the file as {name: (master, pins)}."""
    with open(path) as handle:
        text = handle.read()
    modules = []
    instances = {}
    for tokens in statements(text):
        if tokens[0] == "module":
            modules.append(tokens[1])
        elif tokens[0] == "endmodule" or tokens[0] in DECLARATION:
            continue
        elif tokens[0] == "assign":
            raise NetlistError("assign statements are not traced: " + " ".join(tokens[:8]))
        else:
            master, label, pins = instance(tokens)
            if label in instances:
                raise NetlistError(f"instance {label} twice")
            instances[label] = (master, pins)
    if len(modules) != 1:
        raise NetlistError(f"{len(modules)} modules, expected one flat module")
    return instances


# =============================================================================
# Chains
# =============================================================================

def trace(instances, chains):
    loads = {}
    for label, (master, pins) in instances.items():
        for pin, net in pins.items():
            if isinstance(net, str):
                loads.setdefault(net, []).append((label, pin))
    flops = {label for label, (master, pins) in instances.items() if "SCD" in pins}

    # Scan data pins and scan outputs that a net reaches through buffers and
    # inverters, each with the number of inversions on the way
    def reach(net):
        found, ports, todo, seen = [], [], [(net, 0)], set()
        while todo:
            net, inversions = todo.pop()
            if net in seen:
                continue
            seen.add(net)
            match = re.fullmatch(r"scan_out\[(\d+)\]", net)
            if match:
                ports.append((int(match.group(1)), inversions % 2))
            for label, pin in loads.get(net, []):
                master, pins = instances[label]
                if pin == "SCD":
                    found.append((label, inversions % 2))
                elif pin == "A" and BUFFER.match(master) and isinstance(pins.get("X"), str):
                    todo.append((pins["X"], inversions))
                elif pin == "A" and INVERTER.match(master) and isinstance(pins.get("Y"), str):
                    todo.append((pins["Y"], inversions + 1))
        return found, ports

    result = []
    chained = set()
    for k in range(chains):
        chain = []
        net = f"scan_in[{k}]"
        while True:
            found, ports = reach(net)
            if len(found) == 1 and not ports and found[0][1] == 0:
                flop = found[0][0]
                if flop in chained:
                    raise NetlistError(f"chain {k}: {flop} is reached twice")
                chained.add(flop)
                chain.append(flop)
                net = instances[flop][1].get("Q")
                if not isinstance(net, str):
                    raise NetlistError(f"chain {k}: {flop} has no net on Q")
            elif not found and ports == [(k, 0)]:
                break
            else:
                where = chain[-1] if chain else f"scan_in[{k}]"
                raise NetlistError(f"chain {k}: after {where} the chain reaches flops {found[:4]} "
                                   f"and scan outputs {ports}, expected one of them, not inverted")
        result.append(chain)
    missing = sorted(flops - chained)
    if missing:
        raise NetlistError(f"{len(missing)} scan flops on no chain, such as {', '.join(missing[:4])}")
    return result


def reported_lengths(path):
    with open(path) as handle:
        found = REPORT.findall(handle.read())
    if len(found) != 1:
        raise NetlistError(f"{path}: {len(found)} chain reports of the scan stitch, expected one")
    count, lengths = found[0]
    lengths = [int(value) for value in lengths.split(",")]
    if len(lengths) != int(count):
        raise NetlistError(f"{path}: {count} chains reported with {len(lengths)} lengths")
    return lengths


# =============================================================================
# Commands
# =============================================================================

def main():
    try:
        if len(sys.argv) == 3 and sys.argv[1] == "report":
            lengths = reported_lengths(sys.argv[2])
            print(" ".join(f"+chain{k}={length}" for k, length in enumerate(lengths)))
        elif len(sys.argv) == 5 and sys.argv[1] == "trace":
            netlist, log, output = sys.argv[2:]
            lengths = reported_lengths(log)
            chains = trace(read_netlist(netlist), len(lengths))
            traced = [len(chain) for chain in chains]
            with open(output, "w") as handle:
                for k, chain in enumerate(chains):
                    for position, flop in enumerate(chain):
                        handle.write(f"{k} {position} {flop}\n")
            print(f"traced:   {', '.join(map(str, traced))} flops ({sum(traced)} in all)")
            print(f"reported: {', '.join(map(str, lengths))} flops")
            if traced != lengths:
                raise NetlistError("the traced chains differ from the reported ones")
        else:
            sys.exit(__doc__)
    except (OSError, NetlistError) as error:
        sys.exit(f"scan_chains: {error}")


if __name__ == "__main__":
    main()
