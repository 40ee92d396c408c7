#!/usr/bin/env python3
# =============================================================================
# def_wires.py: wiring of two DEFs compared by net and layer
# =============================================================================

import argparse
import re
import sys
from collections import Counter


def sections(path):
    text = open(path).read()
    found = {}
    for name in ("COMPONENTS", "SPECIALNETS", "NETS", "PINS"):
        start = re.search(rf"\n{name} \d+ ;", text)
        end = text.find(f"END {name}")
        if not start or end < 0:
            sys.exit(f"def_wires: {path} has no {name} section")
        found[name] = text[start.end():end]
    nets = {}
    for match in re.finditer(r"\n\s*- (\S+)(.*?);(?=\n)", found["NETS"], re.S):
        body = match.group(2)
        split = body.find("+ ROUTED")
        nets[match.group(1)] = (body[:split] if split >= 0 else body, body[split:] if split >= 0 else "")
    declared = int(re.search(r"\nNETS (\d+) ;", text).group(1))
    if declared != len(nets):
        sys.exit(f"def_wires: {path} declares {declared} nets and {len(nets)} were read")
    return found, nets


def segments(wiring):
    return {part.strip() for part in re.split(r"\+ ROUTED|\bNEW\b", wiring) if part.strip()}


def layers(segment):
    """Metal layer of a segment and the cut layers of its vias."""
    names = set(re.findall(r"^(\w+)", segment))
    for via in re.findall(r"\)\s+(\w+)\s*$", segment):
        cut = re.match(r"(TopVia\d|Via\d)", via)
        names.add(cut.group(1) if cut else via)
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--list", type=int, default=40, help="nets listed")
    args = parser.parse_args()

    before_sections, before = sections(args.before)
    after_sections, after = sections(args.after)
    for name in ("COMPONENTS", "SPECIALNETS", "PINS"):
        same = before_sections[name] == after_sections[name]
        print(f"def_wires: {name.lower():12s} {'same' if same else 'DIFFERENT'}")

    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    connected = sorted(net for net in before if net in after and before[net][0] != after[net][0])
    rewired = sorted(net for net in before if net in after and before[net][1] != after[net][1])
    moved_only = [net for net in rewired if net not in connected]

    shapes = Counter()
    by_net = {}
    for net in rewired + added:
        old = segments(before[net][1]) if net in before else set()
        new = segments(after[net][1])
        changed = Counter()
        for segment in old ^ new:
            for layer in layers(segment):
                changed[layer] += 1
        shapes.update(changed)
        by_net[net] = changed
    print(f"def_wires: nets {len(before)} before, {len(after)} after; {len(added)} added, {len(removed)} removed, "
          f"{len(connected)} with other pins, {len(rewired)} with other wires, "
          f"{len(moved_only)} of them with the same pins")
    order = sorted(shapes, key=lambda name: (re.sub(r"\d", "", name), int(re.sub(r"\D", "", name) or 0)))
    print("def_wires: layers with other shapes: " + (", ".join(f"{name} {shapes[name]}" for name in order) or "none"))
    for net in (rewired + added)[:args.list]:
        kind = "added" if net in added else ("same pins" if net in moved_only else "other pins")
        detail = ", ".join(f"{name} {count}" for name, count in sorted(by_net[net].items()))
        print(f"def_wires:   {net:32s} {kind:10s} {detail}")
    if removed:
        print(f"def_wires: removed nets {', '.join(removed[:10])}")


if __name__ == "__main__":
    main()
