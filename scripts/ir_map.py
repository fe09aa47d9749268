#!/usr/bin/env python3
"""Draw the static drop of each rail over the block at 1.25 times the workload's power, against the bump plan."""

import argparse
import math
import re
import sys
import textwrap
from pathlib import Path

# the grid settings are read through the feed-point script and the limits through the configuration's reader,
# without leaving their bytecode in the checkout
sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import bump_sources
import config_period

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

# The specification's limit is 3% at 1.25 times the workload's power, and static drop is
# linear in current, so every point of the sign-off result is scaled by this factor.
POWER_FACTOR = 1.25

BIN_UM = 2.0


class InputError(Exception):
    pass


def read_voltages(path):
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0].split(",") != HEADER:
        raise InputError(f"{path} line 1: not a terminal voltage header")
    points = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split(",")
        try:
            if len(fields) != len(HEADER) or not fields[0]:
                raise ValueError
            x, y, volts = (float(field) for field in fields[3:6])
            if not all(math.isfinite(value) for value in (x, y, volts)):
                raise ValueError
        except ValueError:
            raise InputError(f"{path} line {number}: unparsed: {line.strip()[:80]}")
        points.append((fields[0], x, y, volts))
    if not points:
        raise InputError(f"{path}: the rail has no terminal voltages")
    return points


def read_log(path):
    try:
        text = path.read_text()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    figures = {}
    for name in ("Net", "Total power", "Supply voltage"):
        match = re.search(rf"^{name}\s*:\s*(\S+)", text, re.MULTILINE)
        if not match:
            raise InputError(f"{path}: no '{name}' line in the IR report")
        figures[name] = match.group(1)
    try:
        return figures["Net"], float(figures["Total power"]), float(figures["Supply voltage"])
    except ValueError:
        raise InputError(f"{path}: unparsed power or supply voltage")


def read_macro_sizes(paths):
    sizes = {}
    for path in paths:
        try:
            text = path.read_text()
        except OSError as error:
            raise InputError(f"cannot read {path}: {error.strerror}")
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.MULTILINE | re.DOTALL):
            size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", body, re.MULTILINE)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    if not sizes:
        raise InputError("no macro SIZE found in the given LEF files")
    return sizes


def read_layout(path, sizes):
    units = None
    die = None
    macros = []
    statement = ""
    in_components = False
    try:
        with path.open() as layout:
            for line in layout:
                if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif die is None and line.startswith("DIEAREA"):
                    numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                    die = numbers[:4]
                elif line.startswith("COMPONENTS"):
                    in_components = True
                elif line.startswith("END COMPONENTS"):
                    break
                elif in_components:
                    statement += line
                    if ";" not in line:
                        continue
                    match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                                     statement, re.DOTALL)
                    statement = ""
                    if match and match.group(2) in sizes:
                        name, master, x, y, orient = match.groups()
                        width, height = sizes[master]
                        if orient in ("E", "W", "FE", "FW"):
                            width, height = height, width
                        macros.append((name, master, float(x) / units, float(y) / units, width, height))
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    if units is None or die is None:
        raise InputError(f"{path}: no UNITS or DIEAREA")
    if not macros:
        raise InputError(f"{path}: no placed macro of the given LEF files")
    return [value / units for value in die], macros


def bump_plan(config_path, grid_path):
    try:
        config_text = config_path.read_text()
        grid_text = grid_path.read_text()
    except OSError as error:
        raise InputError(f"cannot read {error.filename}: {error.strerror}")
    try:
        die = bump_sources.read_area(config_text, "DIE_AREA")
        pitch = bump_sources.read_setting(grid_text, "bump_pitch")
        first = bump_sources.read_setting(grid_text, "bump_first")
        feeds = bump_sources.bump_sources(config_text, grid_text)
    except ValueError as error:
        raise InputError(str(error))

    # same checkerboard as the feed points: VDD where row and column add up to an even number
    bumps = []
    row = 0
    while die[1] + first + row * pitch <= die[3]:
        column = 0
        while die[0] + first + column * pitch <= die[2]:
            net = "VDD" if (row + column) % 2 == 0 else "VSS"
            bumps.append((die[0] + first + column * pitch, die[1] + first + row * pitch, net))
            column += 1
        row += 1
    return bumps, feeds


