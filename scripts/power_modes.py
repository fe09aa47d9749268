#!/usr/bin/env python3
"""Power of a test or reset mode: standard cells from the timer's report, memory macros from their enables."""

import argparse
import json
import re
import sys
from pathlib import Path

# the limits are read through the configuration, without leaving the reader's bytecode in the checkout
sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import config_period  # noqa: E402

# clock pin and access pins of each macro; a write cycle of a RAM is also a read of its row
MACRO_PINS = {
    "fakeram_256x128": ("clk", ["ce_in"], "we_in"),
    "fakeram7_64x256": ("clk", ["ce_in"], "we_in"),
    "fakeregfile_64x64": ("rclk", ["ren_in", "wen_in"], "wen_in"),
}
MACRO_INSTANCE = re.compile(r"^\s*(" + "|".join(MACRO_PINS) + r")\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)

POWER_GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"]
NUMBER = r"([-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?)"
POWER_ROW = re.compile(r"^(" + "|".join(POWER_GROUPS) + r")\s+" + r"\s+".join([NUMBER] * 4) + r"\s")


class PowerError(Exception):
    pass


def macro_instances(netlist):
    text = Path(netlist).read_text()
    instances = {name.lstrip("\\"): cell for cell, name in MACRO_INSTANCE.findall(text)}
    if not instances:
        raise PowerError(f"{netlist} holds no memory macro")
    return instances


# SAIF: durations and toggle counts of every net, by instance path joined with dots
def read_saif(path):
    text = Path(path).read_text()
    duration = re.search(r"\(DURATION\s+(\d+)\)", text)
    timescale = re.search(r"\(TIMESCALE\s+1\s+ps\)", text)
    if not duration or not timescale:
        raise PowerError(f"{path}: no DURATION, or a TIMESCALE other than 1 ps")
    nets = {}
    scope = []
    tokens = re.finditer(r"\(INSTANCE\s+(\S+)|\(NET\b|\((\S+)\s+\(T0\s+(\d+)\)\s*\(T1\s+(\d+)\)\s*\(TX\s+(\d+)\)"
                         r"\s*\(TC\s+(\d+)\)[^)]*\)|\(|\)", text)
    kinds = []
    for token in tokens:
        if token.group(1):
            scope.append(token.group(1).replace("\\", ""))
            kinds.append("instance")
        elif token.group(2):
            key = ".".join(scope[2:] + [token.group(2).replace("\\", "")])
            nets[key] = {"T0": int(token.group(3)), "T1": int(token.group(4)), "TX": int(token.group(5)),
                         "TC": int(token.group(6))}
        elif token.group(0).startswith("(NET"):
            kinds.append("net")
        elif token.group(0) == "(":
            kinds.append("other")
        else:
            if not kinds:
                raise PowerError(f"{path}: unbalanced parentheses")
            if kinds.pop() == "instance":
                scope.pop()
    if kinds:
        raise PowerError(f"{path}: cut off inside a group")
    return int(duration.group(1)), nets


def net(nets, path, instance, pin):
    key = f"{instance}.{pin}"
    if key not in nets:
        raise PowerError(f"{path}: no activity of {key}")
    return nets[key]


# cycles of a macro's clock and the cycles with each pin at 1, in a run whose pins change only at rising edges
def macro_cycles(path, instances, window=None):
    duration, nets = read_saif(path)
    result = {}
    for instance, cell in sorted(instances.items()):
        clock, access, write = MACRO_PINS[cell]
        toggles = net(nets, path, instance, clock)["TC"]
        cycles = window if window else toggles // 2
        if cycles < 1 or abs(toggles - 2 * cycles) > 1:
            raise PowerError(f"{path}: the clock of {instance} toggles {toggles} times, which is no run of "
                             f"{cycles} cycles")
        period = duration / cycles
        high = {pin: round(net(nets, path, instance, pin)["T1"] / period) for pin in sorted(set(access + [write]))}
        result[instance] = {"cell": cell, "cycles": cycles, "period_ps": period, "high": high,
                            "accesses": sum(high[pin] for pin in access)}
    return duration, result


def read_power(path):
    rows = {}
    for line in Path(path).read_text().splitlines():
        match = POWER_ROW.match(line)
        if match:
            rows[match.group(1)] = [float(value) * 1e3 for value in match.group(2, 3, 4, 5)]
    missing = [group for group in POWER_GROUPS if group not in rows]
    if missing:
        raise PowerError(f"{path}: no row for {', '.join(missing)} in the power report")
    total = sum(rows[group][3] for group in POWER_GROUPS[:-1])
    if abs(total - rows["Total"][3]) > 1e-3 + 1e-3 * rows["Total"][3]:
        raise PowerError(f"{path}: the groups add up to {total:.4f} mW, the total is {rows['Total'][3]:.4f} mW")
    return rows


def read_annotation(path):
    text = Path(path).read_text()
    annotated = re.search(r"^\s*vcd\s+(\d+)\s*$", text, re.M)
    unannotated = re.search(r"^\s*unannotated\s+(\d+)\s*$", text, re.M)
    if not annotated or not unannotated:
        raise PowerError(f"{path}: no count of annotated and unannotated pins")
    return int(annotated.group(1)), int(annotated.group(1)) + int(unannotated.group(1))


# first and last time of the dump, which must bound the window
def vcd_window(path):
    with open(path, "rb") as file:
        first = None
        in_body = False
        for line in file:
            if line.startswith(b"$timescale") and b"1 ps" not in line and b"1ps" not in line:
                raise PowerError(f"{path}: a time scale other than 1 ps")
            if line.startswith(b"$enddefinitions"):
                in_body = True
            elif in_body and line.startswith(b"#"):
                first = int(line[1:])
                break
        if first is None:
            raise PowerError(f"{path}: no time in the dump")
        end = file.seek(0, 2)
        size = 1 << 20
        while True:
            file.seek(max(0, end - size))
            times = [line for line in file.read().splitlines()[1:] if line.startswith(b"#")]
            if times or size >= end:
                break
            size *= 4
    return first, int(times[-1][1:]) if times else first


def mode_figures(arguments):
    instances = macro_instances(arguments.netlist)
    workload_mw = config_period.load(arguments.config)["power"]["macro_mw"]

    duration, mode = macro_cycles(arguments.activity, instances, arguments.cycles)
    _, workload = macro_cycles(arguments.workload, instances)
    period_ps = duration / arguments.cycles
    first, last = vcd_window(arguments.vcd)
    expected = (round(arguments.from_ns * 1000), round(arguments.from_ns * 1000 + duration))
    if (first, last) != expected:
        raise PowerError(f"{arguments.vcd}: the dump runs from {first} to {last} ps, the window from {expected[0]} to "
                         f"{expected[1]} ps")

    annotated, pins = read_annotation(arguments.annotation)
    power = read_power(arguments.report)
    if power["Macro"][3] != 0.0:
        raise PowerError(f"{arguments.report}: the macro views carry {power['Macro'][3]:.4f} mW of their own, "
                         "which the estimates below would count twice")

    macros = []
    for instance, figures in sorted(mode.items()):
        cell = figures["cell"]
        reference = workload[instance]
        width = len(MACRO_PINS[cell][1])
        mode_rate = figures["accesses"] / figures["cycles"]
        workload_rate = reference["accesses"] / reference["cycles"]
        if workload_rate == 0:
            raise PowerError(f"{arguments.workload}: {instance} is never enabled in the workload")
        scale = workload_mw[cell] * reference["period_ps"] / figures["period_ps"] / workload_rate
        macros.append({"instance": instance, "cell": cell, "cycles": figures["cycles"], "high": figures["high"],
                       "accesses": figures["accesses"], "mode_rate": mode_rate, "workload_rate": workload_rate,
                       "workload_cycles": reference["cycles"], "estimate_mw": scale * mode_rate,
                       "bound_mw": scale * width if arguments.bound else None})

    cells = power["Total"][3]
    macro_estimate = sum(macro["estimate_mw"] for macro in macros)
    macro_bound = sum(macro["bound_mw"] for macro in macros) if arguments.bound else None
    return {
        "mode": arguments.mode, "cycles": arguments.cycles, "period_ns": period_ps / 1000, "from_ns": arguments.from_ns,
        "pins_annotated": annotated, "pins": pins,
        "cells_mw": {"total": cells, "clock": power["Clock"][3], "registers": power["Sequential"][3],
                     "combinational": power["Combinational"][3], "leakage": power["Total"][2],
                     "macro_views": power["Macro"][3], "pad": power["Pad"][3]},
        "macros": macros, "macros_estimate_mw": macro_estimate, "macros_bound_mw": macro_bound,
        "block_estimate_mw": cells + macro_estimate,
        "block_bound_mw": cells + macro_bound if arguments.bound else None,
    }


def mode_lines(figures):
    cells = figures["cells_mw"]
    lines = [
        f"power modes: {figures['mode']}: window of {figures['cycles']} core_clk cycles of {figures['period_ns']:.3f} ns "
        f"from {figures['from_ns']:g} ns, {figures['pins_annotated']} of {figures['pins']} pins annotated "
        f"({100.0 * figures['pins_annotated'] / figures['pins']:.2f}%)",
        f"power modes: {figures['mode']}: standard cells {cells['total']:.3f} mW: clock {cells['clock']:.3f}, "
        f"registers {cells['registers']:.3f}, combinational {cells['combinational']:.3f}, "
        f"leakage {cells['leakage']:.4f} (contained)",
    ]
    for macro in figures["macros"]:
        high = ", ".join(f"{pin} {count}" for pin, count in macro["high"].items())
        lines.append(f"power modes: {figures['mode']}: {macro['instance']} ({macro['cell']}): {high} of "
                     f"{macro['cycles']} cycles; {macro['mode_rate']:.3f} accesses a cycle against "
                     f"{macro['workload_rate']:.3f} in the workload; {macro['estimate_mw']:.3f} mW"
                     + bound_text(macro["bound_mw"]))
    lines.append(f"power modes: {figures['mode']}: macros {figures['macros_estimate_mw']:.3f} mW"
                 + bound_text(figures["macros_bound_mw"]) + f", block {figures['block_estimate_mw']:.3f} mW"
                 + bound_text(figures["block_bound_mw"]))
    return lines


def bound_text(value):
    return "" if value is None else f" (at most {value:.3f} mW)"


def number(value, digits=3):
    return f"{'-':>12}" if value is None else f"{value:12.{digits}f}"


def table_lines(modes):
    rows = [("standard cells", "total"), ("  clock tree and clock gates", "clock"), ("  registers", "registers"),
            ("  other logic", "combinational"), ("  leakage, contained above", "leakage")]
    header = f"{'part (mW)':32}" + "".join(f"{figures['mode']:>12}" for figures in modes)
    lines = [header]
    for label, key in rows:
        lines.append(f"{label:32}" + "".join(f"{figures['cells_mw'][key]:12.3f}" for figures in modes))
    lines.append(f"{'memory macros, estimate':32}" + "".join(number(f["macros_estimate_mw"]) for f in modes))
    lines.append(f"{'memory macros, bound':32}" + "".join(number(f["macros_bound_mw"]) for f in modes))
    lines.append(f"{'block, estimate':32}" + "".join(number(f["block_estimate_mw"]) for f in modes))
    lines.append(f"{'block, bound':32}" + "".join(number(f["block_bound_mw"]) for f in modes))
    lines.append(f"{'pins annotated (%)':32}" + "".join(number(100.0 * f["pins_annotated"] / f["pins"], 2)
                                                           for f in modes))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    mode = commands.add_parser("mode", help="figures of one mode")
    mode.add_argument("--mode", required=True)
    mode.add_argument("--report", required=True, help="report_power of the mode")
    mode.add_argument("--annotation", required=True, help="report_activity_annotation of the mode")
    mode.add_argument("--vcd", required=True, help="dump that the timer read")
    mode.add_argument("--activity", required=True, help="SAIF of the same window")
    mode.add_argument("--workload", required=True, help="SAIF of the bench's workload run")
    mode.add_argument("--netlist", required=True)
    mode.add_argument("--config", required=True,
                      help="sign-off configuration, whose limits give the macros' workload power")
    mode.add_argument("--cycles", type=int, required=True, help="core_clk cycles in the window")
    mode.add_argument("--from-ns", type=float, required=True, help="start of the window")
    mode.add_argument("--bound", action="store_true",
                      help="also bound the macros with an access in every cycle, where their enables are free")
    mode.add_argument("--out", required=True, help="figures as JSON")
    table = commands.add_parser("table", help="figures of every mode side by side")
    table.add_argument("figures", nargs="+")
    table.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        if arguments.command == "mode":
            for name in (arguments.report, arguments.annotation, arguments.vcd, arguments.activity,
                         arguments.workload, arguments.netlist, arguments.config):
                if not Path(name).is_file():
                    raise PowerError(f"{name} not found")
            figures = mode_figures(arguments)
            Path(arguments.out).write_text(json.dumps(figures, indent=1) + "\n")
            print("\n".join(mode_lines(figures)))
        else:
            modes = []
            for name in arguments.figures:
                if not Path(name).is_file():
                    raise PowerError(f"{name} not found")
                modes.append(json.loads(Path(name).read_text()))
            lines = table_lines(modes)
            Path(arguments.out).write_text("\n".join(lines) + "\n")
            print("\n".join(lines))
    except (PowerError, config_period.ConfigError, OSError, KeyError, ValueError) as error:
        print(f"power modes: FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
