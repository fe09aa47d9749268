#!/usr/bin/env python3
"""Copy a GDS with the first path on layer 19/0 of its top cell taken out."""

import sys

import klayout.db

source, target = sys.argv[1:3]
layout = klayout.db.Layout()
layout.read(source)
top = layout.top_cell()
shapes = top.shapes(layout.layer(19, 0))
paths = [shape for shape in shapes.each() if shape.is_path()]
if not paths:
    sys.exit(f"{source} has no path on 19/0 in {top.name}")
shapes.erase(paths[0])
layout.write(target)
