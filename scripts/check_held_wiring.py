#!/usr/bin/env python3
"""Check that an ECO held the supply and clock wiring of its start."""
import collections
import sys

ROUTING_KEYS = ("+ ROUTED ", "+ FIXED ", "+ COVER ", "+ NOSHIELD ")


def read_entries(path, section):
    """Entries of a DEF section by net name, each as one line of text."""
    entries = {}
    found = False
    with open(path) as handle:
        inside = False
        current = None
        parts = []
        for number, line in enumerate(handle, 1):
            if line.startswith(section + " "):
                inside = found = True
                continue
            if inside and line.startswith("END " + section):
                if current is not None:
                    sys.exit(f"{path}:{number}: the entry of {current} has no end")
                inside = False
                continue
            if not inside:
                continue
            text = line.strip()
            if current is None:
                if not text.startswith("- "):
                    sys.exit(f"{path}:{number}: expected an entry of {section}, read: {text[:80]}")
                current = text[2:].split()[0]
                parts = []
            parts.append(text)
            if text.endswith(";"):
                if current in entries:
                    sys.exit(f"{path}: {current} appears twice in {section}")
                entries[current] = " ".join(parts)[:-1].rstrip()
                current = None
    if not found:
        sys.exit(f"{path}: no {section} section")
    return entries


def split_entry(text):
    """Header (name, pins, properties) and the routing statements of an entry."""
    starts = [text.find(key) for key in ROUTING_KEYS if text.find(key) >= 0]
    if not starts:
        return text, collections.Counter()
    at = min(starts)
    header, body = text[:at], text[at:]
    statements = []
    for piece in body.split(" NEW "):
        words = piece.split()
        if words and words[0] == "+" and len(words) > 1 and words[1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            words = words[2:]
        if not words:
            sys.exit(f"an empty wiring statement in: {text[:80]}")
        statements.append(" ".join(words))
    return header, collections.Counter(statements)


def layer_of(statement):
    return statement.split()[0]


def compare(kind, name, start, final, problems, layers):
    _, before = split_entry(start)
    _, after = split_entry(final)
    for statement in before:
        layers[layer_of(statement)] += before[statement]
    if before == after:
        return
    gone = before - after
    new = after - before
    problems.append(f"FAIL {kind} net {name}: {sum(gone.values())} statements gone, "
                    f"{sum(new.values())} new")
    for statement in list(gone)[:3]:
        problems.append(f"  gone: {statement[:120]}")
    for statement in list(new)[:3]:
        problems.append(f"  new:  {statement[:120]}")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_held_wiring.py START.def FINAL.def")
    start_path, final_path = sys.argv[1:]
    # Each supply net's special wiring on every layer and each clock net's wiring are
    # compared statement by statement as multisets, so that the order in which a tool
    # writes them does not count. Clock pins are sign-off's to judge, so they are not
    # compared. Any difference, missing section or unreadable entry fails.
    problems = []

    start_special = read_entries(start_path, "SPECIALNETS")
    final_special = read_entries(final_path, "SPECIALNETS")
    if set(start_special) != set(final_special):
        problems.append(f"FAIL special nets differ: {sorted(set(start_special) ^ set(final_special))}")
    supply_layers = collections.Counter()
    for name in sorted(set(start_special) & set(final_special)):
        compare("supply", name, start_special[name], final_special[name], problems, supply_layers)
    if not sum(supply_layers.values()):
        problems.append("FAIL the start has no supply wiring to compare")

    start_nets = read_entries(start_path, "NETS")
    final_nets = read_entries(final_path, "NETS")
    clocks = {name for name, text in start_nets.items() if "+ USE CLOCK" in split_entry(text)[0]}
    final_clocks = {name for name, text in final_nets.items() if "+ USE CLOCK" in split_entry(text)[0]}
    if clocks != final_clocks:
        problems.append(f"FAIL clock nets differ: {sorted(clocks ^ final_clocks)[:10]}")
    clock_layers = collections.Counter()
    for name in sorted(clocks & final_clocks):
        compare("clock", name, start_nets[name], final_nets[name], problems, clock_layers)
    if not clocks or not sum(clock_layers.values()):
        problems.append("FAIL the start has no clock wiring to compare")

    def summary(layers):
        return ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items()))

    print(f"Supply nets: {len(start_special)}, statements by layer or via: {summary(supply_layers)}")
    print(f"Clock nets: {len(clocks)}, statements by layer or via: {summary(clock_layers)}")
    for line in problems:
        print(line)
    if problems:
        print(f"FAIL held wiring: {sum(1 for line in problems if line.startswith('FAIL'))} differences "
              f"between {start_path} and {final_path}")
        sys.exit(1)
    print(f"PASS held wiring: supply and clock wiring of {final_path} equal to {start_path}")


if __name__ == "__main__":
    main()
