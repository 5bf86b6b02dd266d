#!/usr/bin/env python3
"""Cells and cell area that each layout stage adds to the synthesis netlist, by kind."""
import collections
import re
import sys

KINDS = [
    (r"^TAP", "taps"),
    (r"^(FILLER|PHY)", "fill"),
    (r"^ANTENNA_", "antenna diodes"),
    (r"^spare_", "spares"),
    (r"^clkbuf_", "clock buffers"),
    (r"^hold\d", "hold delay cells"),
    (r"^(input|output)\d|_port_buffer$", "port buffers"),
    (r"^scan_(enable|in)_", "scan enable and scan-in buffers"),
    (r"^(antbuf|antload)\d", "antenna repair buffers"),
    (r"^(rebuffer|load_slew|max_cap|wire|split|fanout|clone)\d", "repair buffers"),
]


def kind_of(name, master):
    for pattern, label in KINDS:
        if re.search(pattern, name):
            return label
    if re.search(r"__s?dlclkp", master):
        return "clock gates"
    return "other new cells"


def read_list(path):
    cells = {}
    for line in open(path):
        name, master, area = line.rstrip("\n").split("\t")
        cells[name.replace("\\", "")] = (master, float(area))
    if not cells:
        raise SystemExit(f"no cells in {path}")
    return cells


def read_netlist(path, areas):
    text = open(path).read()
    cells = {}
    for master, name in re.findall(r"^\s*(sky130\w+)\s+(\\\S+|\w+)\s*\(", text, re.M):
        if master not in areas:
            raise SystemExit(f"no area for {master} of the netlist")
        cells[name.replace("\\", "")] = (master, areas[master])
    if not cells:
        raise SystemExit(f"no cells in {path}")
    return cells


def main():
    if len(sys.argv) < 4 or len(sys.argv) % 2:
        raise SystemExit("usage: cell_growth.py SYNTH.v STAGE LIST.tsv [STAGE LIST.tsv ...]")
    stages = [(sys.argv[i], read_list(sys.argv[i + 1])) for i in range(2, len(sys.argv), 2)]
    areas = {}
    for _, cells in stages:
        for master, area in cells.values():
            areas[master] = area
    previous = ("synthesis", read_netlist(sys.argv[1], areas))

    def physical(cells):
        return [v for k, v in cells.items()
                if not re.match(r"(TAP|FILLER|PHY)", k) and not v[0].startswith("sky130_sram")]

    print("stage\tchange\tkind\tcells\tarea_um2")
    name, cells = previous
    logic = physical(cells)
    print(f"synthesis\ttotal\tstandard cells without taps and fill\t{len(logic)}\t{sum(a for _, a in logic):.1f}")
    totals = collections.Counter()
    for stage, cells in stages:
        _, before = previous
        added = collections.defaultdict(lambda: [0, 0.0])
        for name, (master, area) in cells.items():
            if name not in before:
                row = added[("added", kind_of(name, master))]
            elif before[name][0] != master:
                swap = re.search(r"__s(df|edf)", master) and not re.search(r"__s(df|edf)", before[name][0])
                row = added[("changed", "scan swap" if swap else "sizing")]
                area -= before[name][1]
            else:
                continue
            row[0] += 1
            row[1] += area
        for name, (master, area) in before.items():
            if name not in cells:
                row = added[("removed", kind_of(name, master))]
                row[0] -= 1
                row[1] -= area
        for (change, kind), (count, area) in sorted(added.items()):
            print(f"{stage}\t{change}\t{kind}\t{count}\t{area:.1f}")
            totals[(change, kind, "n")] += count
            totals[(change, kind, "a")] += area
        logic = physical(cells)
        print(f"{stage}\ttotal\tstandard cells without taps and fill\t{len(logic)}\t{sum(a for _, a in logic):.1f}")
        previous = (stage, cells)
    for (change, kind, what) in sorted(k for k in totals if k[2] == "n"):
        print(f"all stages\t{change}\t{kind}\t{totals[(change, kind, 'n')]}\t{totals[(change, kind, 'a')]:.1f}")


if __name__ == "__main__":
    main()
