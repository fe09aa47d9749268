#!/usr/bin/env python3
"""Compare two GDS files of the block mask by mask, and fail where a layer changed that may not."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db

LAYER_MAP = re.compile(r"<layer-map>\s*layer_map\((.*?)\)\s*</layer-map>", re.S)
MAP_ENTRY = re.compile(r"'\s*([^':]+?)\s*:\s*(\d+)/(\d+)\s*'")


def read_layer_map(path):
    """Names by (layer, datatype) from the layer map of a KLayout technology file."""
    names = {}
    for body in LAYER_MAP.findall(path.read_text()):
        for name, layer, datatype in MAP_ENTRY.findall(body):
            names.setdefault((int(layer), int(datatype)), name)
    if not names:
        raise ValueError(f"{path} holds no layer map")
    return names


def read_layout(path):
    layout = klayout.db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise ValueError(f"cannot read {path}: {error}") from None
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path} has {len(tops)} top cells, not one")
    if tops[0].bbox().empty():
        raise ValueError(f"{path} is empty")
    return layout, tops[0]


def label_set(texts):
    return {(text.string, text.x, text.y) for text in texts.each()}


def flat_layer(layout, top, key):
    """Polygons and labels of one layer over the whole flattened block."""
    index = layout.find_layer(*key)
    if index is None:
        return klayout.db.Region(), set()
    return klayout.db.Region(top.begin_shapes_rec(index)), label_set(klayout.db.Texts(top.begin_shapes_rec(index)))


def placements(cell):
    """The cell's instances, each placement of an array apart, by child name and transformation."""
    found = {}
    for instance in cell.each_inst():
        array = instance.cell_inst
        members = array.each_cplx_trans() if array.is_complex() else array.each_trans()
        for trans in members:
            found.setdefault((instance.cell.name, str(trans)), []).append((instance.cell, trans))
    return found


def cell_content(layout, cell, keys):
    content = {}
    for key in keys:
        index = layout.find_layer(*key)
        if index is not None:
            region = klayout.db.Region(cell.begin_shapes_rec(index))
            labels = label_set(klayout.db.Texts(cell.begin_shapes_rec(index)))
            if not region.is_empty() or labels:
                content[key] = (region, labels)
    return content


def same_content(first, second):
    if first.keys() != second.keys():
        return False
    return all((first[key][0] ^ second[key][0]).is_empty() and first[key][1] == second[key][1] for key in first)


