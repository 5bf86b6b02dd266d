#!/usr/bin/env python3
"""Copy a hand-off view with the block's cell renamed: rename_cell.py KIND SOURCE TARGET OLD NEW.

KIND is lef, verilog, spef or gds. With OLD equal to NEW the copy is exact.
"""
import re
import shutil
import sys

kind, source, target, old, new = sys.argv[1:6]
if old == new:
    if source != target:
        shutil.copyfile(source, target)
    sys.exit(0)

if kind == "gds":
    import klayout.db as db

    layout = db.Layout()
    layout.read(source)
    tops = [cell for cell in layout.top_cells()]
    if len(tops) != 1 or tops[0].name != old:
        sys.exit(f"{source}: the top cell is not {old} alone ({[cell.name for cell in tops]})")
    if layout.has_cell(new):
        sys.exit(f"{source}: a cell {new} exists already")
    tops[0].name = new
    layout.write(target)
    sys.exit(0)

patterns = {
    "lef": [(rf"^MACRO {re.escape(old)}$", f"MACRO {new}"), (rf"^END {re.escape(old)}$", f"END {new}")],
    "verilog": [(rf"^module {re.escape(old)}\b", f"module {new}")],
    "spef": [(rf'^\*DESIGN "{re.escape(old)}"$', f'*DESIGN "{new}"')],
}
if kind not in patterns:
    sys.exit(f"unknown kind {kind}")
with open(source) as file:
    text = file.read()
for pattern, replacement in patterns[kind]:
    text, count = re.subn(pattern, replacement, text, flags=re.M)
    if count != 1:
        sys.exit(f"{source}: {count} lines match {pattern}, not one")
with open(target, "w") as file:
    file.write(text)
