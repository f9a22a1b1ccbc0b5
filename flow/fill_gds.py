# ----------------------------------------------------------------------------
# fill_gds.py    Activ and GatPoly fill outside the placed cells
# ----------------------------------------------------------------------------

import pya

# KLayout ends with status 0 after sys.exit, so a fault raises an error.

# ----------------------------------------------------------------------------
# Fill tile
# ----------------------------------------------------------------------------

# One Activ square and one GatPoly bar on a 7.6 x 4.4 um tile. Activ fill
# squares stand 1.0 um apart (AFil.b), and the bar keeps 1.1 um from the
# Activ squares of its own and the next tile (GFil.d). The tile gives
# 34.6% Activ and 20.3% GatPoly where it lands.
TILE_WIDTH = 7.6
TILE_HEIGHT = 4.4
ACTIV_BOX = (0.5, 0.5, 3.9, 3.9)
GATPOLY_BOX = (5.0, 0.5, 7.0, 3.9)

# Instance outlines grow by the largest spacing of the fill to the layers
# inside cells (AFil.i, 1.5 um), and the fill keeps clear of the seal ring.
OUTLINE_MARGIN = 1.5
SEAL_MARGIN = 5.0

ACTIV_FILL = (1, 22)
GATPOLY_FILL = (5, 22)
EDGE_SEAL = (39, 0)

layout = pya.Layout()
layout.read(in_file)
top_cell = layout.cell(top)
if top_cell is None:
    raise RuntimeError(f"fill_gds: {in_file} has no cell {top}")


def microns(value):
    return int(round(value / layout.dbu))


def box(coordinates):
    x0, y0, x1, y1 = coordinates
    return pya.Box(microns(x0), microns(y0), microns(x1), microns(y1))


tile = layout.create_cell("sargasso_xch_feol_fill")
tile.shapes(layout.layer(*ACTIV_FILL)).insert(box(ACTIV_BOX))
tile.shapes(layout.layer(*GATPOLY_FILL)).insert(box(GATPOLY_BOX))

# ----------------------------------------------------------------------------
# Fill region
# ----------------------------------------------------------------------------

# The area inside the seal ring, less every instance outline. The seal
# ring instance itself spans the die and is left out of the outlines.
seal = pya.Region(top_cell.begin_shapes_rec(layout.layer(*EDGE_SEAL)))
seal.merge()
inside = seal.holes()
if inside.is_empty():
    raise RuntimeError("fill_gds: no seal ring found")
inside.size(-microns(SEAL_MARGIN))

die = top_cell.bbox()
outlines = pya.Region()
for instance in top_cell.each_inst():
    outline = instance.bbox()
    if outline.width() >= die.width() * 0.9 and outline.height() >= die.height() * 0.9:
        continue
    outlines.insert(outline)
outlines.merge()
outlines.size(microns(OUTLINE_MARGIN))

region = inside - outlines

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

footprint = pya.Box(0, 0, microns(TILE_WIDTH), microns(TILE_HEIGHT))
top_cell.fill_region(region, tile.cell_index(), footprint, None)

fill_count = sum(1 for instance in top_cell.each_inst() if instance.cell_index == tile.cell_index())
tiles = sum(instance.cell_inst.size() for instance in top_cell.each_inst() if instance.cell_index == tile.cell_index())
area = region.area() * layout.dbu ** 2
print(f"fill_gds: {tiles} tiles in {fill_count} arrays over {area:.0f} um2 of free area")

save = pya.SaveLayoutOptions()
save.write_context_info = False
layout.write(out_file, save)
