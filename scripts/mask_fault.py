# Planted fault of the mask-change list: a copy of a GDS with one square added in the top cell on one layer
# python3 scripts/mask_fault.py GDS OUTPUT_GDS LAYER/DATATYPE X_UM Y_UM

import sys

import klayout.db as db

in_file, out_file, layer_text, x, y = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4]), float(sys.argv[5])
layer, datatype = (int(part) for part in layer_text.split("/"))

layout = db.Layout()
layout.read(in_file)
top = layout.top_cell()
index = layout.layer(layer, datatype)
square = db.DBox(x, y, x + 1.0, y + 1.0).to_itype(layout.dbu)

# A square laid over a shape of its own layer could leave that layer's geometry as it was
touching = top.begin_shapes_rec_touching(index, square)
if not touching.at_end():
    sys.exit(f"{layer_text} already has a shape at ({x}, {y}), choose an empty place")

top.shapes(index).insert(square)
layout.write(out_file)
print(f"wrote {out_file}: one 1 um square on {layer_text} at ({x}, {y}) um")
