#!/usr/bin/env python3
"""Splice the wiring of the nets that an ECO routing pass routed into a DEF."""
import argparse
import collections
import sys


def sections(path):
    """Lines of a DEF, with the NETS entries by name and the COMPONENTS section."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    entries = {}
    order = []
    components = []
    where = None
    current = None
    for index, line in enumerate(lines):
        if line.startswith("COMPONENTS "):
            where = "components"
        elif line.startswith("END COMPONENTS"):
            where = None
        elif line.startswith("NETS "):
            where = "nets"
            continue
        elif line.startswith("END NETS"):
            if current is not None:
                sys.exit(f"{path}: the net entry at line {current[1] + 1} has no end")
            where = None
        if where == "components":
            components.append(line)
        if where != "nets":
            continue
        text = line.strip()
        if current is None:
            if not text.startswith("- "):
                sys.exit(f"{path}:{index + 1}: expected a net entry, read: {line[:80]}")
            current = (text[2:].split()[0], index)
        if text.endswith(";"):
            name, start = current
            if name in entries:
                sys.exit(f"{path}: net {name} appears twice")
            entries[name] = (start, index)
            order.append(name)
            current = None
    return lines, entries, components


def routing(lines, span, name):
    """The wiring of an entry: the statements after ROUTED, each without NEW."""
    text = " ".join(line.strip() for line in lines[span[0]:span[1] + 1])
    at = text.find("+ ROUTED ")
    if at < 0:
        sys.exit(f"net {name} has no wiring")
    body = text[at + len("+ ROUTED "):].rstrip()
    if not body.endswith(";"):
        sys.exit(f"net {name}: its entry does not end with ';'")
    body = body[:-1].strip()
    if " + " in body:
        sys.exit(f"net {name}: a property follows its wiring, which the splice can't place")
    return [" ".join(part.split()) for part in body.split(" NEW ")]


VIA_LAYERS = {"L1M1": ("li1", "met1"), "M1M2": ("met1", "met2"), "M2M3": ("met2", "met3"),
              "M3M4": ("met3", "met4"), "M4M5": ("met4", "met5")}
UPPER = ("met5",)
# A contact onto a lost pin stands within this distance of the pin's box, and met1 within
# the second keeps the pin's new net from reaching it.
PIN_MARGIN = 50
ACCESS_MARGIN = 200
# Wires and via pads are up to 0.3 um wide about their centre lines, and patches lie on
# their edges, so pieces join where their centre lines or boxes come within this distance.
JOIN_MARGIN = 300


def geometry(statement):
    """Layer, segments, rectangles and vias of one wiring statement, in DEF units."""
    words = statement.replace("(", " ( ").replace(")", " ) ").split()
    layer = words[0]
    points, rects, vias = [], [], []
    at = 1
    while at < len(words):
        word = words[at]
        if word == "(":
            close = words.index(")", at)
            values = words[at + 1:close]
            last = points[-1] if points else (None, None)
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            points.append((x, y))
            at = close + 1
        elif word == "RECT":
            close = words.index(")", at + 2)
            dx1, dy1, dx2, dy2 = (int(v) for v in words[at + 2:close])
            x, y = points[-1]
            rects.append((x + dx1, y + dy1, x + dx2, y + dy2))
            at = close + 1
        else:
            prefix = word[:4]
            if prefix not in VIA_LAYERS or not points:
                sys.exit(f"unread wiring statement: {statement}")
            vias.append((word, points[-1]))
            at += 1
    segments = [(a, b) for a, b in zip(points, points[1:])] or [(points[0], points[0])]
    return layer, segments, rects, vias


def ports(statement):
    """Places where a statement can join another: (layer, box) pairs."""
    layer, segments, rects, vias = geometry(statement)
    found = []
    for (x1, y1), (x2, y2) in segments:
        found.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
    for box in rects:
        found.append((layer, box))
    for name, (x, y) in vias:
        for via_layer in VIA_LAYERS[name[:4]]:
            found.append((via_layer, (x, y, x, y)))
    return found


def meets(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def is_upper(statement):
    layer, _, _, vias = geometry(statement)
    return layer in UPPER or any(VIA_LAYERS[name[:4]][1] in UPPER for name, _ in vias)


def near_pin(statement, box, margin, wide):
    """Whether a statement touches a pin's box grown by the margin: a contact onto it or li1
    over it, and with wide also met1 over it and a via with a met1 pad there."""
    layer, segments, rects, vias = geometry(statement)
    box = (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)
    shapes = [(x, y, x, y) for name, (x, y) in vias if name[:4] == "L1M1" or (wide and name[:4] == "M1M2")]
    if layer == "li1" or (wide and layer == "met1"):
        shapes += [(min(a[0], b[0]), min(a[1], b[1]), max(a[0], b[0]), max(a[1], b[1])) for a, b in segments]
        shapes += rects
    return any(meets(shape, box) for shape in shapes)


def joins(wiring):
    """For each statement, the others that it touches."""
    places = [[(layer, (b[0] - JOIN_MARGIN, b[1] - JOIN_MARGIN, b[2] + JOIN_MARGIN, b[3] + JOIN_MARGIN))
               for layer, b in ports(statement)] for statement in wiring]
    touching = [dict() for _ in wiring]
    for i in range(len(wiring)):
        for j in range(i + 1, len(wiring)):
            layers = {la for la, a in places[i] for lb, b in places[j] if la == lb and meets(a, b)}
            if layers:
                touching[i][j] = layers
                touching[j][i] = layers
    return touching


def keep_old_wiring(name, old, routed, boxes):
    """The old wiring that a router cut back, to put back beside its routed wiring, so that
    met4 and above stay as they were. The contacts onto the pins that the net lost stay out,
    and so do the met1 and vias over those pins, where the pins' new nets must reach them,
    unless the old met4 joins the net only through them. Then the tails that lead nowhere
    go. Every piece put back must join the routed wiring (extraction refuses metal that
    reaches no pin). Returns the statements to put back."""
    if not routed:
        sys.exit(f"net {name}: its router left no wiring")
    # met4 and above that the router laid itself gives way to the old
    routed = [statement for statement in routed if not is_upper(statement) or statement in old]
    missing = list((collections.Counter(old) - collections.Counter(routed)).elements())
    # Old wire that lies on a routed wire of its layer stays out: the two would close a
    # loop of metal, which extraction can cut at the wrong place (run 43 left a scan load
    # of a hold term's enable net off the driver's tree that way).
    missing = [statement for statement in missing if not covered(statement, routed)]
    wiring = list(routed) + missing
    touching = joins(wiring)
    upper = {i for i in range(len(wiring)) if is_upper(wiring[i])}
    pieces = range(len(routed), len(wiring))
    contacts = {i for i in pieces if any(near_pin(wiring[i], box, PIN_MARGIN, False) for box in boxes)}
    over = [{i for i in pieces if near_pin(wiring[i], box, ACCESS_MARGIN, True)} - contacts for box in boxes]

    def settle(dropped):
        alive = set(range(len(wiring))) - dropped

        # A via is a tail too once the pieces that it touches all lie on one of its layers.
        # A piece that touches met4 or a via onto it stays, so that the via keeps its pad.
        def tail(i):
            near = set(touching[i]) & alive
            if near & upper:
                return False
            if geometry(wiring[i])[3]:
                return len(set().union(*(touching[i][j] for j in near))) <= 1 if near else True
            return len(near) <= 1

        changed = True
        while changed:
            changed = False
            for i in sorted(alive):
                if i >= len(routed) and i not in upper and tail(i):
                    alive.discard(i)
                    changed = True
        reached = set(range(len(routed)))
        frontier = list(reached)
        while frontier:
            for j in set(touching[frontier.pop()]) & alive:
                if j not in reached:
                    reached.add(j)
                    frontier.append(j)
        loose = alive - reached
        stranded = set()
        while loose:
            group = {min(loose)}
            frontier = list(group)
            while frontier:
                for j in set(touching[frontier.pop()]) & loose:
                    if j not in group:
                        group.add(j)
                        frontier.append(j)
            if group & upper:
                stranded |= group
            loose -= group
        return reached, stranded

    # The met1 over the lost pins nearest the stranded met4 comes back, pin by pin, until
    # the met4 joins the net again
    kept_over = set()
    while True:
        dropped = set(contacts).union(*(over[index] for index in range(len(boxes)) if index not in kept_over))
        reached, stranded = settle(dropped)
        if not stranded:
            break
        ends = [point for i in stranded & upper for _, box in ports(wiring[i]) for point in (box[:2], box[2:])]
        left = [index for index in range(len(boxes)) if index not in kept_over and over[index]]
        if not left:
            sys.exit(f"net {name}: its old met4 no longer joins its wiring, such as {wiring[min(stranded & upper)]}")
        kept_over.add(min(left, key=lambda index: min(
            abs((boxes[index][0] + boxes[index][2]) / 2 - x) + abs((boxes[index][1] + boxes[index][3]) / 2 - y)
            for x, y in ends)))
    back = [wiring[i] for i in sorted(reached) if i >= len(routed)]
    if collections.Counter(s for s in list(routed) + back if is_upper(s)) != \
            collections.Counter(s for s in old if is_upper(s)):
        sys.exit(f"net {name}: its met4 and above differ from the old wiring after the splice")
    return routed, back


def covered(statement, routed):
    """Whether a plain wire statement lies on routed wires of its layer."""
    layer, segments, rects, vias = geometry(statement)
    if rects or vias:
        return False
    lines = [segment for other in routed for other_layer, found, other_rects, other_vias in [geometry(other)]
             if other_layer == layer for segment in found]
    for (x1, y1), (x2, y2) in segments:
        if not any(on_line((x1, y1), (x2, y2), a, b) for a, b in lines):
            return False
    return True


def on_line(first, second, a, b):
    if first[0] == second[0] == a[0] == b[0]:
        return min(a[1], b[1]) <= min(first[1], second[1]) and max(first[1], second[1]) <= max(a[1], b[1])
    if first[1] == second[1] == a[1] == b[1]:
        return min(a[0], b[0]) <= min(first[0], second[0]) and max(first[0], second[0]) <= max(a[0], b[0])
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--in", dest="source", required=True, help="DEF that the pass read")
    parser.add_argument("--routed", required=True, help="DEF that the pass wrote")
    parser.add_argument("--nets", required=True, help="the pass's list of routed nets and branches")
    parser.add_argument("--out", required=True)
    parser.add_argument("--restore", action="store_true",
                        help="the routed DEF is the start, whose cells differ from the input's")
    args = parser.parse_args()

    lines, entries, components = sections(args.source)
    routed_lines, routed_entries, routed_components = sections(args.routed)
    # Cells that the pass removed and put back come later in its COMPONENTS.
    if not args.restore and sorted(components) != sorted(routed_components):
        sys.exit("the routing pass changed the cells: its COMPONENTS differ from the input's")

    # The nets file has "route NET" (the routed entry replaces the input's), "keep NET BOXES"
    # (as route, with the old wiring that the router cut back put back but for the pieces on
    # the lost pins' boxes) and "branch NET PARENT" (the net's wiring is added to PARENT's
    # entry). With --restore it names the
    # changed nets whose wiring the edit's repair took away, whose wiring comes back from
    # the ECO's start. The scratch session must have left the cells as they were.
    replace = {}
    extra = {}
    kept = {}
    with open(args.nets) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) == 2 and words[0] == "route":
                replace[words[1]] = True
            elif len(words) > 2 and words[0] == "keep" and (len(words) - 2) % 4 == 0:
                replace[words[1]] = True
                values = [int(v) for v in words[2:]]
                kept[words[1]] = [tuple(values[i:i + 4]) for i in range(0, len(values), 4)]
            elif len(words) == 3 and words[0] == "branch":
                extra.setdefault(words[2], []).append(words[1])
            else:
                sys.exit(f"{args.nets}:{number}: unread line: {line.strip()}")

    new_text = {}
    for name in replace:
        if name not in entries or name not in routed_entries:
            sys.exit(f"net {name} is missing from the input or the routed DEF")
        start, end = routed_entries[name]
        new_text[name] = routed_lines[start:end + 1]
        if name in kept:
            old = routing(lines, entries[name], name)
            wiring = routing(routed_lines, routed_entries[name], name)
            routed, back = keep_old_wiring(name, old, wiring, kept[name])
            body = list(new_text[name])
            if routed != wiring:
                # The router's own met4 leaves the entry, which is written again from its head.
                first = next((index for index, line in enumerate(body) if line.lstrip().startswith("+ ROUTED ")), None)
                if first is None or len(body) - first != len(wiring):
                    sys.exit(f"net {name}: its routed entry is not one statement a line")
                body = body[:first] + [f"      + ROUTED {routed[0]}"] + [f"      NEW {statement}" for statement in routed[1:]]
                body[-1] += " ;"
                print(f"net {name}: {len(wiring) - len(routed)} pieces of met4 that the router laid itself left out")
            body[-1] = body[-1].rstrip()
            if not body[-1].endswith(";"):
                sys.exit(f"net {name}: its routed entry does not end with ';'")
            body[-1] = body[-1][:-1].rstrip()
            body += [f"      NEW {statement}" for statement in back]
            body[-1] += " ;"
            new_text[name] = body
            print(f"net {name}: {len(back)} pieces of its old wiring put back beside the routed wiring")
    for parent, branches in extra.items():
        if parent not in entries:
            sys.exit(f"branch parent {parent} is missing from the input DEF")
        if parent in replace:
            sys.exit(f"net {parent} is both routed and a branch parent")
        start, end = entries[parent]
        body = lines[start:end + 1]
        last = body[-1].rstrip()
        if not last.endswith(";"):
            sys.exit(f"net {parent}: its entry does not end with ';'")
        body[-1] = last[:-1].rstrip()
        wired = "+ ROUTED " in " ".join(body)
        if args.restore == wired:
            sys.exit(f"net {parent} {'has' if wired else 'lacks'} wiring in the input DEF")
        for branch in branches:
            if branch not in routed_entries:
                sys.exit(f"branch {branch} is missing from the routed DEF")
            for statement in routing(routed_lines, routed_entries[branch], branch):
                body.append(f"      NEW {statement}" if wired else f"      + ROUTED {statement}")
                wired = True
        body[-1] += " ;"
        new_text[parent] = body

    out = []
    skip_until = -1
    starts = {span[0]: name for name, span in entries.items()}
    for index, line in enumerate(lines):
        if index <= skip_until:
            continue
        name = starts.get(index)
        if name in new_text:
            out.extend(new_text[name])
            skip_until = entries[name][1]
            continue
        out.append(line)
    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    print(f"spliced {len(replace)} routed nets and {sum(len(b) for b in extra.values())} branches "
          f"of {len(extra)} nets into {args.out}")


if __name__ == "__main__":
    main()
