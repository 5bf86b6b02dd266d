#!/usr/bin/env python3
"""Write a copy of a DEF with one supply or clock wire moved by a site."""
import re
import sys

SHIFT = 460
POINT = re.compile(r"\( (-?\d+) (\S+) \)")


def shift_points(line):
    """The line with every given x of its points moved; None if it has no point."""
    if not POINT.search(line):
        return None
    return POINT.sub(lambda match: f"( {int(match.group(1)) + SHIFT} {match.group(2)} )", line)


def main():
    # supply moves the first met4 strap of VPWR, clock the first wire segment of the first
    # net marked USE CLOCK, each by one site in x; nothing to move is an error.
    if len(sys.argv) != 4 or sys.argv[1] not in ("supply", "clock"):
        sys.exit("usage: move_wire.py supply|clock IN.def OUT.def")
    kind, source, target = sys.argv[1:]
    section = "SPECIALNETS" if kind == "supply" else "NETS"
    inside = False
    in_net = False
    done = None
    out = []
    with open(source) as handle:
        for line in handle:
            if line.startswith(section + " "):
                inside = True
            elif line.startswith("END " + section):
                inside = False
            if inside and done is None:
                text = line.strip()
                if text.startswith("- "):
                    in_net = (text.split()[1] == "VPWR") if kind == "supply" else ("+ USE CLOCK" in text)
                wanted = bool(re.search(r"met4 \d+ \+ SHAPE STRIPE \( \S+ \S+ \) \( ", line)) if kind == "supply" else \
                    bool(re.search(r"(ROUTED|NEW) met\d \( \S+ \S+ \) \( ", line))
                if in_net and wanted:
                    moved = shift_points(line)
                    if moved is not None:
                        done = f"{text[:100]}"
                        line = moved
            out.append(line)
    if done is None:
        sys.exit(f"no {kind} wire to move in {source}")
    with open(target, "w") as handle:
        handle.writelines(out)
    print(f"moved by {SHIFT} in x: {done}")


if __name__ == "__main__":
    main()
