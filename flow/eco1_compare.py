#!/usr/bin/env python3
"""Compare the ECO's final DEF with the base's: cells, fill, pins, supply wiring and every signal net.

Exits 1 when a cell, the fill, a port, the supply wiring or a clock net differs, or when a DEF cannot be read.
Nets whose pins or wires changed are listed, since a metal-only change may reroute neighbours.
"""

import argparse
import re
import sys

SECTIONS = ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS")


def read_sections(path):
    sections = {}
    current = None
    with open(path) as handle:
        for line in handle:
            head = line.split(maxsplit=1)[0] if line.strip() else ""
            if current is None and line.startswith("UNITS DISTANCE MICRONS"):
                sections["UNITS"] = int(line.split()[3])
            elif current is None and head in SECTIONS:
                current = head
                sections[current] = []
            elif current is not None and line.startswith("END " + current):
                current = None
            elif current is not None:
                sections[current].append(line.rstrip("\n"))
    missing = [name for name in ("UNITS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS") if name not in sections]
    if missing:
        sys.exit(f"eco1_compare: {path} has no section {', '.join(missing)}")
    return sections


def statements(lines):
    """DEF statements of a section, each from its '-' to its ';'."""
    current = []
    for line in lines:
        text = line.strip()
        if not text:
            continue
        if text.startswith("- ") and current:
            sys.exit(f"eco1_compare: statement without ';' before {text[:60]}")
        current.append(text)
        if text.endswith(";"):
            yield current
            current = []
    if current:
        sys.exit("eco1_compare: last statement has no ';'")


def components(lines):
    cells = {}
    for statement in statements(lines):
        fields = " ".join(statement).split()
        name, master = fields[1], fields[2]
        place = re.search(r"\+ (PLACED|FIXED|COVER|UNPLACED)\s*(\(\s*-?\d+\s+-?\d+\s*\)\s*\S+)?", " ".join(statement))
        cells[name] = (master, re.sub(r"\s+", " ", place.group(0)) if place else "")
    return cells


def nets(lines):
    result = {}
    for statement in statements(lines):
        text = " ".join(statement).rstrip(" ;")
        name = text.split()[1]
        head, _, rest = text.partition(" + ")
        pins = tuple(sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[len("- " + name):])))
        use = re.search(r"\+ USE (\w+)", text)
        routing = re.split(r"\+ (?:ROUTED|FIXED|COVER) ", text, maxsplit=1)
        segments = sorted(part.strip() for part in re.split(r"\s+NEW\s+", routing[1])) if len(routing) > 1 else []
        result[name] = (pins, use.group(1) if use else "SIGNAL", tuple(segments))
    return result


def routed_length(segments):
    """Length of a net's wires in DEF units, from the points of each path."""
    total = 0
    for segment in segments:
        previous = None
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+-?\d+)?\s*\)", segment.split(" RECT ")[0]):
            x = previous[0] if x == "*" else int(x)
            y = previous[1] if y == "*" else int(y)
            if previous is not None:
                total += abs(x - previous[0]) + abs(y - previous[1])
            previous = (x, y)
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("base_def")
    parser.add_argument("eco_def")
    arguments = parser.parse_args()

    base = read_sections(arguments.base_def)
    eco = read_sections(arguments.eco_def)
    if base["UNITS"] != eco["UNITS"]:
        sys.exit("eco1_compare: the DEFs have different units")
    units = float(eco["UNITS"])
    failures = []

    # cells and fill
    base_cells = components(base["COMPONENTS"])
    eco_cells = components(eco["COMPONENTS"])
    added = sorted(set(eco_cells) - set(base_cells))
    removed = sorted(set(base_cells) - set(eco_cells))
    changed = sorted(name for name in set(base_cells) & set(eco_cells) if base_cells[name] != eco_cells[name])
    fillers = [name for name in base_cells if name.startswith("FILLER_")]
    fill_changed = [name for name in fillers if base_cells[name] != eco_cells.get(name)]
    print(f"cells: {len(base_cells)} in the base, {len(eco_cells)} in the ECO, {len(added)} added, "
          f"{len(removed)} removed, {len(changed)} with another master, place or orientation")
    print(f"fill: {len(fillers)} filler cells, {len(fill_changed)} changed")
    for name in added + removed + changed:
        print(f"  cell {name}: {base_cells.get(name)} -> {eco_cells.get(name)}")
    if added or removed or changed:
        failures.append("cells changed")

    # ports, blockages and supply wiring
    for section in ("PINS", "BLOCKAGES", "SPECIALNETS"):
        same = base.get(section) == eco.get(section)
        print(f"{section.lower()}: {'unchanged' if same else 'CHANGED'}")
        if not same:
            failures.append(f"{section.lower()} changed")

    # signal nets
    base_nets = nets(base["NETS"])
    eco_nets = nets(eco["NETS"])
    new_nets = sorted(set(eco_nets) - set(base_nets))
    gone_nets = sorted(set(base_nets) - set(eco_nets))
    pins_changed = sorted(name for name in set(base_nets) & set(eco_nets) if base_nets[name][0] != eco_nets[name][0])
    wires_changed = sorted(name for name in set(base_nets) & set(eco_nets) if base_nets[name][2] != eco_nets[name][2])
    rerouted = [name for name in wires_changed if name not in pins_changed]
    clock = sorted(name for name in wires_changed + pins_changed + gone_nets if base_nets[name][1] == "CLOCK")
    print(f"nets: {len(base_nets)} in the base, {len(eco_nets)} in the ECO, {len(new_nets)} new, {len(gone_nets)} gone")
    print(f"nets with new pins: {len(pins_changed)} of the base's, and the {len(new_nets)} new: "
          + " ".join(pins_changed + new_nets))
    print(f"nets with new wires: {len(wires_changed)} of the base's ({len(rerouted)} with the same pins), "
          f"and the {len(new_nets)} new: " + " ".join(wires_changed + new_nets))
    if rerouted:
        print("nets rerouted with the same pins: " + " ".join(rerouted))
    for name in wires_changed + new_nets:
        base_length = f"{routed_length(base_nets[name][2]) / units:.2f}" if name in base_nets else "-"
        print(f"length {name} {base_length} {routed_length(eco_nets[name][2]) / units:.2f}")
    print(f"clock nets changed: {len(clock)}" + (": " + " ".join(clock) if clock else ""))
    if gone_nets:
        failures.append("nets removed")
    if clock:
        failures.append("clock nets changed")

    print("compare: " + ("FAIL: " + ", ".join(failures) if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
