#!/usr/bin/env python3
"""Table of the clock insertion delay of two layouts at every corner, from the reports of the clock insertion
rule, with the change of the mean arrival by which the chip's clock branch to the block is rebalanced."""

import argparse
import re
import sys
from pathlib import Path

CORNERS = ("ss", "tt", "ff")
CLOCKS = ("core_clk", "fabric_clk")
NUMBER = r"(-?[0-9]+\.[0-9]+)"
FIGURES = re.compile(rf"derate (none|constraints) +minimum +{NUMBER} +mean_early +{NUMBER} +mean_late +{NUMBER} "
                     rf"+maximum +{NUMBER}")
SINKS = re.compile(r"sinks ([0-9]+) \(([0-9]+) registers, ([0-9]+) macro clock pins\)")
HEADINGS = ("layout ", "wires extracted ", "libraries ", "earliest ", "latest ")
TEXT = ("rising arrival at each sink from the clock port, in ps",
        "minimum is the earliest arrival, maximum the latest, mean_early and mean_late their means over the sinks")


def read_report(path, corner):
    clocks = {}
    clock = None
    seen_corner = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        where = f"{path}:{number}"
        if not line or line in TEXT or line.startswith(HEADINGS):
            continue
        if line.startswith("corner "):
            seen_corner = line.split()[1]
        elif line.startswith("clock "):
            clock = line.split()[1]
            clocks[clock] = {}
        elif clock and SINKS.fullmatch(line):
            clocks[clock]["sinks"] = int(SINKS.fullmatch(line).group(1))
        elif clock and FIGURES.fullmatch(line):
            match = FIGURES.fullmatch(line)
            minimum, early, late, maximum = (float(value) for value in match.groups()[1:])
            clocks[clock][match.group(1)] = {"minimum": minimum, "mean_early": early, "mean": late, "maximum": maximum}
        else:
            raise ValueError(f"{where}: unread line '{line}'")
    if seen_corner != corner:
        raise ValueError(f"{path} is of corner {seen_corner}, not {corner}")
    for name in CLOCKS:
        figures = clocks.get(name)
        if figures is None:
            raise ValueError(f"{path} has no section for {name}")
        for key in ("sinks", "none"):
            if key not in figures:
                raise ValueError(f"{path} gives {name} no {'sink count' if key == 'sinks' else 'figures without derates'}")
    return clocks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", type=Path, help="folder of the reference layout's reports, one a corner")
    parser.add_argument("layout", type=Path, help="folder of the new layout's reports")
    parser.add_argument("--reference-name", required=True)
    parser.add_argument("--name", required=True)
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    try:
        reports = {(side, corner): read_report(folder / f"{corner}.rpt", corner)
                   for side, folder in (("reference", arguments.reference), ("layout", arguments.layout))
                   for corner in CORNERS}
    except (OSError, ValueError) as error:
        print(f"clock insertion table: FAIL: {error}")
        return 1

    names = (arguments.reference_name, arguments.name)
    columns = ["clock", "corner"] + [f"{name}_{figure}" for name in names for figure in ("sinks", "min", "mean", "max")]
    columns.append("mean_change")
    rows = []
    for clock in CLOCKS:
        for corner in CORNERS:
            row = [clock, corner]
            means = []
            for side in ("reference", "layout"):
                report = reports[side, corner][clock]
                figures = report["none"]
                row += [str(report["sinks"])] + [f"{figures[key]:.1f}" for key in ("minimum", "mean", "maximum")]
                means.append(round(figures["mean"], 1))
            row.append(f"{means[1] - means[0]:+.1f}")
            rows.append(row)

    widths = [max(len(row[index]) for row in [columns] + rows) for index in range(len(columns))]
    lines = [
        f"# clock insertion delay of maluku_l1d, {names[0]} ({arguments.reference}) and {names[1]} ({arguments.layout})",
        "# rising arrival at the clock pins of the registers and macros, from the clock port, in ps and without derates",
        "# the mean is taken over the latest arrival at each sink, and mean_change is the second layout's less the first's",
        "# a positive change is a later arrival in the block, so the chip's branch to the slot is shortened by it",
    ]
    lines += ["  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() for row in [columns] + rows]
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text("\n".join(lines) + "\n")
    for row in rows:
        print(f"clock insertion table: {row[0]} {row[1]}: mean {row[4]} ps in {names[0]}, {row[8]} ps in {names[1]}, "
              f"change {row[-1]} ps")
    print(f"clock insertion table: written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
