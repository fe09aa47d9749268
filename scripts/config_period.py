#!/usr/bin/env python3
"""Print the core clock's functional period of a sign-off configuration, after checking it against the
configuration's modes, its design.json and its limits."""

import argparse
import fnmatch
import json
import sys
import tomllib
from decimal import Decimal, InvalidOperation
from pathlib import Path

PERIOD_VARIABLE = "CORE_FUNC_PERIOD_PS"
CLOCK = "core_clk"
MODE = "func"


class ConfigError(Exception):
    pass


# Included files add up as sign-off reads them: tables merge, lists of tables follow one another, and a key may
# not take two values.
def merge(into, new, where):
    for key, value in new.items():
        if key not in into:
            into[key] = value
        elif isinstance(into[key], dict) and isinstance(value, dict):
            merge(into[key], value, f"{where}{key}.")
        elif isinstance(into[key], list) and isinstance(value, list) and all(isinstance(item, dict) for item in value):
            into[key] = into[key] + value
        elif into[key] != value:
            raise ConfigError(f"{where}{key} is given twice, as {into[key]!r} and {value!r}")


def load(path, seen=()):
    path = Path(path)
    if path in seen:
        raise ConfigError(f"{path} includes itself")
    try:
        data = tomllib.loads(path.read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise ConfigError(f"{path}: {error}")
    includes = data.pop("include", [])
    config = {}
    for name in [includes] if isinstance(includes, str) else includes:
        merge(config, load(name, seen + (path,)), "")
    merge(config, data, "")
    return config


def decimal(text, what):
    try:
        value = Decimal(str(text))
    except InvalidOperation:
        raise ConfigError(f"{what} is {text!r}, not a number")
    if not value.is_finite() or value <= 0:
        raise ConfigError(f"{what} is {text!r}, not a positive number")
    return value


# the limits' entries for a clock in a mode, from the first "*" to the most specific name
def clock_limits(config, clock, mode):
    return [entry for entry in config.get("timing", {}).get("clock", [])
            if fnmatch.fnmatchcase(clock, entry.get("name", "")) and mode in entry.get("modes", [mode])]


def period_ps(config_path):
    config = load(config_path)
    modes = config.get("mode", [])
    if not modes:
        raise ConfigError(f"{config_path} has no [[mode]]")
    values = {}
    for mode in modes:
        value = mode.get("vars", {}).get(PERIOD_VARIABLE)
        if value is None:
            raise ConfigError(f"mode {mode.get('name')} of {config_path} sets no {PERIOD_VARIABLE}")
        if not isinstance(value, str):
            raise ConfigError(f"mode {mode.get('name')} of {config_path} gives {PERIOD_VARIABLE} as {value!r}, "
                              "not as a string")
        values[mode.get("name")] = value
    if len(set(values.values())) != 1:
        given = ", ".join(f"{name} {value}" for name, value in values.items())
        raise ConfigError(f"the modes of {config_path} disagree on {PERIOD_VARIABLE}: {given}")
    text = next(iter(values.values()))
    period = decimal(text, f"{PERIOD_VARIABLE} of {config_path}")

    design_path = config.get("design")
    if not design_path:
        raise ConfigError(f"{config_path} names no design.json")
    try:
        design = json.loads(Path(design_path).read_text())
    except (OSError, ValueError) as error:
        raise ConfigError(f"{design_path}: {error}")
    clocks = [clock for clock in design.get("clocks", []) if clock.get("port") == CLOCK]
    if len(clocks) != 1 or "period_ns" not in clocks[0]:
        raise ConfigError(f"{design_path} gives no period_ns of {CLOCK}")
    design_ps = decimal(clocks[0]["period_ns"], f"period_ns of {CLOCK} in {design_path}") * 1000
    if design_ps != period:
        raise ConfigError(f"{design_path} gives {CLOCK} a period of {design_ps.normalize():f} ps, "
                          f"{config_path} {period.normalize():f} ps")

    limits = [entry for entry in clock_limits(config, CLOCK, MODE) if "period_ns" in entry]
    if not limits:
        raise ConfigError(f"the limits of {config_path} give no period of {CLOCK} in {MODE}")
    for entry in limits:
        limit_ps = decimal(entry["period_ns"], f"period_ns of {entry['name']}") * 1000
        if period > limit_ps:
            raise ConfigError(f"{PERIOD_VARIABLE} {text} of {config_path} is longer than the limits' {CLOCK} "
                              f"period in {MODE}, {limit_ps.normalize():f} ps")

    # the crossings and the raw resets are bounded by one core period
    max_delay = config.get("timing", {}).get("max_delay_ns")
    if max_delay is not None and period > decimal(max_delay, "timing.max_delay_ns") * 1000:
        raise ConfigError(f"{PERIOD_VARIABLE} {text} of {config_path} is longer than the limits' "
                          f"max_delay_ns of {max_delay} ns, which bounds the crossings")
    return text, period


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config", type=Path, help="sign-off configuration, read from the project's root")
    parser.add_argument("--ns", action="store_true", help="print the period in ns")
    parser.add_argument("--make", action="store_true", help="print the period in ps and in ns")
    arguments = parser.parse_args()
    try:
        text, period = period_ps(arguments.config)
    except ConfigError as error:
        print(f"config period: FAIL: {error}", file=sys.stderr)
        return 1
    ns = f"{(period / 1000).normalize():f}"
    if arguments.make:
        print(text, ns)
    else:
        print(ns if arguments.ns else text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
