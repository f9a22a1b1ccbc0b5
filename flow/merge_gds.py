# ----------------------------------------------------------------------------
# merge_gds.py    Routed DEF streamed with the kit's cell layouts
# ----------------------------------------------------------------------------

import pya

# KLayout ends with status 0 after sys.exit, so a fault raises an error.

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------

kit_cells = set()
for gds in gds_files.split():
    library = pya.Layout()
    library.read(gds)
    kit_cells.update(cell.name for cell in library.each_cell())

# ----------------------------------------------------------------------------
# Routed design
# ----------------------------------------------------------------------------

# The LEF files are named in full, because the reader would look for them
# beside the DEF and drop the vias of any that it misses.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = map_file
config.lef_files = lef_files.split()
config.read_lef_with_def = False
config.produce_fills = True

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    raise RuntimeError(f"merge_gds: {def_file} has no cell {top}")

# The LEF views of the kit's cells give way to their layouts.
for cell in layout.each_cell():
    if cell.name in kit_cells:
        cell.clear()

for gds in gds_files.split():
    layout.read(gds)

# ----------------------------------------------------------------------------
# Missing layouts
# ----------------------------------------------------------------------------

# Every LEF macro that the design places must have a layout, or the GDS
# would carry its abstract instead.
lef_macros = set()
for lef in lef_files.split():
    with open(lef) as lef_text:
        for line in lef_text:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                lef_macros.add(words[1])

placed = {layout.cell(index).name for index in top_cell.each_child_cell()}
missing = sorted((placed & lef_macros) - kit_cells)
if missing:
    raise RuntimeError("merge_gds: no layout for " + " ".join(missing))

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

# Only the design's own tree is written, without the unused kit cells.
output = pya.Layout()
output.dbu = layout.dbu
output_top = output.create_cell(top)
output_top.copy_tree(top_cell)

save = pya.SaveLayoutOptions()
save.write_context_info = False
output.write(out_file, save)
print(f"merge_gds: {out_file} with {output.cells()} cells")
