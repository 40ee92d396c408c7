#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# remove_ports.py: netlist copy for the equivalence check
# -----------------------------------------------------------------------------
"""Copy a flat Verilog netlist with the named outputs of its top module turned
into plain wires, for an equivalence check against a reference without them.
Tie cells become constant assignments, since the layout gives every tied pin
a tie of its own, named after its load, and the checker's register pairing
reads those names."""

import re
import sys


def remove_ports(text, top, ports):
    header = re.compile(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", re.S)
    found = header.search(text)
    if not found:
        sys.exit(f"remove_ports: no module {top}")
    names = [name.strip() for name in found.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"remove_ports: {top} has no port {', '.join(missing)}")
    kept = [name for name in names if name not in ports]
    text = text[:found.start(1)] + ",\n    ".join(kept) + text[found.end(1):]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
        if count != 1:
            sys.exit(f"remove_ports: {port} is not an output of {top}")
    return text


TIE = re.compile(r"^\s*sg13g2_tie(hi|lo)\s+\S+\s*\(\s*\.L_(?:HI|LO)\((.*?)\)\s*\)\s*;", re.M | re.S)


def tie_constants(text):
    def constant(match):
        return f" assign {match.group(2).strip()} = 1'b{1 if match.group(1) == 'hi' else 0};"
    return TIE.sub(constant, text)


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: remove_ports.py NETLIST OUTPUT TOP PORT...")
    source, target, top, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(tie_constants(remove_ports(text, top, ports)))


if __name__ == "__main__":
    main()