class HierarchicalDifference:
    """XOR of the flattened layers, worked out only where the two layouts differ.

    When every child cell holds the same shapes in both layouts, the flattened layouts can differ only where the
    top cell's own shapes differ or where an instance stands in one layout and not the other. The flattened XOR is
    then taken over the shapes that touch that region alone, which gives the same result as a whole one.
    """

    def __init__(self, reference, reference_top, changed, changed_top, keys):
        self.sides = ((reference, reference_top), (changed, changed_top))
        self.usable = True
        for cell in reference.each_cell():
            if cell.cell_index() == reference_top.cell_index():
                continue
            other = changed.cell(cell.name)
            if other is None or not same_content(cell_content(reference, cell, keys), cell_content(changed, other, keys)):
                self.usable = False
                return
        first = placements(reference_top)
        second = placements(changed_top)
        self.only = [[], []]
        for name in first.keys() | second.keys():
            ours = first.get(name, [])
            theirs = second.get(name, [])
            extra = len(ours) - len(theirs)
            if extra > 0:
                self.only[0].extend(ours[:extra])
            elif extra < 0:
                self.only[1].extend(theirs[:-extra])

    def layer(self, key):
        sides = []
        suspect = klayout.db.Region()
        for (layout, top), only in zip(self.sides, self.only):
            index = layout.find_layer(*key)
            own = klayout.db.Region()
            texts = set()
            if index is not None:
                own = klayout.db.Region(top.shapes(index))
                texts = label_set(klayout.db.Texts(top.shapes(index)))
                for cell, trans in only:
                    suspect += klayout.db.Region(cell.begin_shapes_rec(index)).transformed(trans)
                    texts |= label_set(klayout.db.Texts(cell.begin_shapes_rec(index)).transformed(trans))
            sides.append((layout, top, index, own, texts))
        suspect += sides[0][3] ^ sides[1][3]
        labels = sides[0][4] ^ sides[1][4]
        if suspect.is_empty():
            return klayout.db.Region(), labels
        suspect.merge()
        flat = []
        for layout, top, index, _, _ in sides:
            if index is None:
                flat.append(klayout.db.Region())
            else:
                flat.append(klayout.db.Region(klayout.db.RecursiveShapeIterator(layout, top, index, suspect, False)))
        return (flat[0] ^ flat[1]) & suspect, labels


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", type=Path, help="GDS of the released layout")
    parser.add_argument("changed", type=Path, help="GDS of the changed layout")
    parser.add_argument("--layer-map", type=Path, required=True, help="the platform's KLayout technology file")
    parser.add_argument("--may-change", nargs="+", default=[], metavar="LAYER",
                        help="layers, by name or as number/datatype, that the change may alter")
    parser.add_argument("--require-change", action="store_true", help="fail when no layer differs")
    parser.add_argument("--table", type=Path, required=True, help="table of every layer written here")
    parser.add_argument("--flat", action="store_true", help="take every XOR over the whole flattened block")
    arguments = parser.parse_args()

    try:
        names = read_layer_map(arguments.layer_map)
        reference, reference_top = read_layout(arguments.reference)
        changed, changed_top = read_layout(arguments.changed)
    except (OSError, ValueError) as error:
        print(f"mask diff: FAIL: {error}")
        return 1
    if reference.dbu != changed.dbu:
        print(f"mask diff: FAIL: database units differ ({reference.dbu} and {changed.dbu} um)")
        return 1
    if reference_top.name != changed_top.name:
        print(f"mask diff: FAIL: top cells differ ({reference_top.name} and {changed_top.name})")
        return 1

    def name_of(key):
        return names.get(key, f"{key[0]}/{key[1]}")

    known = {name: key for key, name in names.items()}
    allowed = set()
    for layer in arguments.may_change:
        match = re.fullmatch(r"(\d+)/(\d+)", layer)
        if match:
            allowed.add((int(match.group(1)), int(match.group(2))))
        elif layer in known:
            allowed.add(known[layer])
        else:
            print(f"mask diff: FAIL: layer {layer} is not in {arguments.layer_map.name}")
            return 1

    keys = sorted({(info.layer, info.datatype) for layout in (reference, changed) for info in layout.layer_infos()})
    method = None if arguments.flat else HierarchicalDifference(reference, reference_top, changed, changed_top, keys)
    if method is not None and not method.usable:
        print("mask diff: the child cells differ, so every layer is compared flat")
        method = None
    rows = []
    for key in keys:
        if method is None:
            reference_region, reference_labels = flat_layer(reference, reference_top, key)
            changed_region, changed_labels = flat_layer(changed, changed_top, key)
            difference = reference_region ^ changed_region
            labels = len(reference_labels ^ changed_labels)
        else:
            difference, label_difference = method.layer(key)
            labels = len(label_difference)
        area = difference.area() * reference.dbu ** 2
        rows.append((name_of(key), f"{key[0]}/{key[1]}", not difference.is_empty() or labels > 0, area, labels))

    with open(arguments.table, "w") as table:
        table.write(f"# generated by scripts/gds_mask_diff.py: {arguments.changed.name} against {arguments.reference}\n")
        table.write(f"{'layer':<12} {'gds':<8} {'changed':<8} {'difference_um2':>15} {'labels':>7}\n")
        for name, key, differs, area, labels in rows:
            table.write(f"{name:<12} {key:<8} {'yes' if differs else 'no':<8} {area:15.6f} {labels:7d}\n")

    def described(name, key, area, labels):
        place = name if name == key else f"{name} ({key})"
        return f"{place}, {area:.4f} um2" + (f" and {labels} labels" if labels else "")

    changed_layers = [row for row in rows if row[2]]
    print(f"mask diff: {len(rows)} layers compared, {len(changed_layers)} changed: "
          + ("; ".join(described(*row[:2], *row[3:]) for row in changed_layers) or "none"))
    failures = [f"{name if name == key else f'{name} ({key})'} changed, and it may not"
                for name, key, _, _, _ in changed_layers
                if tuple(int(part) for part in key.split("/")) not in allowed]
    if arguments.require_change and not changed_layers:
        failures.append(f"{arguments.changed} is the same as {arguments.reference} on every layer")
    for failure in failures:
        print(f"mask diff: FAIL: {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
