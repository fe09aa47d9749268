#!/usr/bin/env python3
"""Check the hand-off GDS against the final DEF and the flow's GDS: top cell, outline, the memory macros'
boundaries, and every other cell unchanged."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

import klayout.db

BOUNDARY = (100, 0)
OUTLINE = (235, 0)


def def_facts(path, macros):
    die = None
    placed = Counter()
    with open(path) as text:
        for line in text:
            if die is None:
                match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line)
                if match:
                    die = tuple(int(value) for value in match.groups())
                continue
            match = re.match(r"\s*- \S+ (\S+) \+ (?:PLACED|FIXED)", line)
            if match and match.group(1) in macros:
                placed[match.group(1)] += 1
            if line.startswith("END COMPONENTS"):
                break
    if die is None:
        raise ValueError(f"{path} gives no DIEAREA")
    return die, placed


def macro_size(lef):
    match = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", lef.read_text(), re.MULTILINE)
    if not match:
        raise ValueError(f"{lef} gives no SIZE")
    return float(match.group(1)), float(match.group(2))


def check(arguments):
    sizes = {lef.stem: macro_size(lef) for lef in arguments.macro_lef}
    die, placed = def_facts(arguments.def_file, sizes)
    layout = klayout.db.Layout()
    layout.read(str(arguments.gds))
    faults = []

    tops = [cell.name for cell in layout.top_cells()]
    if tops != ["maluku_l1d"]:
        return [f"top cells {tops}, not maluku_l1d alone"]
    top = layout.top_cell()
    units = round(1 / layout.dbu)
    outline = layout.find_layer(*OUTLINE)
    boxes = [shape.dbox for shape in top.shapes(outline).each()] if outline is not None else []
    expected = klayout.db.DBox(die[0] / 1000, die[1] / 1000, die[2] / 1000, die[3] / 1000)
    if boxes != [expected]:
        faults.append(f"outline {boxes} on {OUTLINE[0]}/{OUTLINE[1]}, the DEF gives {expected}")
    print(f"check-handoff: GDS top cell maluku_l1d, outline {expected.width():g} x {expected.height():g} um, "
          f"{units} units per um")

    boundary = layout.find_layer(*BOUNDARY)
    instances = Counter(instance.cell.name for instance in top.each_inst())
    for name, (width, height) in sorted(sizes.items()):
        cell = layout.cell(name)
        if cell is None:
            faults.append(f"no cell {name}")
            continue
        shapes = [(layout.get_info(index), shape.dbox) for index in layout.layer_indexes()
                  for shape in cell.shapes(index).each()]
        wanted = [(klayout.db.LayerInfo(*BOUNDARY), klayout.db.DBox(0, 0, width, height))]
        if boundary is None or [(str(info), box) for info, box in shapes] != [(str(info), box) for info, box in wanted]:
            faults.append(f"{name} holds {len(shapes)} shapes {[str(info) for info, _ in shapes]}, "
                          f"not one boundary of {width:g} x {height:g} um on {BOUNDARY[0]}/{BOUNDARY[1]}")
        if cell.child_cells():
            faults.append(f"{name} holds {cell.child_cells()} cells")
        if instances[name] != placed[name]:
            faults.append(f"{instances[name]} instances of {name} in the GDS, {placed[name]} in the DEF")
        print(f"check-handoff: GDS {name} {instances[name]} instances, boundary {width:g} x {height:g} um only")

    faults += compare_with_flow(layout, arguments.reference, sizes)
    return faults


def compare_with_flow(layout, reference_path, macros):
    reference = klayout.db.Layout()
    reference.read(str(reference_path))
    for name in macros:
        cell = reference.cell(name)
        if cell is None or not cell.is_empty():
            return [f"the flow's GDS {reference_path} has no empty cell {name}"]
        layout.cell(name).clear_shapes()

    # cells, layers and instances in which the two layouts differ
    differences = []
    place = {"cell": None, "layer": None}

    def begin_cell(cell_a, cell_b):
        place["cell"] = (cell_a or cell_b).name

    def begin_layer(layer, index_a, index_b):
        place["layer"] = str(layer)

    def record(kind):
        def note(*_):
            differences.append(f"{place['cell']}: {kind} on {place['layer']}" if kind.endswith("shapes")
                               else f"{place['cell']}: {kind}")
        return note

    def record_cell(kind):
        def note(cell):
            differences.append(f"{cell.name}: {kind}")
        return note

    diff = klayout.db.LayoutDiff()
    diff.on_begin_cell += begin_cell
    diff.on_begin_layer += begin_layer
    diff.on_cell_in_a_only += record_cell("cell only in the flow's GDS")
    diff.on_cell_in_b_only += record_cell("cell only in the copy")
    diff.on_begin_inst_differences += record("instances differ")
    for kind in ("polygon", "path", "box", "edge", "edge_pair", "text"):
        getattr(diff, f"on_begin_{kind}_differences").__iadd__(record(f"{kind} shapes"))
    identical = diff.compare(reference, layout, 0)
    if identical and not differences:
        print(f"check-handoff: GDS equal to the flow's GDS in {layout.cells()} cells, the macros' boundaries aside")
        return []
    if not differences:
        return [f"the copy differs from the flow's GDS {reference_path}, in no cell that the comparison names"]
    return [f"differs from the flow's GDS in {text}" for text in differences[:20]]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", type=Path)
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--reference", type=Path, required=True, help="the flow's GDS that the copy was made from")
    parser.add_argument("--macro-lef", type=Path, action="append", default=[], required=True)
    arguments = parser.parse_args()
    try:
        faults = check(arguments)
    except (OSError, ValueError, RuntimeError) as error:
        faults = [str(error)]
    for fault in faults:
        print(f"check-handoff: FAIL: {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
