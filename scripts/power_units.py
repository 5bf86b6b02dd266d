#!/usr/bin/env python3
"""Power of each unit of the design, from sign-off's power by instance and the netlist.

With --limits, the SRAMs' figures of the specification ([power] macro_mw of the limits file,
which sign-off adds to each instance) are shown apart from their Liberty energy, and the total
with them is the figure that sign-off reports as power_mw.
"""
import collections
import re
import sys
import tomllib

# Output pins of the standard cells and the SRAMs; every other pin is an input.
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "COUT", "SUM", "HI", "LO"}
LANE_UNITS = {
    "u_phase": "phase generator",
    "u_table": "table logic",
    "u_demod": "demodulator",
    "u_integrator": "integrator",
    "u_synth": "synthesis",
    "u_decimator": "decimator",
    "u_frame": "frame buffer logic",
    "u_channel_regs": "channel registers",
}
TOP_UNITS = {
    "u_cfg_front": "register port",
    "u_cfg_core": "register port",
    "u_regs": "register port",
    "u_cfg_reset": "register port",
    "u_stream": "frame stream",
    "u_output": "output stage",
    "u_timebase": "timebase and window",
    "u_window": "timebase and window",
    "u_core_reset": "core reset",
}
# Cells that the layout steps add, by the names that those steps give them
ADDED = [
    (r"^clkbuf_macro_", "clock tree: SRAM clock buffers"),
    (r"^clkbuf_", "clock tree: buffers"),
    (r"^hold\d", "repair: hold delay cells"),
    (r"^(rebuffer|load_slew|max_cap|wire|split|fanout|clone)\d", "repair: buffers and sized copies"),
    (r"^(antbuf|antload)\d", "repair: antenna buffers"),
    (r"^(input|output)\d|_port_buffer$", "repair: port buffers"),
    (r"^scan_enable_buffer_", "scan enable buffers"),
    (r"^spare_", "spares"),
    (r"^ANTENNA_", "antenna diodes"),
    (r"^(TAP|FILLER|PHY)", "taps and fill"),
]


def plain(name):
    return name.replace("\\", "")


def unit_of_register(name):
    """Unit of a register, clock gate or SRAM from its hierarchical name, else None."""
    name = plain(name)
    match = re.match(r"gen_lane\[(\d+)\]\.u_lane\.(\w+)", name)
    if match:
        lane, module = match.groups()
        # The lane sums that the output stage takes are counted apart from the synthesis unit.
        if re.match(r"gen_lane\[\d+\]\.u_lane\.u_synth\.(nuller|carrier)_sum\[", name):
            return f"lane {lane} lane sums"
        return f"lane {lane} {LANE_UNITS.get(module, 'other')}"
    first = name.split(".")[0]
    if first in TOP_UNITS:
        return TOP_UNITS[first]
    if "." in name or "$" in name:
        return "top other"
    return None


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");", text.index("module ")) + 2:]
    cells = {}
    instance = re.compile(r"^\s*(sky130\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    pin = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[\w\[\]]+)?\s*\)")
    for master, name, pins in instance.findall(body):
        cells[plain(name)] = (master, [(p, (n or "").strip()) for p, n in pin.findall(pins)])
    if not cells:
        raise SystemExit(f"no cells read from {path}")
    return cells


