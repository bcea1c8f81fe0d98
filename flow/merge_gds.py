import re
import sys

import pya

tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
# Given in full, since the technology's own path counts from the DEF's folder and a wrong one drops the vias.
# The cells' LEF places them, flipped rows too, and their layout comes from the GDS alone.
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"merge_gds: {def_file} has no cell {top}")

# Cells that the DEF places stand as empty ghosts until the cell libraries fill them.
for path in cells.split():
    layout.read(path)

missing = sorted(layout.cell(index).name for index in top_cell.each_child_cell()
                 if layout.cell(index).is_ghost_cell() and not re.fullmatch(empty, layout.cell(index).name))
if missing:
    sys.exit(f"merge_gds: no layout for {', '.join(missing)}")

save = pya.SaveLayoutOptions()
save.select_cell(top_cell.cell_index())
layout.write(out, save)
print(f"merge_gds: wrote {out} with {top_cell.child_cells()} cells under {top}")
