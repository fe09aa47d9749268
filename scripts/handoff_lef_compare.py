#!/usr/bin/env python3
"""Compare the block's abstract with that of an earlier release: outline, pins and obstructions."""

import argparse
import re
import shlex
import sys
from pathlib import Path

# facts that --keep holds equal to the reference, whatever the reasons say
KEPT_FACTS = {"outline": ("size ", "origin "), "pins": ("pin ",)}


def read_abstract(path):
    """The block's outline, pins and obstructions as a set of lines, one for each fact or shape."""
    facts = set()
    macros = 0
    pin = None
    layer = None
    section = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "MACRO":
                macros += 1
                section = "macro"
                facts.add(f"macro {words[1]}")
            elif section is None:
                continue
            elif keyword == "PIN":
                section, pin, layer = "pin", words[1], None
            elif keyword == "OBS":
                section, layer = "obs", None
            elif keyword == "END" and section == "pin" and words[1:2] == [pin]:
                section = "macro"
            elif keyword == "END" and section == "obs" and len(words) == 1:
                section = "macro"
            elif keyword == "END" and section == "macro" and len(words) == 2:
                section = None
            elif keyword in ("PORT", "END"):
                continue
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                if layer is None or section not in ("pin", "obs"):
                    raise ValueError(f"{path}:{number}: a shape outside a pin or obstruction layer")
                shape = " ".join(f"{float(value):.3f}" for value in words[1:5])
                facts.add(f"pin {pin} {layer} {shape}" if section == "pin" else f"obstruction {layer} {shape}")
            elif section == "pin" and keyword in ("DIRECTION", "USE", "SHAPE"):
                facts.add(f"pin {pin} {keyword.lower()} {' '.join(words[1:])}")
            elif section == "macro" and keyword in ("CLASS", "ORIGIN", "FOREIGN", "SIZE", "SYMMETRY"):
                facts.add(f"{keyword.lower()} {' '.join(words[1:])}")
            else:
                raise ValueError(f"{path}:{number}: unread line '{line.strip()}'")
    if macros != 1:
        raise ValueError(f"{path} holds {macros} macros, not one")
    if not any(fact.startswith("size ") for fact in facts):
        raise ValueError(f"{path} gives no SIZE")
    return facts


def read_reasons(path):
    """Explained differences: a regular expression and its reason on each line, both quoted."""
    reasons = []
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = shlex.split(line, comments=True)
            if not words:
                continue
            if len(words) != 2:
                raise ValueError(f"{path}:{number}: give a quoted pattern and a quoted reason")
            reasons.append((re.compile(words[0]), words[1], number))
    return reasons


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", type=Path, help="abstract of the released block")
    parser.add_argument("changed", type=Path, help="abstract of the changed block")
    parser.add_argument("--reasons", type=Path, help="differences that are expected, each with its reason")
    parser.add_argument("--list", type=Path, required=True, help="every difference, with its reason, written here")
    parser.add_argument("--keep", nargs="+", choices=sorted(KEPT_FACTS), default=[],
                        help="what must equal the reference, even where a reason matches")
    arguments = parser.parse_args()

    try:
        reference = read_abstract(arguments.reference)
        changed = read_abstract(arguments.changed)
        reasons = read_reasons(arguments.reasons) if arguments.reasons else []
    except (OSError, ValueError) as error:
        print(f"lef compare: FAIL: {error}")
        return 1

    differences = [f"removed {fact}" for fact in sorted(reference - changed)]
    differences += [f"added {fact}" for fact in sorted(changed - reference)]
    failures = []
    used = set()
    lines = []
    explained = 0
    for difference in differences:
        matches = [(reason, number) for pattern, reason, number in reasons if pattern.fullmatch(difference)]
        used.update(number for _, number in matches)
        fact = difference.split(" ", 1)[1]
        kept = [kind for kind in arguments.keep if fact.startswith(KEPT_FACTS[kind])]
        if kept:
            lines.append(f"{difference}: kept, the {kept[0]} must equal the reference's")
            failures.append(f"{difference} changes the {kept[0]}, which must equal the reference's")
        elif matches:
            lines.append(f"{difference}: {matches[0][0]}")
            explained += 1
        else:
            lines.append(f"{difference}: unexplained")
            failures.append(f"{difference} is unexplained")
    for pattern, reason, number in reasons:
        if number not in used:
            failures.append(f"reason on line {number} ({reason}) matches no difference")

    with open(arguments.list, "w") as listing:
        listing.write(f"# generated by scripts/handoff_lef_compare.py: {arguments.changed.name} against "
                      f"{arguments.reference}\n")
        listing.writelines(f"{line}\n" for line in lines)
        if not lines:
            listing.write("no difference in outline, pins or obstructions\n")
    print(f"lef compare: {len(reference)} facts of the reference, {len(differences)} differences, "
          f"{explained} explained")
    for line in lines:
        print(f"lef compare: {line}")
    for failure in failures:
        print(f"lef compare: FAIL: {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