def main():
    args = sys.argv[1:]
    macro_mw = None
    if len(args) == 4 and args[0] == "--limits":
        with open(args[1], "rb") as limits:
            macro_mw = tomllib.load(limits).get("power", {}).get("macro_mw")
        if not macro_mw:
            raise SystemExit(f"no [power] macro_mw in {args[1]}")
        args = args[2:]
    if len(args) != 2:
        raise SystemExit("usage: power_units.py [--limits LIMITS.toml] INSTANCES.tsv NETLIST.v")
    power = {}
    with open(args[0]) as tsv:
        header = tsv.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise SystemExit(f"unexpected columns in {args[0]}: {header}")
        for line in tsv:
            fields = line.rstrip("\n").split("\t")
            power[plain(fields[0])] = (fields[1], [float(v) for v in fields[2:6]])
    cells = read_netlist(args[1])

    loads = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin_name, net in pins:
            if net and pin_name not in OUTPUT_PINS and not pin_name.startswith("dout"):
                loads[net].append(name)

    kind = {}
    for name, (master, _) in cells.items():
        for pattern, label in ADDED:
            if re.search(pattern, name):
                kind[name] = label
                break
        else:
            if master.startswith("sky130_sram_2kbyte"):
                kind[name] = "SRAM: tables"
            elif master.startswith("sky130_sram_1kbyte"):
                kind[name] = "SRAM: frame buffers"
            elif re.search(r"__s?dlclkp", master):
                kind[name] = "clock gates"

    # Registers, latches, clock gates, SRAMs and spares end a cone; buffers are passed through.
    def is_sink(name):
        master = cells[name][0]
        return bool(re.search(r"__(s?df|sedf|edf|dl)|^sky130_sram", master) or name.startswith("spare_"))

    # Logic goes to the units whose registers, gates or macros it feeds, in equal shares.
    memo = {}

    def units_fed(name):
        if name in memo:
            return memo[name]
        memo[name] = frozenset()
        found = set()
        for pin_name, net in cells[name][1]:
            if pin_name not in OUTPUT_PINS or not net:
                continue
            for load in loads.get(net, ()):
                if is_sink(load):
                    unit = unit_of_register(load)
                    found.add(unit if unit else kind.get(load, "other"))
                else:
                    found |= units_fed(load)
        memo[name] = frozenset(found) if found else frozenset({"outputs"})
        return memo[name]

    sys.setrecursionlimit(100000)
    table = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0, 0.0])
    unmatched = [name for name in power if name not in cells]
    for name, (master, values) in power.items():
        if name not in kind and name not in cells:
            for pattern, label in ADDED:
                if re.search(pattern, name):
                    kind[name] = label
                    break
        if name in kind:
            shares = {kind[name]: 1.0}
        elif name in cells and is_sink(name):
            shares = {unit_of_register(name) or "top other": 1.0}
        elif name in cells:
            fed = units_fed(name)
            shares = {unit: 1.0 / len(fed) for unit in fed}
        else:
            shares = {"not in the netlist": 1.0}
        for unit, share in shares.items():
            row = table[unit]
            row[0] += share
            for i in range(4):
                row[i + 1] += share * values[i]

    lane_totals = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0, 0.0])
    for unit, row in table.items():
        match = re.match(r"lane (\d+) ", unit)
        if match:
            for i in range(5):
                lane_totals[f"lane {match.group(1)} total"][i] += row[i]
    total = [sum(row[i] for row in table.values()) for i in range(5)]

    def line(label, row):
        return f"{label}\t{row[0]:.0f}\t" + "\t".join(f"{1000 * v:.3f}" for v in row[1:])

    print("unit\tcells\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw")
    for unit in sorted(table):
        print(line(unit, table[unit]))
    for unit in sorted(lane_totals):
        print(line(unit, lane_totals[unit]))
    print(line("all instances (Liberty)", total))
    if macro_mw is not None:
        # The specification's figure of each SRAM, added to every instance of it
        added = 0.0
        for master, figure in sorted(macro_mw.items()):
            count = sum(1 for name, (cell, _) in power.items() if cell == master)
            if not count:
                raise SystemExit(f"no instance of {master} in {args[0]}")
            label = "tables" if "2kbyte" in master else "frame buffers"
            print(f"SRAM: {label}, specification's figure\t{count}\t\t\t\t{count * figure:.3f}")
            added += count * figure / 1000
        print(f"power with the specification's SRAM figures\t{total[0]:.0f}\t\t\t\t{1000 * (total[4] + added):.3f}")
    if unmatched:
        print(f"# {len(unmatched)} instances of the power report are not in the netlist, "
              f"such as {unmatched[0]}", file=sys.stderr)


if __name__ == "__main__":
    main()
