#!/usr/bin/env python3
"""Copy the block's GDS with a boundary in each memory macro cell, which the kit leaves empty."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db

BOUNDARY = (100, 0)


def macro_size(lef):
    match = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", lef.read_text(), re.MULTILINE)
    if not match:
        raise ValueError(f"{lef} gives no SIZE")
    return float(match.group(1)), float(match.group(2))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", type=Path)
    parser.add_argument("target", type=Path)
    parser.add_argument("--macro-lef", type=Path, action="append", default=[], help="LEF of one macro, named as its cell")
    arguments = parser.parse_args()

    layout = klayout.db.Layout()
    layout.read(str(arguments.source))
    boundary = layout.layer(*BOUNDARY)
    for lef in arguments.macro_lef:
        name = lef.stem
        cell = layout.cell(name)
        if cell is None:
            print(f"handoff gds: FAIL: {arguments.source} has no cell {name}", file=sys.stderr)
            return 1
        if not cell.is_empty():
            print(f"handoff gds: FAIL: cell {name} already holds layout", file=sys.stderr)
            return 1
        width, height = macro_size(lef)
        cell.shapes(boundary).insert(klayout.db.DBox(0, 0, width, height))
        print(f"handoff gds: {name} boundary {width:g} x {height:g} um")
    layout.write(str(arguments.target))
    return 0


if __name__ == "__main__":
    sys.exit(main())
