#!/usr/bin/env python3
"""A copy of a GDS with one shape of its top cell removed."""

import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
for layer in layout.layer_indexes():
    shapes = top.shapes(layer)
    if shapes.size():
        shape = next(iter(shapes.each()))
        print(f"drop_shape: removed {shape} from {top.name} layer {layout.get_info(layer)}")
        shapes.erase(shape)
        break
else:
    sys.exit(f"drop_shape: {top.name} has no shape")
layout.write(sys.argv[2])
