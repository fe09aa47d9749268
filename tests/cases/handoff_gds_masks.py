#!/usr/bin/env python3
"""Copy a GDS with one inverter of its top cell moved by a site, which changes the base layers, and the first
path on M3 (30/0) taken out."""

import sys

import klayout.db

SITE = 0.054

source, target = sys.argv[1:3]
layout = klayout.db.Layout()
layout.read(source)
top = layout.top_cell()
inverters = [instance for instance in top.each_inst() if instance.cell.name.startswith("INVx1_ASAP7_75t_")]
if not inverters:
    sys.exit(f"{source} has no inverter in {top.name}")
inverters[0].transform(klayout.db.DTrans(klayout.db.DVector(SITE, 0)))
shapes = top.shapes(layout.layer(30, 0))
paths = [shape for shape in shapes.each() if shape.is_path()]
if not paths:
    sys.exit(f"{source} has no path on 30/0 in {top.name}")
shapes.erase(paths[0])
layout.write(target)
