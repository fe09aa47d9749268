#!/usr/bin/env python3
"""Count the instances of each cell in the hand-off netlists against the final DEF."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

PHYSICAL_ONLY = re.compile(r"^(FILLER|FILLERxp5|DECAPx\d+b?|TAPCELL|TAPCELL_WITH_FILLER)_ASAP7_75t_(R|L|SL)$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w\S*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def def_cells(path):
    cells = Counter()
    inside = False
    with open(path) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return cells
            elif inside:
                match = re.match(r"\s*- \S+ (\S+)", line)
                if match:
                    cells[match.group(1)] += 1
    raise ValueError(f"{path} has no COMPONENTS section")


def netlist_cells(path):
    cells = Counter()
    with open(path) as text:
        for line in text:
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                cells[match.group(1)] += 1
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path)
    parser.add_argument("netlist", type=Path, help="without the physical-only cells")
    parser.add_argument("physical_netlist", type=Path, help="with every cell")
    arguments = parser.parse_args()
    faults = []
    try:
        layout = def_cells(arguments.def_file)
        logical = netlist_cells(arguments.netlist)
        physical = netlist_cells(arguments.physical_netlist)
    except (OSError, ValueError) as error:
        faults = [str(error)]
        layout = logical = physical = Counter()
    expected = Counter({cell: count for cell, count in layout.items() if not PHYSICAL_ONLY.match(cell)})
    for label, found, wanted in (("physical netlist", physical, layout), ("netlist", logical, expected)):
        for cell in sorted(set(found) | set(wanted)):
            if found[cell] != wanted[cell]:
                faults.append(f"{label} has {found[cell]} {cell}, the DEF {wanted[cell]}")
    if not faults:
        dropped = sum(layout.values()) - sum(expected.values())
        print(f"check-handoff: netlist {sum(logical.values())} instances, physical netlist {sum(physical.values())} "
              f"as the DEF, {dropped} fill, tap, edge and decap cells")
    for fault in faults[:20]:
        print(f"check-handoff: FAIL: {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
