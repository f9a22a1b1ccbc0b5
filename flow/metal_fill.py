# ----------------------------------------------------------------------------
# metal_fill.py    Fill squares of one metal layer between the routes
# ----------------------------------------------------------------------------

import pya

# KLayout ends with status 0 after sys.exit, so a fault raises an error.

# ----------------------------------------------------------------------------
# Fill squares
# ----------------------------------------------------------------------------

# Squares of 1.0 um, the least fill width (MFil.a1), on a 1.45 um pitch,
# so that each square keeps 0.225 um of its footprint free on every side.
# Every drawn shape, pin and earlier fill grows by 0.2 um before the
# footprints are placed, which keeps the squares 0.425 um from the metal
# of their layer (MFil.c) and from other fill (MFil.b).
SQUARE = 1.0
PITCH = 1.45
CLEARANCE = 0.2
MACRO_CLEARANCE = 1.0

# The die is worked in windows, each reading only the shapes near it.
WINDOW = 100.0
SEAL_MARGIN = 5.0

LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
DRAWING, PIN, FILL = 0, 2, 22
NO_METAL_FILL = (160, 0)
EDGE_SEAL = (39, 0)

if layer_name not in LAYERS:
    raise RuntimeError(f"metal_fill: no layer {layer_name}")
gds_layer = LAYERS[layer_name]

layout = pya.Layout()
layout.read(in_file)
top_cell = layout.cell(top)
if top_cell is None:
    raise RuntimeError(f"metal_fill: {in_file} has no cell {top}")


def microns(value):
    return int(round(value / layout.dbu))


reach = microns(PITCH + CLEARANCE)


def shapes_near(cell, layer, datatype, window):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return pya.Region()
    return pya.Region(cell.begin_shapes_rec_touching(index, window.enlarged(reach, reach)))


seal = shapes_near(top_cell, *EDGE_SEAL, top_cell.bbox())
seal.merge()
inside = seal.holes()
if inside.is_empty():
    raise RuntimeError("metal_fill: no seal ring found")
inside.size(-microns(SEAL_MARGIN))

# Macros, pads, pad fillers and bond pads keep their own metal: the fill
# stays outside every instance that is no standard cell, by its size. The
# seal ring spans the die and is passed over.
die = top_cell.bbox()
outlines = pya.Region()
for instance in top_cell.each_inst():
    outline = instance.bbox()
    cell_sized = outline.height() <= microns(10.0) and outline.width() <= microns(50.0)
    if not cell_sized and outline.width() < die.width() * 0.9:
        outlines.insert(outline)
outlines.size(microns(MACRO_CLEARANCE))
inside -= outlines

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

square_name = f"{top}_{layer_name.lower()}_fill"
square = layout.create_cell(square_name)
offset = microns((PITCH - SQUARE) / 2.0)
square_box = pya.Box(offset, offset, offset + microns(SQUARE), offset + microns(SQUARE))
square.shapes(layout.layer(gds_layer, FILL)).insert(square_box)
footprint = pya.Box(0, 0, microns(PITCH), microns(PITCH))

# The squares go into a cell of their own, so that each window sees those
# of the windows before it.
squares = layout.create_cell(f"{top}_{layer_name.lower()}_squares")
window_size = microns(WINDOW)
for x in range(die.left, die.right, window_size):
    for y in range(die.bottom, die.top, window_size):
        window = pya.Box(x, y, x + window_size, y + window_size)
        free = inside & pya.Region(window)
        if free.is_empty():
            continue
        blocked = pya.Region()
        for datatype in (DRAWING, PIN, FILL):
            blocked += shapes_near(top_cell, gds_layer, datatype, window)
        blocked += shapes_near(top_cell, *NO_METAL_FILL, window)
        blocked += shapes_near(squares, gds_layer, FILL, window)
        blocked.merge()
        blocked.size(microns(CLEARANCE))
        free -= blocked
        # Several passes on shifted grids reach the gaps that one grid misses.
        if not free.is_empty():
            squares.fill_region_multi(free, square.cell_index(), footprint,
                                      pya.Vector(footprint.width(), 0), pya.Vector(0, footprint.height()))

# ----------------------------------------------------------------------------
# Output: the squares alone, under a top cell of the design's name
# ----------------------------------------------------------------------------

output = pya.Layout()
output.dbu = layout.dbu
output_top = output.create_cell(top)
output_square = output.create_cell(square_name)
output_square.shapes(output.layer(gds_layer, FILL)).insert(square_box)
count = 0
for instance in squares.each_inst():
    array = instance.cell_inst.dup()
    array.cell_index = output_square.cell_index()
    output_top.insert(array)
    count += array.size()

save = pya.SaveLayoutOptions()
save.write_context_info = False
output.write(out_file, save)
print(f"metal_fill: {layer_name}: {count} squares", flush=True)
