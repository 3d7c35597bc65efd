# The chip's GDS read back by KLayout: one top cell, the die outline, seal ring and fill
# python3 scripts/check_gds.py GDS DIE_UM

import sys

import klayout.db as db

gds_file, die_um = sys.argv[1], float(sys.argv[2])
top_name = "kourou_udc"
faults = []

layout = db.Layout()
layout.read(gds_file)
tops = [cell.name for cell in layout.top_cells()]
print(f"{gds_file}: {layout.cells()} cells, top cells {tops}, database unit {layout.dbu} um")
if tops != [top_name]:
    sys.exit(f"GDS CHECK FAIL: top cells {tops}, not {top_name} alone")
top = layout.top_cell()

# The seal ring's outer edge is the die's
box = top.dbbox()
print(f"top cell {top_name}: ({box.left} {box.bottom}) to ({box.right} {box.top}) um")
if (box.left, box.bottom, box.right, box.top) != (0.0, 0.0, die_um, die_um):
    faults.append(f"outline {box}, die 0 0 {die_um} {die_um}")
if not layout.has_cell("sealring"):
    faults.append("no seal ring cell")
else:
    ring = layout.cell("sealring").dbbox()
    print(f"seal ring: ({ring.left} {ring.bottom}) to ({ring.right} {ring.top}) um")
    if ring != box:
        faults.append(f"seal ring {ring} is not the die")

# Fill shapes stand on datatype 22 of each layer
fill_layers = sorted(layout.get_info(index).layer for index in layout.layer_indexes()
                     if layout.get_info(index).datatype == 22 and not top.bbox_per_layer(index).empty())
print(f"fill on {len(fill_layers)} layers: {' '.join(f'{layer}/22' for layer in fill_layers)}")
if not fill_layers:
    faults.append("no fill")

for fault in faults:
    print(f"fault: {fault}")
if faults:
    sys.exit(f"GDS CHECK FAIL: {len(faults)} faults")
print("GDS CHECK PASS")
