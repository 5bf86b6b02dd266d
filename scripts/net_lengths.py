#!/usr/bin/env python3
"""Lengths of the loop's long nets: estimates from the floorplan and routed lengths.

    net_lengths.py estimate --def PLACED.def --lef SRAM.lef ...   models on the floorplan's pins
    net_lengths.py routed --def FINAL.def                         routed wire of the same nets

The models are those of Programming Exercise 2 (net-length models), Exercise P.1: the
bounding box (a), the star (c), the minimum spanning tree (d) and the Steiner tree by
insertion into the shortest-path areas of the tree's edges (e), all in l1 distance. Only
fixed objects are read from the DEF (the die, the ports and the macros), so the estimate
stands as it did at the floorplan. Logic that is not yet placed stands at the point that
the floorplan gives its unit (see the specification's Three-lane floorplan section).
"""
import argparse
import collections
import re
import statistics
import sys

BUFFERS = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal|inv|clkinv)")
BUFFER_INPUT = "A"
REGISTERS = re.compile(r"sky130_fd_sc_hd__(s?df|s?dl|sdlclkp)|sky130_sram")


def read_def(path, routing):
    die = None
    pins = {}
    comps = {}
    nets = {}
    lengths = collections.Counter()
    section = None
    statement = ""
    with open(path) as file:
        for line in file:
            text = line.strip()
            if text.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                die = (numbers[0] / 1000, numbers[1] / 1000, numbers[2] / 1000, numbers[3] / 1000)
            for name in ("COMPONENTS", "PINS", "NETS"):
                if text.startswith(name + " "):
                    section = name
                elif text.startswith("END " + name):
                    section = None
            if section is None or text.startswith(("COMPONENTS", "PINS", "NETS")):
                continue
            statement += " " + text
            if not text.endswith(";"):
                continue
            body, statement = statement, ""
            name_match = re.match(r"\s*-\s+(\S+)", body)
            if not name_match:
                continue
            name = name_match.group(1)
            if section == "COMPONENTS":
                place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", body)
                master = body.split()[2]
                comps[name] = (master, place and (int(place.group(1)) / 1000, int(place.group(2)) / 1000, place.group(3)))
            elif section == "PINS":
                place = re.search(r"\+ PLACED \( (-?\d+) (-?\d+) \)", body)
                if place:
                    pins[name] = (int(place.group(1)) / 1000, int(place.group(2)) / 1000)
            else:
                head = body.split(" + ")[0]
                nets[name] = re.findall(r"\( (\S+) (\S+) \)", head)
                if routing:
                    lengths[name] = routed_length(body)
    return die, pins, comps, nets, lengths


def routed_length(body):
    total = 0
    for segment in re.split(r"\+ ROUTED|\bNEW\b", body)[1:]:
        points = []
        last = None
        for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", segment):
            if last is None and (x == "*" or y == "*"):
                continue
            point = (int(last[0] if x == "*" else x), int(last[1] if y == "*" else y))
            points.append(point)
            last = point
        for first, second in zip(points, points[1:]):
            total += abs(first[0] - second[0]) + abs(first[1] - second[1])
    return total / 1000


def read_lef_pins(paths):
    """Pin centres of each SRAM master, relative to its origin, and its size."""
    masters = {}
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
                masters[macro] = {"pins": {}, "size": None}
            elif macro and words[:1] == ["SIZE"]:
                masters[macro]["size"] = (float(words[1]), float(words[3]))
            elif macro and words[:1] == ["PIN"]:
                pin = words[1]
            elif macro and pin and words[:1] == ["RECT"] and pin not in masters[macro]["pins"]:
                x1, y1, x2, y2 = (float(value) for value in words[1:5])
                masters[macro]["pins"][pin] = ((x1 + x2) / 2, (y1 + y2) / 2)
            elif words[:2] == ["END", pin]:
                pin = None
    return masters


def macro_pin(comps, masters, inst, pin):
    master, (x, y, orient) = comps[inst]
    px, py = masters[master]["pins"][pin]
    width, height = masters[master]["size"]
    if orient in ("FS", "MX"):
        py = height - py
    elif orient not in ("N", "R0"):
        sys.exit(f"{inst}: orientation {orient} is not handled")
    return (x + px, y + py)


# Models of Exercise P.1
def bounding_box(points):
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def star(points):
    centre = (statistics.median_low([p[0] for p in points]), statistics.median_low([p[1] for p in points]))
    return sum(distance(p, centre) for p in points)


def spanning_tree(points):
    inside = {0}
    best = {index: distance(points[0], points[index]) for index in range(1, len(points))}
    total = 0.0
    while best:
        index = min(best, key=best.get)
        total += best.pop(index)
        inside.add(index)
        for other in best:
            best[other] = min(best[other], distance(points[index], points[other]))
    return total


def nearest_in_box(point, first, second):
    return (min(max(point[0], min(first[0], second[0])), max(first[0], second[0])),
            min(max(point[1], min(first[1], second[1])), max(first[1], second[1])))


def steiner_tree(points):
    """Insertion heuristic (e): each terminal joins the nearest shortest-path area of an edge."""
    vertices = [points[0]]
    edges = []
    rest = list(points[1:])
    while rest:
        def join(point):
            if not edges:
                return distance(point, vertices[0]), None, vertices[0]
            choices = []
            for edge in edges:
                corner = nearest_in_box(point, *edge)
                choices.append((distance(point, corner), edge, corner))
            return min(choices, key=lambda choice: choice[0])
        point = min(rest, key=lambda candidate: join(candidate)[0])
        rest.remove(point)
        _, edge, corner = join(point)
        if edge is None:
            edges.append((vertices[0], point))
        else:
            edges.remove(edge)
            edges += [(edge[0], corner), (corner, edge[1]), (corner, point)]
        vertices += [corner, point]
    return sum(distance(*edge) for edge in edges)


