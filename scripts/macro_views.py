#!/usr/bin/env python3
"""Write copies of macro Liberty views without their own power."""

import argparse
import os
import re
import sys
from pathlib import Path

POWER_GROUP = re.compile(r"\b(internal_power|leakage_power)\s*\([^)]*\)\s*\{")
LEAKAGE_ATTRIBUTE = re.compile(r"^[ \t]*cell_leakage_power\s*:[^;\n]*;[ \t]*\n", re.MULTILINE)


def group_end(text, open_brace):
    depth = 0
    for index in range(open_brace, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError("unbalanced braces in a power group")


# The drop analysis adds each macro's estimated power from the limits, so the
# views' internal power groups and cell leakage would count twice. Timing, pins
# and every other attribute are kept.
def strip_power(text):
    kept = []
    position = 0
    groups = 0
    for match in POWER_GROUP.finditer(text):
        if match.start() < position:
            continue
        end = group_end(text, match.end() - 1)

        # take the group's whole lines, so that no blank line is left behind
        line_start = text.rfind("\n", 0, match.start()) + 1
        if text[line_start:match.start()].strip():
            line_start = match.start()
        line_end = end + 1
        newline = text.find("\n", line_end)
        if newline != -1 and not text[line_end:newline].strip():
            line_end = newline + 1

        kept.append(text[position:line_start])
        position = line_end
        groups += 1
    kept.append(text[position:])
    stripped, attributes = LEAKAGE_ATTRIBUTE.subn("", "".join(kept))
    return stripped, groups, attributes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("views", nargs="+", type=Path, help="Liberty files of the macros")
    parser.add_argument("--out", type=Path, required=True, help="folder for the copies")
    arguments = parser.parse_args()

    failed = False
    results = []
    for view in arguments.views:
        if not view.is_file():
            print(f"macro views: FAIL: {view} not found", file=sys.stderr)
            failed = True
            continue
        try:
            stripped, groups, attributes = strip_power(view.read_text())
        except ValueError as error:
            print(f"macro views: FAIL: {view}: {error}", file=sys.stderr)
            failed = True
            continue
        if groups == 0:
            print(f"macro views: FAIL: {view} has no internal or leakage power group", file=sys.stderr)
            failed = True
            continue
        if POWER_GROUP.search(stripped) or re.search(r"\bcell_leakage_power\b", stripped):
            print(f"macro views: FAIL: {view} still holds power after stripping", file=sys.stderr)
            failed = True
            continue
        results.append((view, stripped, groups, attributes))
    if failed:
        return 1

    # Sign-off and the power analysis of another make call may be reading a view, so a view is replaced whole
    # and only when its content changes.
    arguments.out.mkdir(parents=True, exist_ok=True)
    for view, stripped, groups, attributes in results:
        target = arguments.out / view.name
        if not target.is_file() or target.read_text() != stripped:
            temporary = target.with_name(f".{target.name}.{os.getpid()}")
            temporary.write_text(stripped)
            temporary.replace(target)
        print(f"macro views: {target}: {groups} power groups and {attributes} cell leakage removed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
