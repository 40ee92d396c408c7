#!/usr/bin/env python3
# =============================================================================
# lef_compare.py: outline, pins and pin order of two macro LEFs
# =============================================================================

import argparse
import re
import sys


def read_lef(path, macro):
    text = open(path).read()
    body = re.search(rf"^MACRO {re.escape(macro)}\s*$(.*?)^END {re.escape(macro)}\s*$", text, re.M | re.S)
    if not body:
        sys.exit(f"lef_compare: no MACRO {macro} in {path}")
    body = body.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.M)
    if not size:
        sys.exit(f"lef_compare: MACRO {macro} in {path} has no SIZE")
    pins = []
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        name, text_of_pin = match.group(1), match.group(2)
        direction = re.search(r"DIRECTION\s+(\S+)\s*;", text_of_pin)
        use = re.search(r"USE\s+(\S+)\s*;", text_of_pin)
        shapes = []
        layer = None
        for line in text_of_pin.splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+(.*?)\s*;", line)
            if found:
                shapes.append((layer, tuple(round(float(value), 3) for value in found.group(1).split())))
        pins.append((name, direction.group(1) if direction else None, use.group(1) if use else None,
                     tuple(sorted(shapes))))
    if not pins:
        sys.exit(f"lef_compare: MACRO {macro} in {path} has no PIN")
    return {"size": size.groups(), "origin": origin.groups() if origin else None, "pins": pins}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--macro", default="acq")
    parser.add_argument("before")
    parser.add_argument("after")
    args = parser.parse_args()

    before = read_lef(args.before, args.macro)
    after = read_lef(args.after, args.macro)
    problems = []
    if before["size"] != after["size"]:
        problems.append(f"SIZE {' BY '.join(before['size'])} became {' BY '.join(after['size'])}")
    if before["origin"] != after["origin"]:
        problems.append(f"ORIGIN {before['origin']} became {after['origin']}")
    names_before = [pin[0] for pin in before["pins"]]
    names_after = [pin[0] for pin in after["pins"]]
    if sorted(names_before) != sorted(names_after):
        problems.append("pins only before: " + " ".join(sorted(set(names_before) - set(names_after))))
        problems.append("pins only after: " + " ".join(sorted(set(names_after) - set(names_before))))
    elif names_before != names_after:
        problems.append("pin order differs")
    shapes_after = {pin[0]: pin for pin in after["pins"]}
    for pin in before["pins"]:
        if pin[0] in shapes_after and pin != shapes_after[pin[0]]:
            problems.append(f"pin {pin[0]} differs in direction, use, layer or shapes")

    shapes = sum(len(pin[3]) for pin in before["pins"])
    print(f"lef_compare: {args.macro} SIZE {' BY '.join(before['size'])} against "
          f"{' BY '.join(after['size'])}, {len(names_before)} against {len(names_after)} pins, "
          f"{shapes} pin shapes before")
    for problem in problems[:20]:
        print(f"lef_compare: {problem}")
    print(f"lef_compare: {'FAIL' if problems else 'pass'}, "
          f"{len(problems)} differences in outline, pins and pin order")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
