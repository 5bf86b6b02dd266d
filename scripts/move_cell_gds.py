#!/usr/bin/env python3
"""Writes a copy of a GDS with one standard cell of the top moved by one placement site,
as the bad input on which the mask comparison (scripts/mask_diff.py) must report base layers."""
import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("gds")
parser.add_argument("out")
parser.add_argument("--top", required=True)
parser.add_argument("--site", type=float, default=0.46, help="site width in microns")
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"move_cell_gds: no top cell {args.top}")
# The first logic cell by name and place, so that the copy is the same on every run
candidates = []
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("sky130_fd_sc_hd__") and not any(kind in name for kind in ("fill", "tap", "decap")):
        candidates.append((name, instance.trans.disp.x, instance.trans.disp.y, instance))
if not candidates:
    sys.exit("move_cell_gds: the top holds no logic cell")
name, x, y, instance = min(candidates, key=lambda item: item[:3])
step = round(args.site / layout.dbu)
instance.transform(db.Trans(db.Vector(step, 0)))
layout.write(args.out)
print(f"moved {name} at ({x * layout.dbu:.2f}, {y * layout.dbu:.2f}) um by {args.site} um")
