#!/usr/bin/env python3
"""Write a grade's design description: a copy of another one whose core clock takes the period that the grade's
sign-off configuration gives its modes."""

import argparse
import json
import sys
from decimal import Decimal
from pathlib import Path

from config_period import PERIOD_VARIABLE, CLOCK, ConfigError, decimal, load


def mode_period_ns(config_path):
    values = {mode.get("vars", {}).get(PERIOD_VARIABLE) for mode in load(config_path).get("mode", [])}
    if len(values) != 1 or None in values:
        raise ConfigError(f"the modes of {config_path} give no single {PERIOD_VARIABLE}")
    period = decimal(values.pop(), f"{PERIOD_VARIABLE} of {config_path}") / 1000
    return float(period.normalize()) if period != period.to_integral() else int(period)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", type=Path, help="design.json to copy")
    parser.add_argument("output", type=Path)
    parser.add_argument("--config", type=Path, required=True, help="the grade's sign-off configuration")
    arguments = parser.parse_args()
    try:
        period = mode_period_ns(arguments.config)
        design = json.loads(arguments.source.read_text())
    except (ConfigError, OSError, ValueError) as error:
        print(f"grade design: FAIL: {error}", file=sys.stderr)
        return 1
    clocks = [clock for clock in design.get("clocks", []) if clock.get("port") == CLOCK]
    if len(clocks) != 1:
        print(f"grade design: FAIL: {arguments.source} has no single {CLOCK}", file=sys.stderr)
        return 1
    clocks[0]["period_ns"] = period
    clocks[0]["target_ns"] = period
    text = json.dumps(design, indent=2) + "\n"
    if not arguments.output.exists() or arguments.output.read_text() != text:
        arguments.output.parent.mkdir(parents=True, exist_ok=True)
        arguments.output.write_text(text)
        print(f"grade design: {arguments.output} written, {CLOCK} at {period} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
