#!/usr/bin/env python3
"""Write the list of spare cells of a layout, for the metal-only ECOs that use them."""

import argparse
import csv
import os
import re
import sys
from pathlib import Path

from check_floorplan import SPARE_NAME, read_config, read_spare_plan

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(PLACED|FIXED|COVER|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
COLUMNS = ("name", "cell", "x_um", "y_um", "orientation", "cluster", "kind", "inputs", "clock", "output")


def read_def(path):
    """Spare components, and the pins that each net joins, from a DEF."""
    units = None
    masters = {}
    spares = {}
    nets = {}
    section = None
    statement = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
            elif words[0] == "END" and words[1:2] == [section]:
                section = None
            elif section == "COMPONENTS":
                match = COMPONENT.match(line)
                if match:
                    name, master, _, x, y, orientation = match.groups()
                    masters[name] = master
                    if name.startswith("spare_"):
                        spares[name] = (master, int(x), int(y), orientation)
                elif words[0] == "-" and words[1].startswith("spare_"):
                    raise ValueError(f"{path}: spare {words[1]} is not placed")
            elif section == "NETS":
                statement.extend(words)
                if words[-1] == ";" or line.rstrip().endswith(";"):
                    add_net(statement, nets)
                    statement = []
    if units is None:
        raise ValueError(f"{path}: no UNITS DISTANCE MICRONS")
    return units, masters, spares, nets


def add_net(words, nets):
    # the connections come before the first '+', which starts the net's properties and wiring
    if len(words) < 2 or words[0] != "-":
        return
    name = words[1]
    pins = []
    index = 2
    while index + 3 < len(words) and words[index] == "(":
        pins.append((words[index + 1], words[index + 2]))
        index += 4
    nets[name] = pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="the flow's config.mk, which names the spare cells' script")
    parser.add_argument("def_file", type=Path, help="final layout")
    parser.add_argument("csv_file", type=Path)
    parser.add_argument("--in-use", action="store_true",
                        help="add a column that tells the spares whose output or inputs an ECO has connected")
    arguments = parser.parse_args()

    try:
        plan = read_spare_plan(read_config(arguments.config), os.path.dirname(os.path.abspath(arguments.config)))
        units, masters, spares, nets = read_def(arguments.def_file)
    except (OSError, ValueError, IndexError) as error:
        print(f"spares list: FAIL: {error}")
        return 1

    # pins of each spare, with the net on each
    joined = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance in spares:
                joined.setdefault(instance, []).append((pin, net))

    def tie_low(net):
        return any(masters.get(instance, "").startswith("TIELO") and pin == "L" for instance, pin in nets[net])

    faults = []
    rows = []
    counts = {}
    recipe = plan["recipe"]
    for name in sorted(spares):
        master, x, y, orientation = spares[name]
        match = SPARE_NAME.fullmatch(name)
        if not match:
            faults.append(f"spare {name} is not named spare_<cluster>_<kind>_<n>")
            continue
        cluster, kind = match.group(1), match.group(2)
        counts.setdefault(cluster, {}).setdefault(kind, 0)
        counts[cluster][kind] += 1
        inputs = []
        clock = "-"
        output = "open"
        connected = False
        for pin, net in sorted(joined.get(name, [])):
            if kind in ("tielo", "tiehi"):
                output = net
                connected = connected or kind == "tiehi"
            elif pin in ("Y", "QN"):
                output = net
                connected = True
            elif pin == "CLK":
                clock = "tied low" if tie_low(net) else net
                connected = connected or not tie_low(net)
            else:
                inputs.append(f"{pin}={net}" + ("" if tie_low(net) else " (not tied)"))
                connected = connected or not tie_low(net)
        row = {"name": name, "cell": master, "x_um": f"{x / units:.3f}", "y_um": f"{y / units:.3f}",
               "orientation": orientation, "cluster": cluster, "kind": kind,
               "inputs": " ".join(inputs) or "-", "clock": clock, "output": output}
        if arguments.in_use:
            row["in_use"] = "yes" if connected else "no"
        rows.append(row)

    # every planned cluster with the whole recipe
    planned = plan["clusters"] + [cluster for cluster in counts if cluster not in plan["clusters"]]
    for cluster in planned:
        for kind, (cell, count) in recipe.items():
            found = counts.get(cluster, {}).get(kind, 0)
            if found < count:
                faults.append(f"cluster {cluster} has {found} {kind} spares, fewer than the recipe's {count}")
    if not spares:
        faults = [f"no spare cells in {arguments.def_file}"]
    if faults:
        for fault in faults[:20]:
            print(f"spares list: FAIL: {fault}")
        return 1

    with open(arguments.csv_file, "w", newline="") as handle:
        handle.write(f"# generated by scripts/spares_list.py from {arguments.def_file.name}; the inputs name the "
                     "tie-low net that holds each one"
                     + ("; in_use is yes where an ECO has connected an output or input" if arguments.in_use else "")
                     + "\n")
        writer = csv.DictWriter(handle, fieldnames=COLUMNS + (("in_use",) if arguments.in_use else ()))
        writer.writeheader()
        writer.writerows(rows)
    used = [row["name"] for row in rows if row.get("in_use") == "yes"]
    print(f"spares list: {len(rows)} spare cells in {len(counts)} clusters written to {arguments.csv_file}"
          + (f", {len(used)} in use: {' '.join(used) or 'none'}" if arguments.in_use else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