def short_name(instance):
    name = instance.replace("\\", "")
    for pattern, label in ((r"g_way\[(\d+)\]", "way {}"), (r"g_meta\[(\d+)\]", "meta {}"), (r"u_tag\b", "tag")):
        match = re.match(pattern, name)
        if match:
            return label.format(*match.groups())
    return name


def label_place(x, y, width, height, reach, obstacles):
    best = None
    steps = max(int((height - 2.0 * reach) / 1.0), 0)
    for step in range(steps + 1):
        centre = y + reach + step * 1.0 if steps else y + height / 2.0
        box = (x, centre - reach, x + width, centre + reach)
        clearance = min(max(obstacle[0] - box[2], box[0] - obstacle[2], obstacle[1] - box[3], box[1] - obstacle[3])
                        for obstacle in obstacles)
        if best is None or clearance > best[0] + 1e-9:
            best = (clearance, centre)
    return x + width / 2.0, best[1]


def overlap(box, others):
    total = 0.0
    for other in others:
        width = min(box[2], other[2]) - max(box[0], other[0])
        height = min(box[3], other[3]) - max(box[1], other[1])
        if width > 0 and height > 0:
            total += width * height
    return total


def draw(net, run, points, power_w, rail_volts, nominal, limit_pct, die, macros, bumps, feeds, output, dpi):
    try:
        import matplotlib
        matplotlib.use("Agg")
        import matplotlib.pyplot as plt
        import numpy
        from matplotlib.patches import Rectangle
    except ImportError as error:
        raise InputError(f"{error.name} is not installed for {sys.executable}")

    drops = {name: abs(volts - rail_volts) * 1000.0 for name, _, _, volts in points}
    worst_name, worst_x, worst_y, worst_volts = max(points, key=lambda point: abs(point[3] - rail_volts))
    worst_mv = abs(worst_volts - rail_volts) * 1000.0
    scaled_mv = worst_mv * POWER_FACTOR
    limit_mv = limit_pct / 100.0 * nominal * 1000.0
    spec_mv = limit_mv * POWER_FACTOR

    # the worst terminal in each bin, the macros left out since each is one terminal
    macro_names = {macro[0] for macro in macros}
    columns = int(numpy.ceil((die[2] - die[0]) / BIN_UM))
    rows = int(numpy.ceil((die[3] - die[1]) / BIN_UM))
    grid = numpy.full((rows, columns), numpy.nan)
    for name, x, y, volts in points:
        if name in macro_names:
            continue
        column = min(int((x - die[0]) / BIN_UM), columns - 1)
        row = min(int((y - die[1]) / BIN_UM), rows - 1)
        value = abs(volts - rail_volts) * 1000.0 * POWER_FACTOR
        if numpy.isnan(grid[row, column]) or value > grid[row, column]:
            grid[row, column] = value

    figure, axes = plt.subplots(figsize=(9.0, 7.7))
    colours = plt.get_cmap("viridis").copy()
    colours.set_bad("#e6e6e6")
    colours.set_over("#d62728")
    image = axes.imshow(grid, origin="lower", extent=(die[0], die[2], die[1], die[3]), cmap=colours,
                        vmin=0.0, vmax=spec_mv, interpolation="nearest")

    # macros, filled with the drop at their own supply terminal, each label where it clears the pads most
    half = bump_sources.PAD_SIZE / 2.0
    pads = [(x - half, y - half, x + half, y + half) for x, y, _ in bumps]
    labels = []
    for name, master, x, y, width, height in macros:
        value = drops.get(name)
        face = colours(value * POWER_FACTOR / spec_mv) if value is not None else "none"
        axes.add_patch(Rectangle((x, y), width, height, facecolor=face, edgecolor="white", linewidth=1.2))
        # the worst macro is named by the note at the worst point
        if name == worst_name:
            continue
        label = short_name(name)
        if value is not None:
            label += f"\n{value * POWER_FACTOR:.1f}"
        vertical = height > 2.0 * width
        reach = 8.0 if vertical else 4.0
        label_x, label_y = label_place(x, y, width, height, reach, pads)
        labels.append(axes.text(label_x, label_y, label, ha="center", va="center", fontsize=7.5, color="white",
                                rotation=90 if vertical else 0, fontweight="bold"))

    # bumps of both nets, with the feed points of this rail on its own straps
    for x, y, bump_net in bumps:
        own = bump_net == net
        axes.add_patch(Rectangle((x - half, y - half), 2 * half, 2 * half, facecolor="none",
                                 edgecolor="black" if own else "#444444", linewidth=1.8 if own else 1.0,
                                 linestyle="-" if own else (0, (3, 2))))
        axes.text(x - half + 0.8, y - half + 0.8, bump_net, ha="left", va="bottom", fontsize=7,
                  color="black" if own else "#444444", fontweight="bold" if own else "normal",
                  bbox=dict(boxstyle="square,pad=0.15", facecolor="white", edgecolor="none", alpha=0.75))
    feed_x = [point[0] for point in feeds[net]]
    feed_y = [point[1] for point in feeds[net]]
    axes.plot(feed_x, feed_y, linestyle="none", marker="s", markersize=1.6, color="black")

    axes.plot([worst_x], [worst_y], marker="X", markersize=11, color="#d62728", markeredgecolor="white")
    note = f"worst {scaled_mv:.1f} mV, {scaled_mv / nominal / 10.0:.2f}%\nat {short_name(worst_name)}"
    worst_note = axes.annotate(note, (worst_x, worst_y), xytext=(16, 16), textcoords="offset points", fontsize=9, multialignment="left",
                               bbox=dict(boxstyle="round", facecolor="white", edgecolor="#d62728"),
                               arrowprops=dict(arrowstyle="-", color="#d62728"))

    axes.set_xlim(die[0], die[2])
    axes.set_ylim(die[1], die[3])
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    axes.set_aspect("equal")
    rail = "ground rise" if rail_volts == 0.0 else "supply drop"
    axes.set_title(f"maluku_l1d {net} static {rail} at {POWER_FACTOR:g} x workload power, run {run}", fontsize=11.5)

    # ticks every 0.5% of the nominal supply, the top one at the limit
    ticks = numpy.linspace(0.0, spec_mv, int(round(limit_pct * POWER_FACTOR / 0.5)) + 1)
    bar = figure.colorbar(image, ax=axes, fraction=0.04, pad=0.02, extend="max", ticks=ticks)
    bar.ax.set_yticklabels([f"{tick:.1f} mV, {tick / nominal / 10.0:.1f}%" for tick in ticks], fontsize=8)
    bar.set_label(f"drop at {POWER_FACTOR:g} x workload power, the limit at the top")

    caption = (
        f"Sign-off static analysis of run {run} at workload power {power_w * 1000.0:.1f} mW, each point scaled by "
        f"{POWER_FACTOR:g} because static drop is linear in current. "
        f"Worst: {worst_mv:.1f} mV ({worst_mv / nominal / 10.0:.2f}%) at workload power against the limit of "
        f"{limit_pct:g}% ({limit_mv:.1f} mV), {scaled_mv:.1f} mV ({scaled_mv / nominal / 10.0:.2f}%) at "
        f"{POWER_FACTOR:g} x against the specification's {limit_pct * POWER_FACTOR:g}% ({spec_mv:.1f} mV), "
        f"nominal {nominal:g} V, at {short_name(worst_name)} ({worst_x:.1f}, {worst_y:.1f}) um. "
        f"Cells: worst terminal per {BIN_UM:g} um bin, grey where there is none. Macros: value at their own "
        f"supply terminal (mV). Bumps: {bump_sources.PAD_SIZE:g} um pads, this rail's solid, "
        f"with its feed points on the M9 straps as small squares. Drawn by scripts/ir_map.py.")
    figure.text(0.06, 0.015, textwrap.fill(caption, 135), fontsize=7.6, ha="left", va="bottom", linespacing=1.4)
    figure.subplots_adjust(left=0.07, right=0.86, top=0.95, bottom=0.15)

    # the note goes where it covers the fewest macro labels and pads and stays inside the die
    figure.canvas.draw()
    renderer = figure.canvas.get_renderer()
    to_data = axes.transData.inverted()
    label_boxes = []
    for label in labels:
        corners = to_data.transform(label.get_window_extent(renderer).get_points())
        label_boxes.append((*corners[0], *corners[1]))
    best = None
    for offset_x, offset_y in ((16, 16), (-16, 16), (16, -16), (-16, -16), (30, 0), (-30, 0), (0, 30), (0, -30)):
        worst_note.set_position((offset_x, offset_y))
        worst_note.set_horizontalalignment("left" if offset_x > 0 else "right" if offset_x < 0 else "center")
        worst_note.set_verticalalignment("bottom" if offset_y > 0 else "top" if offset_y < 0 else "center")
        figure.canvas.draw()
        corners = to_data.transform(worst_note.get_bbox_patch().get_window_extent(renderer).get_points())
        box = (*corners[0], *corners[1])
        inside = box[0] >= die[0] and box[1] >= die[1] and box[2] <= die[2] and box[3] <= die[3]
        score = (0 if inside else 1e6) + 10.0 * overlap(box, label_boxes) + overlap(box, pads)
        if best is None or score < best[0]:
            best = (score, offset_x, offset_y)
    _, offset_x, offset_y = best
    worst_note.set_position((offset_x, offset_y))
    worst_note.set_horizontalalignment("left" if offset_x > 0 else "right" if offset_x < 0 else "center")
    worst_note.set_verticalalignment("bottom" if offset_y > 0 else "top" if offset_y < 0 else "center")

    output.parent.mkdir(parents=True, exist_ok=True)
    figure.savefig(output, dpi=dpi, metadata={"Title": f"maluku_l1d {net} static drop, run {run}",
                                              "Software": "scripts/ir_map.py"})
    plt.close(figure)
    return worst_name, worst_x, worst_y, worst_mv, scaled_mv


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("voltages", type=Path, nargs="+", help="terminal voltages of a rail, NET.voltage.csv")
    parser.add_argument("--run", required=True, help="name of the sign-off run, shown in the title")
    parser.add_argument("--def", dest="layout", type=Path, required=True, help="final layout")
    parser.add_argument("--lef", type=Path, nargs="+", required=True, help="LEF files of the macros")
    parser.add_argument("--config", type=Path, default=Path("flow/config.mk"))
    parser.add_argument("--grid", type=Path, default=Path("flow/pdn.tcl"))
    parser.add_argument("--signoff-config", type=Path, required=True,
                        help="sign-off configuration of the layout, whose limits give the drop's bar")
    parser.add_argument("--nominal", type=float, default=0.7, help="nominal supply (V)")
    parser.add_argument("--out", required=True, help="picture, with {net} or {rail} for the rail's name")
    parser.add_argument("--dpi", type=int, default=150)
    arguments = parser.parse_args()

    try:
        rails = []
        for path in arguments.voltages:
            points = read_voltages(path)
            log = path.with_name(path.name.replace(".voltage.csv", ".log"))
            net, power_w, rail_volts = read_log(log)
            if not path.name.startswith(f"{net}."):
                raise InputError(f"{log} reports the net {net}, not the rail of {path.name}")
            rails.append((net, points, power_w, rail_volts))
        try:
            limit_pct = float(config_period.load(arguments.signoff_config)["limits"]["ir_drop_pct"])
        except (config_period.ConfigError, KeyError, ValueError) as error:
            raise InputError(f"no limits.ir_drop_pct in {arguments.signoff_config}: {error}")
        die, macros = read_layout(arguments.layout, read_macro_sizes(arguments.lef))
        bumps, feeds = bump_plan(arguments.config, arguments.grid)
        for net, points, power_w, rail_volts in rails:
            output = Path(arguments.out.format(net=net, rail=net.lower()))
            name, x, y, worst_mv, scaled_mv = draw(net, arguments.run, points, power_w, rail_volts, arguments.nominal,
                                                   limit_pct, die, macros, bumps, feeds, output, arguments.dpi)
            print(f"ir map: {net} run {arguments.run}: worst {worst_mv:.2f} mV "
                  f"({worst_mv / arguments.nominal / 10.0:.2f}%) at {power_w * 1000.0:.1f} mW, "
                  f"{scaled_mv:.2f} mV ({scaled_mv / arguments.nominal / 10.0:.2f}%) at {POWER_FACTOR:g} x, "
                  f"at {name.replace(chr(92), '')} ({x:.3f}, {y:.3f}); {len(points)} terminals; wrote {output}")
    except InputError as error:
        print(f"ir map: FAIL: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
