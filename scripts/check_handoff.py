#!/usr/bin/env python3
"""Check the hand-off views against the netlists and the floorplan."""
import argparse
import pathlib
import re
import sys


def lef_pins(path):
    pins = {}
    name = None
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split()
        if words[:1] == ["PIN"]:
            name = words[1]
            pins[name] = {"direction": None, "use": "SIGNAL"}
        elif name and words[:1] == ["DIRECTION"]:
            pins[name]["direction"] = words[1]
        elif name and words[:1] == ["USE"]:
            pins[name]["use"] = words[1]
        elif name and words[:2] == ["END", name]:
            name = None
    return pins


def netlist_ports(path):
    text = pathlib.Path(path).read_text()
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\)\s*;(.*?)\bendmodule", text, re.S)
    if not header:
        sys.exit(f"FAIL {path}: no module")
    declared = re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+?)\s*;", header.group(2), re.M)
    ports = {}
    for direction, high, low, name in declared:
        if high:
            step = 1 if int(low) <= int(high) else -1
            for bit in range(int(low), int(high) + step, step):
                ports[f"{name}[{bit}]"] = direction.upper()
        else:
            ports[name] = direction.upper()
    return ports


def pin_list(path):
    if not pathlib.Path(path).is_file():
        return []
    lines = [line.split() for line in pathlib.Path(path).read_text().splitlines()]
    return [words for words in lines if words and not words[0].startswith("#")]


def compare_pin_lists(layout, floorplan, label):
    problems = []
    placed = {words[1]: words for words in layout}
    planned = {words[1]: words for words in floorplan}
    for name in sorted(set(planned) - set(placed)):
        problems.append(f"FAIL {label}: pin {name} is missing")
    for name in sorted(set(placed) - set(planned)):
        problems.append(f"FAIL {label}: pin {name} is not in the floorplan")
    for name in sorted(set(placed) & set(planned)):
        if placed[name] != planned[name]:
            problems.append(f"FAIL {label}: {' '.join(placed[name])}, the floorplan has {' '.join(planned[name])}")
    if not problems and [words[1] for words in layout] != [words[1] for words in floorplan]:
        problems.append(f"FAIL {label}: pin order differs from the floorplan")
    return problems


def compare(pins, ports, label):
    problems = []
    for name in sorted(set(ports) - set(pins)):
        problems.append(f"FAIL {label}: port {name} has no LEF pin")
    for name in sorted(set(pins) - set(ports)):
        problems.append(f"FAIL {label}: LEF pin {name} is no port")
    for name in sorted(set(pins) & set(ports)):
        if pins[name]["direction"] != ports[name]:
            problems.append(f"FAIL {label}: {name} is {pins[name]['direction']} in the LEF and {ports[name]} in the netlist")
    return problems


parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--power-netlist", required=True)
parser.add_argument("--pins", required=True, help="pin list written from the layout")
parser.add_argument("--floorplan-pins", required=True, help="pin list written by the floorplan")
parser.add_argument("--cell", required=True, help="the block's cell name in every view")
parser.add_argument("views", nargs="*")
args = parser.parse_args()

problems = []
views = [args.lef, args.netlist, args.power_netlist, args.pins, *args.views]
for view in views:
    path = pathlib.Path(view)
    if not path.is_file():
        problems.append(f"FAIL {view}: not written")
    elif path.stat().st_size == 0:
        problems.append(f"FAIL {view}: empty")

pins = lef_pins(args.lef)
signal_pins = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
problems += compare(signal_pins, netlist_ports(args.netlist), args.netlist)
problems += compare(pins, netlist_ports(args.power_netlist), args.power_netlist)
problems += compare_pin_lists(pin_list(args.pins), pin_list(args.floorplan_pins), args.pins)


def cell_names(path):
    """The cell names that a view gives the block."""
    if path.endswith(".gds"):
        import klayout.db as db

        layout = db.Layout()
        layout.read(path)
        return [cell.name for cell in layout.top_cells()]
    text = pathlib.Path(path).read_text()
    if path.endswith(".lef"):
        return re.findall(r"^MACRO (\S+)$", text, re.M)
    if path.endswith(".v"):
        return re.findall(r"^module (\S+?)\s*\(", text, re.M)
    if path.endswith(".lib"):
        return re.findall(r'^\s*cell \("?([^")]+)"?\)', text, re.M)
    if path.endswith(".spef"):
        return re.findall(r'^\*DESIGN "([^"]+)"$', text, re.M)
    return None


for view in views:
    if not pathlib.Path(view).is_file():
        continue
    names = cell_names(view)
    if names is not None and names != [args.cell]:
        problems.append(f"FAIL {view}: names the block {names}, not {args.cell}")

for line in problems:
    print(line)
if problems:
    sys.exit(1)
print(f"Hand-off: {len(views)} views written for cell {args.cell}, LEF pins equal to the netlist ports "
      f"({len(signal_pins)} signal, {len(pins) - len(signal_pins)} supply), pin list equal to the floorplan's")
