# Fill of the merged GDS in its top cell: Activ and GatPoly around the cells, Metal1 to Metal5 around the wires
# python3 scripts/fill.py MERGED_GDS OUTPUT_GDS

import sys
import time

import klayout.db as db

in_file, out_file = sys.argv[1:3]

layout = db.Layout()
layout.read(in_file)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


# Inside the seal ring, 5 um clear of it
seal = db.Region(top.begin_shapes_rec(layout.layer(39, 0)))
seal.merge()
inner = db.Region()
for polygon in seal.each():
    for hole in range(polygon.holes()):
        inner.insert(db.Polygon(list(polygon.each_point_hole(hole))))
if inner.is_empty():
    sys.exit("no opening inside the seal ring")
inner = inner.sized(-um(5.0))

# Every placed cell keeps its own devices, and every cell but the fill cells its own Metal1
cells = db.Region()
logic = db.Region()
blocks = db.Region()
pads = db.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA_") or name == "sealring":
        continue
    cells.insert(instance.bbox())
    if not name.startswith("sg13g2_fill_"):
        logic.insert(instance.bbox())
    if name.startswith("RM_IHPSG13"):
        blocks.insert(instance.bbox())
    if name.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")):
        pads.insert(instance.bbox())
cells.merge()
logic.merge()
blocks.merge()
pads.merge()


# Shapes of a layer that the router, the grid and the pad ring drew, with the pins
def wires(layer):
    region = db.Region()
    drawn = set()
    for cell in layout.each_cell():
        if cell.name.startswith(("VIA_", "sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")):
            # The pads' own subcells (level shifters, drivers) draw metal too
            drawn.add(cell.cell_index())
            drawn.update(cell.called_cells())
    drawn = list(drawn)
    for datatype in (0, 2):
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        shapes = top.begin_shapes_rec(index)
        shapes.unselect_all_cells()
        shapes.select_cells(drawn + [top.cell_index()])
        region.insert(shapes)
    region.merge()
    return region


# Fill shapes on a fixed grid from the die's origin, each shape inside the region (which already keeps the spacing to
# other shapes), so that every fill shape lies on the 5 nm grid. Returns what is left of the region, the given margin
# clear of the fill, pieces that took no shape at all included.
def fill(region, layer, width, height, step_x, step_y, name, offset=(0.0, 0.0), margin=0.0):
    start = time.time()
    cell = layout.create_cell(name)
    shape = db.Box(0, 0, um(width), um(height))
    cell.shapes(layout.layer(layer, 22)).insert(shape)
    left = db.Region()
    unfilled = db.Region()
    top.fill_region(region, cell.cell_index(), shape, db.Vector(um(step_x), 0), db.Vector(0, um(step_y)),
                    db.Point(um(offset[0]), um(offset[1])), left, db.Vector(um(margin), um(margin)), unfilled)
    filled = sum(1 for instance in top.each_inst() if instance.cell_index == cell.cell_index())
    print(f"{name}: {filled} fill arrays in {time.time() - start:.0f} s", flush=True)
    return left + unfilled


# Activ: 3.4 um squares 1.6 um apart (AFil), both fills 1.1 um off the cells. GatPoly: 5 x 1.4 um bars on a 10 x 2.5 um
# grid, in phase with the Activ squares so that a bar that meets a square crosses it with 0.8 um of end cap on each side
# (GFil.j asks 0.18) and every other bar row runs between two rows of squares.
devices = inner - cells.sized(um(1.1))
fill(devices, 1, 3.4, 3.4, 5.0, 5.0, "fill_activ", offset=(0.8, 0.0))
fill(devices, 5, 5.0, 1.4, 10.0, 2.5, "fill_gatpoly", offset=(0.0, 1.0))

# Metal1 between the rails of fill cells and in the pad ring, 0.6 um off every other Metal1 shape (M1Fil). The pad
# cells' own Metal1 stays in the keep-out: only their outlines leave it.
fill(inner - (wires(8) + (logic - pads)).sized(um(0.6)), 8, 3.0, 1.6, 4.0, 2.6, "fill_metal1")

# Metal2 to Metal5: 3.5 um squares 1.5 um apart and 1 um off every wire and pad shape, and below Metal5 away from the
# SRAMs. Then 1 um squares, 0.45 um off wires and fill (MnFil.b and MnFil.c ask 0.42), first on a 1.5 um grid and then
# on the same grid moved by half a step, which takes the gaps between wires that the first grid misses. The logic
# under the bank array needs both to pass 25% in every 800 um window (MnFil.h).
for layer, name in ((10, "fill_metal2"), (30, "fill_metal3"), (50, "fill_metal4"), (67, "fill_metal5")):
    keep = wires(layer)
    if layer != 67:
        keep += blocks
    wide = inner - keep.sized(um(1.0))
    fill(wide, layer, 3.5, 3.5, 5.0, 5.0, name, margin=0.5)
    squares = db.Region(top.begin_shapes_rec(layout.layer(layer, 22)))
    narrow = inner - keep.sized(um(0.45)) - squares.sized(um(0.45))
    left = fill(narrow, layer, 1.0, 1.0, 1.5, 1.5, name + "_narrow", margin=0.45)
    fill(left, layer, 1.0, 1.0, 1.5, 1.5, name + "_shifted", offset=(0.75, 0.75))

layout.write(out_file)
print(f"wrote {out_file}")
