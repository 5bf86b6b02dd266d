#!/usr/bin/env python3
"""Splice the wiring of the nets that an ECO routing pass routed into a DEF."""
import argparse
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
    if not args.restore and components != routed_components:
        sys.exit("the routing pass changed the cells: its COMPONENTS differ from the input's")

    # The nets file has "route NET" (the routed entry replaces the input's) and "branch NET
    # PARENT" (the net's wiring is added to PARENT's entry). With --restore it names the
    # changed nets whose wiring the edit's repair took away, whose wiring comes back from
    # the ECO's start. The scratch session must have left the cells as they were.
    replace = {}
    extra = {}
    with open(args.nets) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) == 2 and words[0] == "route":
                replace[words[1]] = True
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
