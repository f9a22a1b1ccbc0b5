# ----------------------------------------------------------------------------
# metal_fill.py    Fill shapes of one metal layer between the routes
# ----------------------------------------------------------------------------

import pya

# KLayout ends with status 0 after sys.exit, so a fault raises an error.

# ----------------------------------------------------------------------------
# Fill shapes
# ----------------------------------------------------------------------------

# Fill shapes run from 4 um squares down to 1 um, the least fill width
# (MFil.a1), in bars along and across the layer's direction between. Each
# shape keeps 0.225 um of its footprint free on every side, and every
# drawn shape, pin and earlier fill grows by 0.2 um before the footprints
# are placed. Fill is so kept 0.425 um from the metal of its layer (MFil.c)
# and 0.45 um from other fill (MFil.b). Bars reach the narrow gaps between
# parallel routes, where squares on a grid leave most of the length empty.
MARGIN = 0.225
CLEARANCE = 0.2
MACRO_CLEARANCE = 1.0
VERTICAL = {"Metal2", "Metal4"}
SHAPES = [(4.0, 4.0), (1.0, 4.0), (4.0, 1.0), (1.0, 2.0), (2.0, 1.0), (1.0, 1.0)]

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


reach = microns(max(max(shape) for shape in SHAPES) + 2 * MARGIN + CLEARANCE)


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
# seal ring spans the die and is passed over. Arrays of earlier fill are
# passed over too, since only their shapes block, and their outlines span
# whole rows of the core.
die = top_cell.bbox()
outlines = pya.Region()
for instance in top_cell.each_inst():
    name = instance.cell.name
    if name.endswith("_FILL_CELL") or name.startswith(f"{top}_"):
        continue
    outline = instance.bbox()
    cell_sized = outline.height() <= microns(10.0) and outline.width() <= microns(50.0)
    if not cell_sized and outline.width() < die.width() * 0.9:
        outlines.insert(outline)
outlines.size(microns(MACRO_CLEARANCE))
inside -= outlines

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Bars along the layer's direction come first. Metal2 and Metal4 run
# vertically, the others horizontally.
def oriented(shape):
    width, height = shape
    return (height, width) if layer_name in VERTICAL else (width, height)


fill_cells = []
for shape in SHAPES:
    width, height = oriented(shape)
    cell = layout.create_cell(f"{top}_{layer_name.lower()}_fill_{width:g}x{height:g}")
    offset = microns(MARGIN)
    box = pya.Box(offset, offset, offset + microns(width), offset + microns(height))
    cell.shapes(layout.layer(gds_layer, FILL)).insert(box)
    footprint = pya.Box(0, 0, microns(width + 2 * MARGIN), microns(height + 2 * MARGIN))
    fill_cells.append((cell, box, footprint))

# The fill goes into a cell of its own, so that each window sees the fill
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
        # Each shape fills what the larger ones left, in several passes on
        # shifted grids.
        for cell, box, footprint in fill_cells:
            if free.is_empty():
                break
            left = pya.Region()
            squares.fill_region_multi(free, cell.cell_index(), footprint,
                                      pya.Vector(footprint.width(), 0), pya.Vector(0, footprint.height()),
                                      pya.Vector(0, 0), left)
            free = left

# ----------------------------------------------------------------------------
# Output: the squares alone, under a top cell of the design's name
# ----------------------------------------------------------------------------

output = pya.Layout()
output.dbu = layout.dbu
output_top = output.create_cell(top)
# Only the shapes that were placed get a cell, so that the design's cell
# stays the only top cell.
output_cells = {}
fill_boxes = {cell.cell_index(): (cell.name, box) for cell, box, footprint in fill_cells}
count = 0
for instance in squares.each_inst():
    array = instance.cell_inst.dup()
    if array.cell_index not in output_cells:
        name, box = fill_boxes[array.cell_index]
        copy = output.create_cell(name)
        copy.shapes(output.layer(gds_layer, FILL)).insert(box)
        output_cells[array.cell_index] = copy.cell_index()
    array.cell_index = output_cells[array.cell_index]
    output_top.insert(array)
    count += array.size()

save = pya.SaveLayoutOptions()
save.write_context_info = False
output.write(out_file, save)
print(f"metal_fill: {layer_name}: {count} fill shapes", flush=True)