MODELS = (("bounding box", bounding_box), ("star", star), ("spanning tree", spanning_tree), ("Steiner tree", steiner_tree))


def lanes_of(comps, kind):
    found = {}
    for name in comps:
        match = re.match(r"gen_lane\\\[(\d+)\\\]\.u_lane\.u_" + kind + r"\.u_ram(?:\.u_ram)?$", name)
        if match:
            found[int(match.group(1))] = name
    return [found[lane] for lane in sorted(found)]


def classes(die, pins, comps, masters):
    """Each net class: name and, for each bit, its source and its sinks as points."""
    tables = lanes_of(comps, "table")
    buffers = lanes_of(comps, "frame")
    box = lambda inst: (comps[inst][1][0], comps[inst][1][1], comps[inst][1][0] + masters[comps[inst][0]]["size"][0],
                        comps[inst][1][1] + masters[comps[inst][0]]["size"][1])
    band_low = max(box(inst)[3] for inst in buffers)
    band_high = min(box(inst)[1] for inst in tables)
    band_centre = (band_low + band_high) / 2
    lane_points = [((box(inst)[0] + box(inst)[2]) / 2, band_centre) for inst in tables]
    east_face = max(box(inst)[2] for inst in tables)
    output_point = ((east_face + die[2]) / 2, band_centre)
    south_pins = [point for name, point in pins.items() if name.startswith(("frame_", "cfg_"))]
    stream_point = (statistics.mean(p[0] for p in south_pins), min(box(inst)[1] for inst in buffers) / 2)
    result = collections.OrderedDict()
    result["ADC bus to the lanes"] = [[pins[f"adc_data[{bit}]"]] + lane_points for bit in range(14)]
    for lane, point in enumerate(lane_points):
        result[f"lane {lane} sums to the output registers"] = [[point, output_point]] * 67
    for lane, inst in enumerate(tables):
        result[f"table {lane} port 0 to demodulation"] = [[macro_pin(comps, masters, inst, f"dout0[{bit}]"), lane_points[lane]] for bit in range(32)]
        result[f"table {lane} port 1 to synthesis"] = [[macro_pin(comps, masters, inst, f"dout1[{bit}]"), lane_points[lane]] for bit in range(32)]
    for lane, inst in enumerate(buffers):
        result[f"frame buffer {lane} to the stream"] = [[macro_pin(comps, masters, inst, f"dout1[{bit}]"), stream_point] for bit in range(32)]
    return result


def routed_classes(comps, nets, lengths):
    """The same classes on the routed design, each bit's net followed through buffers."""
    on_pin = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            on_pin[(inst, pin)] = net

    def tree(net, through_logic=False):
        total = 0.0
        seen = set()
        todo = [net]
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            total += lengths[current]
            for inst, pin in nets[current]:
                if inst == "PIN" or inst not in comps:
                    continue
                master = comps[inst][0]
                if (BUFFERS.match(master) and pin == BUFFER_INPUT) or (through_logic and not REGISTERS.match(master)):
                    for output in ("X", "Y"):
                        if (inst, output) in on_pin and on_pin[(inst, output)] != current:
                            todo.append(on_pin[(inst, output)])
        return total

    result = collections.OrderedDict()
    # The ADC bits pass the input gating on their way to each lane's sample register.
    result["ADC bus to the lanes"] = [tree(on_pin[("PIN", f"adc_data[{bit}]")], True) for bit in range(14)]
    lanes = sorted({int(m.group(1)) for name in comps for m in [re.match(r"gen_lane\\\[(\d+)\\\]\.u_lane\.u_synth\.", name)] if m})
    for lane in lanes:
        sums = [name for name in comps if re.match(rf"gen_lane\\\[{lane}\\\]\.u_lane\.u_synth\.(nuller|carrier)_sum\\\[\d+\\\]\$", name)]
        result[f"lane {lane} sums to the output registers"] = [tree(on_pin[(name, "Q")]) for name in sums if (name, "Q") in on_pin]
    for kind, port, label in (("table", 0, "port 0 to demodulation"), ("table", 1, "port 1 to synthesis"), ("frame", 1, "to the stream")):
        for lane, inst in enumerate(lanes_of(comps, kind)):
            title = f"table {lane} {label}" if kind == "table" else f"frame buffer {lane} {label}"
            result[title] = [tree(on_pin[(inst, f"dout{port}[{bit}]")]) for bit in range(32) if (inst, f"dout{port}[{bit}]") in on_pin]
    return result


parser = argparse.ArgumentParser()
parser.add_argument("mode", choices=("estimate", "routed"))
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="*", default=[])
args = parser.parse_args()

die, pins, comps, nets, lengths = read_def(args.def_file, args.mode == "routed")
if args.mode == "estimate":
    masters = read_lef_pins(args.lef)
    print("class\tnets\t" + "\t".join(f"{name} um" for name, _ in MODELS))
    for title, bits in classes(die, pins, comps, masters).items():
        means = [statistics.mean(model(points) for points in bits) for _, model in MODELS]
        print(f"{title}\t{len(bits)}\t" + "\t".join(f"{value:.0f}" for value in means))
else:
    print("class\tnets\trouted mean um\trouted max um")
    for title, values in routed_classes(comps, nets, lengths).items():
        if not values:
            sys.exit(f"no routed nets found for {title}")
        print(f"{title}\t{len(values)}\t{statistics.mean(values):.0f}\t{max(values):.0f}")
