#!/usr/bin/env python3
"""Compare the hand-off views' timing figures with those of the project's constraints or of the flat layout."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

NUMBER = re.compile(r"-?\d+\.\d+|---")

# The raw resets are bounded by set_max_delay -ignore_clock_latency, which a timing model can only hold as a check
# against the clock with its insertion counted, so their model figures are not compared.
UNCOMPARED = {"core_rst_n", "fabric_rst_n"}


def read_lines(path):
    rows = defaultdict(list)
    for line in Path(path).read_text().splitlines():
        name, rest = line.split(" ", 1)
        rows[name].append(rest)
    if not rows:
        raise ValueError(f"{path} is empty")
    return rows


def group(name):
    return re.sub(r"\[\d+\]$", "", name)


def compare_ports(reference, handoff, tolerance):
    faults = []
    worst = 0.0
    if sorted(reference) != sorted(handoff):
        faults.append(f"ports {sorted(set(reference) ^ set(handoff))[:5]} are in one report only")
    for name in sorted(set(reference) & set(handoff)):
        for expected, found in zip(reference[name], handoff[name]):
            if NUMBER.sub("#", expected) != NUMBER.sub("#", found) or len(reference[name]) != len(handoff[name]):
                faults.append(f"{name} {found} where the project's constraints give {expected}")
                continue
            for want, got in zip(NUMBER.findall(expected), NUMBER.findall(found)):
                if (want == "---") != (got == "---"):
                    faults.append(f"{name} {found} where the project's constraints give {expected}")
                    break
                if want != "---":
                    difference = abs(float(got) - float(want))
                    worst = max(worst, difference)
                    if difference > tolerance:
                        faults.append(f"{name} {found} where the project's constraints give {expected}")
                        break
    print(f"check-handoff: SDC {len(reference)} ports, worst difference {worst:.3f} ps against the project's "
          f"constraints (tolerance {tolerance} ps)")
    return faults


def compare_models(flat, model, tolerance, capacitance_tolerance, label):
    faults = []
    worst = {}
    for name in sorted(flat):
        if name not in model:
            faults.append(f"{label} {name} is not a pin of the model")
            continue
        first = flat[name][0].split()
        second = model[name][0].split()
        if first[0] == "capacitance":
            difference = float(second[1]) - float(first[1])
            print(f"check-handoff: {label} clock pin {name} {float(second[1]):.3f} fF in the model, "
                  f"{float(first[1]):.3f} fF flat")
            if abs(difference) > capacitance_tolerance:
                faults.append(f"{label} clock pin {name} presents {second[1]} fF, the flat block {first[1]} fF")
            continue
        if name in UNCOMPARED:
            continue
        direction = first[0]
        for side, want, got in (("setup", first[1], second[1]), ("hold", first[2], second[2])):
            key = (group(name), direction, side)
            if (want == "none") != (got == "none"):
                faults.append(f"{label} {name} {direction} {side} slack {got} in the model, {want} flat")
                continue
            if want == "none":
                continue
            difference = float(got) - float(want)
            if key not in worst or abs(difference) > abs(worst[key][0]):
                worst[key] = (difference, name)
            if abs(difference) > tolerance:
                faults.append(f"{label} {name} {direction} {side} slack {float(got):.2f} ps in the model, "
                              f"{float(want):.2f} ps flat ({difference:+.2f} ps)")
    for (port_group, direction, side), (difference, name) in sorted(worst.items()):
        print(f"check-handoff: {label} {port_group} {direction} {side} worst {difference:+.2f} ps ({name})")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=["ports", "models"])
    parser.add_argument("reference", type=Path)
    parser.add_argument("handoff", type=Path)
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    parser.add_argument("--capacitance-tolerance", type=float, default=0.1, help="fF")
    parser.add_argument("--label", default="")
    arguments = parser.parse_args()
    try:
        reference = read_lines(arguments.reference)
        handoff = read_lines(arguments.handoff)
        if arguments.kind == "ports":
            faults = compare_ports(reference, handoff, arguments.tolerance)
        else:
            faults = compare_models(reference, handoff, arguments.tolerance, arguments.capacitance_tolerance,
                                    arguments.label)
    except (OSError, ValueError, IndexError) as error:
        faults = [f"{arguments.handoff}: {error}"]
    for fault in faults:
        print(f"check-handoff: FAIL: {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
