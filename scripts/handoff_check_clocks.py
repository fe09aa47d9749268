#!/usr/bin/env python3
"""Check the clocks and bounds of a hand-off SDC, as the timer wrote them back, against the sign-off configuration:
the core clock's functional period exactly, every clock's period and uncertainty against the limits of its mode,
and every set_max_delay bound at one core period."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

# the configuration is read by the period script, without leaving its bytecode in the checkout
sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from config_period import ConfigError, clock_limits, load, period_ps  # noqa: E402

CLOCK = "core_clk"
MAIN_MODE = "func"
# a picosecond's fraction that the timer's four written decimals may carry
TOLERANCE_PS = 0.001


def statements(path):
    joined = []
    pending = ""
    for line in Path(path).read_text().splitlines():
        if line.startswith("#") and not pending:
            continue
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        joined.append(pending + line)
        pending = ""
    if pending:
        raise ValueError(f"{path} ends inside a continued line")
    return [" ".join(line.split()) for line in joined if line.strip()]


def object_name(text):
    match = re.fullmatch(r"(?:\[get_clocks \{?([\w\[\]]+)\}?\]|\{?([\w\[\]]+)\}?)", text)
    if not match:
        raise ValueError(f"no clock name in '{text}'")
    return match.group(1) or match.group(2)


def read_timer_sdc(path):
    clocks = {}
    uncertainty = {}
    bounds = []
    for line in statements(path):
        command = line.split(None, 1)[0]
        if command == "create_clock":
            match = re.fullmatch(r"create_clock -name (\S+) -period ([-0-9.]+)(?: -waveform \{[-0-9. ]+\})? .+", line)
            if not match:
                raise ValueError(f"'{line}' is not read")
            clocks[match.group(1).strip("{}")] = float(match.group(2))
        elif command == "set_clock_uncertainty":
            match = re.fullmatch(r"set_clock_uncertainty(?: -(setup|hold))? ([-0-9.]+) (.+)", line)
            if not match:
                raise ValueError(f"'{line}' is not read")
            side, value, target = match.groups()
            for name in [side] if side else ["setup", "hold"]:
                uncertainty[object_name(target), name] = float(value)
        elif command == "set_max_delay":
            try:
                value = float(line.split()[-1])
            except ValueError:
                raise ValueError(f"'{line}' ends in no bound")
            bounds.append((line, value))
    if not clocks:
        raise ValueError(f"{path} creates no clock")
    return clocks, uncertainty, bounds


def check(timer_sdc, config_path, mode, label):
    config = load(config_path)
    text, period = period_ps(config_path)
    period = float(period)
    clocks, uncertainty, bounds = read_timer_sdc(timer_sdc)
    faults = []
    notes = []

    for name, value in sorted(clocks.items()):
        limits = clock_limits(config, name, mode)
        periods = [entry["period_ns"] * 1000.0 for entry in limits if "period_ns" in entry]
        if not periods:
            faults.append(f"{name} in {mode} has no period in the limits of {config_path}")
            continue
        if value > min(periods) + TOLERANCE_PS:
            faults.append(f"{name} in {mode} has a period of {value:.3f} ps, longer than the limits' {min(periods):g} ps")
        if mode == MAIN_MODE and name == CLOCK and abs(value - period) > TOLERANCE_PS:
            faults.append(f"{name} in {mode} has a period of {value:.3f} ps, where {config_path} gives {text} ps")
        margins = [entry["uncertainty_ns"] for entry in limits if "uncertainty_ns" in entry]
        least = {"hold": max([margin[0] * 1000.0 for margin in margins], default=0.0),
                 "setup": max([margin[1] * 1000.0 for margin in margins], default=0.0)}
        for side in ("hold", "setup"):
            found = uncertainty.get((name, side))
            if found is None:
                if least[side] > 0:
                    faults.append(f"{name} in {mode} has no {side} uncertainty, where the limits ask {least[side]:g} ps")
            elif found < least[side] - TOLERANCE_PS:
                faults.append(f"{name} in {mode} has a {side} uncertainty of {found:.3f} ps, under the limits' "
                              f"{least[side]:g} ps")
        notes.append(f"{name} {value:.3f} ps (limit {min(periods):g}), uncertainty {uncertainty.get((name, 'hold'), 0):.3f} "
                     f"and {uncertainty.get((name, 'setup'), 0):.3f} ps (limits {least['hold']:g} and {least['setup']:g})")

    for entry in config.get("timing", {}).get("clock", []):
        name = entry.get("name", "")
        if mode in entry.get("modes", [mode]) and not entry.get("optional") and not re.search(r"[*?\[]", name):
            if not any(fnmatch.fnmatchcase(clock, name) for clock in clocks):
                faults.append(f"the limits' clock {name} is not created in {mode}")

    max_delay = config.get("timing", {}).get("max_delay_ns")
    if not bounds:
        faults.append("no set_max_delay bounds the crossings")
    for line, value in bounds:
        if abs(value - period) > TOLERANCE_PS:
            faults.append(f"'{line}' bounds by {value:.3f} ps, where one core period of {config_path} is {text} ps")
        if max_delay is not None and value > max_delay * 1000.0 + TOLERANCE_PS:
            faults.append(f"'{line}' bounds by {value:.3f} ps, over the limits' max_delay_ns of {max_delay:g} ns")
    notes.append(f"{len(bounds)} set_max_delay bounds against one core period of {text} ps"
                 + (f" (limit {max_delay * 1000.0:g})" if max_delay is not None else ""))

    print(f"check-handoff: {label} clocks against {config_path} in {mode}: " + "; ".join(notes))
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("timer_sdc", type=Path, help="the hand-off SDC as the timer wrote it back")
    parser.add_argument("--config", type=Path, required=True, help="sign-off configuration of the layout")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--label", default="")
    arguments = parser.parse_args()
    try:
        faults = check(arguments.timer_sdc, arguments.config, arguments.mode, arguments.label)
    except (ConfigError, OSError, ValueError, KeyError, TypeError) as error:
        faults = [f"{arguments.timer_sdc}: {error}"]
    for fault in faults:
        print(f"check-handoff: FAIL: {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
