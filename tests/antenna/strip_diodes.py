#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# strip_diodes.py: broken GDS for the antenna check's own test
# -----------------------------------------------------------------------------

import sys

import klayout.db as db

# Take out the antenna diodes that repair placed, so that the nets they
# protect must fail the strict rules
source, top_name, out = sys.argv[1:4]
layout = db.Layout()
layout.read(source)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"strip_diodes: {source} has no cell {top_name}")

removed = 0
for instance in list(top.each_inst()):
    if instance.cell.name.startswith("sg13g2_antenna"):
        instance.delete()
        removed += 1
if removed == 0:
    sys.exit(f"strip_diodes: {top_name} holds no antenna diode")

layout.write(out)
print(f"strip_diodes: removed {removed} diodes from {top_name}")
