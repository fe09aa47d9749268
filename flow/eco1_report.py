#!/usr/bin/env python3
"""Write the ECO's layout report from the stage summary, the DEF comparison, the router's reports and the timing.

Exits 1 when a figure is missing or a check fails: detailed-routing markers, antenna nets, the comparison with
the base, a slew, load or fan-out limit, or negative slack at either corner.
"""

import argparse
import sys

CORNERS = (("slow", "SS"), ("fast", "FF"))


def fail(message):
    sys.exit(f"eco1_report: {message}")


def lines_of(path):
    try:
        with open(path) as handle:
            return [line.rstrip("\n") for line in handle]
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def tagged(lines, tag):
    return [line.split()[1:] for line in lines if line.split()[:1] == [tag]]


def one(lines, tag, path):
    found = tagged(lines, tag)
    if len(found) != 1:
        fail(f"{path} has {len(found)} lines '{tag}', not one")
    return found[0]


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    text = [" | ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip()]
    text.append("-+-".join("-" * width for width in widths))
    text += [" | ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--summary", required=True, help="the stage's summary, 6_eco1.rpt")
    parser.add_argument("--compare", required=True, help="output of eco1_compare.py")
    parser.add_argument("--drc", required=True, help="the detailed router's marker report")
    parser.add_argument("--timing", required=True, help="folder with the timing reports, one a layout and corner")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    summary = lines_of(arguments.summary)
    compare = lines_of(arguments.compare)
    markers = [line for line in lines_of(arguments.drc) if line.strip()]
    failures = []
    out = ["ECO 1 layout: SWEEP_EN holds the version table's release", ""]

    # edit
    register, sweep_net = one(summary, "register", arguments.summary)
    root, root_driver = one(summary, "root", arguments.summary)
    out.append(f"SWEEP_EN register: {register}, QN net {sweep_net}.")
    out.append(f"Inverted release: {root}, driven by {root_driver}.")
    out.append("")
    spares = tagged(summary, "spare")
    if not spares:
        fail(f"{arguments.summary} names no spare")
    out.append("Spares in use")
    out += table(["spare", "cluster", "role"], [[fields[0], fields[1], " ".join(fields[2:])] for fields in spares])
    out.append("")

    # nets and cells
    lengths = tagged(compare, "length")
    if not lengths:
        fail(f"{arguments.compare} gives no wire lengths")
    out.append("Routed length of each new or changed wire, um")
    out += table(["net", "base", "ECO"], lengths)
    out.append("")
    for prefix in ("nets with new pins:", "nets with new wires:", "nets rerouted with the same pins:",
                   "clock nets changed:", "cells:", "fill:", "pins:", "blockages:", "specialnets:"):
        found = [line for line in compare if line.startswith(prefix)]
        if not found and prefix != "nets rerouted with the same pins:":
            fail(f"{arguments.compare} has no line '{prefix}'")
        out += found
    verdict = [line for line in compare if line.startswith("compare: ")]
    if verdict != ["compare: PASS"]:
        failures.append("comparison with the base: " + (verdict[0] if verdict else "no verdict"))
    out.append("")

    # routing
    antenna_nets = one(summary, "antenna_nets", arguments.summary)[0]
    out.append(f"Detailed-routing markers: {len(markers)}. Nets over the antenna ratio: {antenna_nets}.")
    out.append("Global routing ended without overflow (the incremental route stops on overflow, since congestion is"
               " not allowed).")
    out.append("")
    if markers:
        failures.append(f"{len(markers)} detailed-routing markers")
    if antenna_nets != "0":
        failures.append(f"{antenna_nets} antenna nets")

    # timing
    timing = {}
    for layout in ("base", "eco1"):
        for corner, _ in CORNERS:
            timing[layout, corner] = lines_of(f"{arguments.timing}/{layout}_{corner}.rpt")
    rows = []
    for corner, name in CORNERS:
        for check, index in (("setup", 2), ("hold", 6)):
            row = [name, check]
            for layout in ("base", "eco1"):
                fields = one(timing[layout, corner], "block", f"{layout}_{corner}.rpt")
                row += [fields[index], fields[index + 2]]
                if float(fields[index]) < 0:
                    failures.append(f"{layout} {check} WNS {fields[index]} ps at {name}")
            rows.append([row[0], row[1], row[2], row[4], row[3], row[5]])
    out.append("Whole block, ps (extracted wires of 6_final.spef, one corner a session)")
    out += table(["corner", "check", "base WNS", "ECO WNS", "base TNS", "ECO TNS"], rows)
    out.append("")

    rows = []
    for corner, name in CORNERS:
        for layout in ("base", "eco1"):
            for fields in tagged(timing[layout, corner], "through"):
                rows.append([name, "base" if layout == "base" else "ECO", fields[1], fields[3], fields[5]])
                if layout == "eco1" and min(float(fields[3]), float(fields[5])) < 0:
                    failures.append(f"negative slack through {fields[1]} at {name}")
    if not any(row[1] == "ECO" for row in rows):
        fail("no timing through the changed gates")
    out.append("Worst slack of paths through the changed gates (the base's root driver for comparison), ps")
    out += table(["corner", "layout", "through", "setup", "hold"], rows)
    out.append("")

    rows = []
    for corner, name in CORNERS:
        for layout in ("base", "eco1"):
            violations = one(timing[layout, corner], "limits", f"{layout}_{corner}.rpt")[2]
            if layout == "eco1" and violations != "0":
                failures.append(f"{violations} limit violations at {name}")
            slews = {fields[1]: f"{fields[2]} ({fields[3]})" for fields in tagged(timing[layout, corner], "slew")}
            rows.append([name, "base" if layout == "base" else "ECO", violations,
                         "; ".join(f"{net} {value}" for net, value in slews.items())])
    out.append("Slew, load and fan-out limits in both modes, and the worst slew on the changed nets, ps")
    out += table(["corner", "layout", "violations", "worst slew (pin)"], rows)
    out.append("")

    out.append("result: " + ("FAIL: " + "; ".join(failures) if failures else "PASS"))
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print("\n".join(out))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
