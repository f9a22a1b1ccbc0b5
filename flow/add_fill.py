# ----------------------------------------------------------------------------
# add_fill.py    Fill layouts added to the design's top cell
# ----------------------------------------------------------------------------

import pya

# KLayout ends with status 0 after sys.exit, so a fault raises an error.

# Each fill file holds a top cell of the design's name, so reading it into
# the same layout adds its squares to that cell.
layout = pya.Layout()
layout.read(in_file)
for fill_file in fill_files.split():
    layout.read(fill_file)

if layout.cell(top) is None or len(layout.top_cells()) != 1:
    raise RuntimeError(f"add_fill: expected the single top cell {top}")

save = pya.SaveLayoutOptions()
save.write_context_info = False
layout.write(out_file, save)
print(f"add_fill: {out_file} with {layout.cells()} cells")
