#!/usr/bin/env python3
"""Masks that differ between two GDS files of one design: a layer-by-layer XOR.

Every layer and datatype that either file holds is listed with its shapes in each file
and the count of differing shapes (the polygons of the XOR, and the labels that only one
file holds). The exit status is 1 if a layer outside --may-differ differs, or if a file
can't be read; 0 otherwise.
"""
import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("base", help="the base revision's GDS")
parser.add_argument("revision", help="the revision's GDS")
parser.add_argument("--top", required=True, help="top cell name")
parser.add_argument("--may-differ", nargs="+", required=True,
                    help="layers (NAME or LAYER/DATATYPE) that a metal-only change may alter")
parser.add_argument("--layer-names", help="KLayout layer properties file that names the layers")
parser.add_argument("--threads", type=int, default=4)
args = parser.parse_args()

# Layer names from the kit's layer properties, for the listing: "name.purpose" by number
names = {}
if args.layer_names:
    for entry in ElementTree.parse(args.layer_names).getroot().iter("properties"):
        name = entry.findtext("name") or ""
        source = entry.findtext("source") or ""
        match = re.match(r"\s*(\d+)/(\d+)", source)
        label = name.split(" - ")[0].strip() if name else ""
        if match and label and (int(match.group(1)), int(match.group(2))) not in names:
            names[(int(match.group(1)), int(match.group(2)))] = label


def layer_label(number, datatype):
    return names.get((number, datatype), "")


def read(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"mask_diff: {path} has no top cell {args.top}")
    return layout, top


base_layout, base_top = read(args.base)
revision_layout, revision_top = read(args.revision)

layers = set()
for layout in (base_layout, revision_layout):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers.add((info.layer, info.datatype))

allowed = set()
for item in args.may_differ:
    match = re.fullmatch(r"(\d+)/(\d+)", item)
    if match:
        allowed.add((int(match.group(1)), int(match.group(2))))
        continue
    found = [key for key, label in names.items() if item in (label, label.split(".")[0])]
    if not found:
        sys.exit(f"mask_diff: no layer is named {item}")
    allowed.update(found)

store = db.DeepShapeStore()
store.threads = args.threads


def shapes(layout, top, number, datatype):
    index = layout.find_layer(number, datatype)
    if index is None:
        return db.Region(), db.Texts()
    region = db.Region(top.begin_shapes_rec(index), store)
    texts = db.Texts(top.begin_shapes_rec(index), store)
    return region, texts


rows = []
failures = []
for number, datatype in sorted(layers):
    base_region, base_texts = shapes(base_layout, base_top, number, datatype)
    revision_region, revision_texts = shapes(revision_layout, revision_top, number, datatype)
    differing = (base_region ^ revision_region).merged().count()
    base_labels = {(text.string, text.x, text.y) for text in base_texts.each()}
    revision_labels = {(text.string, text.x, text.y) for text in revision_texts.each()}
    label_changes = len(base_labels ^ revision_labels)
    total = differing + label_changes
    may = (number, datatype) in allowed
    verdict = "same" if total == 0 else ("differs" if may else "DIFFERS, a base layer")
    rows.append((f"{number}/{datatype}", layer_label(number, datatype), base_region.count(),
                 revision_region.count(), differing, label_changes, verdict))
    if total and not may:
        failures.append(f"{number}/{datatype} {layer_label(number, datatype)}".strip())

print(f"# mask_diff: {os.path.basename(args.base)} against {os.path.basename(args.revision)}, top {args.top}")
print("# layer\tname\tshapes_base\tshapes_revision\tdiffering_shapes\tdiffering_labels\tverdict")
for row in rows:
    print("\t".join(str(value) for value in row))
changed = [row for row in rows if row[4] or row[5]]
print(f"# masks that differ: {', '.join(f'{row[0]} {row[1]}'.strip() for row in changed) or 'none'}")
if failures:
    print(f"FAIL base layers differ: {', '.join(failures)}")
    sys.exit(1)
print(f"PASS only layers that a metal-only change may alter differ ({len(changed)} of {len(rows)})")
