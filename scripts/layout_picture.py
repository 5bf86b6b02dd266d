"""Small picture of a routed DEF: rows by orientation, signal wires on met2 to met4, macros."""

import argparse
import os
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--resolution", type=float, default=2.6, help="microns per pixel")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Layout, without the power grid, which would cover every wire at this scale
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in args.lef]
config.read_lef_with_def = False
config.produce_special_routing = False
config.produce_cell_outlines = False
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

# Rows and macros on layers of their own. The reader keeps no rows, so they are taken
# from the DEF text.
ROWS_N = (100, 0)
ROWS_FS = (101, 0)
MACROS = (102, 0)
rows_n = layout.layer(*ROWS_N)
rows_fs = layout.layer(*ROWS_FS)
macros = layout.layer(*MACROS)

text = open(args.def_file).read()
def_units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
scale = 1.0 / def_units / layout.dbu
row_height = None
row_pattern = re.compile(r"^ROW \S+ (\S+) (\d+) (\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0", re.M)
for match in row_pattern.finditer(text):
    site, x, y, orientation, count, step = match.groups()
    if row_height is None:
        site_cell = layout.cell(site)
        row_height = site_cell.bbox().height() if site_cell else round(2.72 / layout.dbu)
    left = round(int(x) * scale)
    bottom = round(int(y) * scale)
    right = round((int(x) + int(count) * int(step)) * scale)
    layer = rows_n if orientation == "N" else rows_fs
    top.shapes(layer).insert(db.Box(left, bottom, right, bottom + row_height))

for instance in top.each_inst():
    if instance.cell.name.startswith("sky130_sram"):
        top.shapes(macros).insert(instance.bbox())

# View: solid fills without antialiasing, so that the PNG holds few colours
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()


def show(layer, fill, frame, width=0):
    node = lay.LayerPropertiesNode()
    node.source = f"{layer[0]}/{layer[1]}@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = 0
    node.width = width
    view.insert_layer(view.end_layers(), node)


show(ROWS_N, 0xE4E4E4, 0xE4E4E4)
show(ROWS_FS, 0xC4C4C4, 0xC4C4C4)
show((7, 0), 0x3060D0, 0x3060D0)
show((9, 0), 0x20A040, 0x20A040)
show((11, 0), 0xD07020, 0xD07020)
show(MACROS, 0xE8C8C8, 0x802020, 2)

box = top.dbbox()
width = round(box.width() / args.resolution)
height = round(box.height() / args.resolution)
view.save_image_with_options(args.out, width, height, 1, 1, 0, box, False)
print(f"{args.out}: {width} x {height} pixels, {os.path.getsize(args.out)} bytes")
