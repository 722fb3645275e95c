import glob
import os
import re

import pya

# the layer map comes from the kit's technology, and the LEFs are named by whole paths,
# because the technology looks for them beside the DEF
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_folder = os.path.join(platform, "lef")
options.lefdef_config.lef_files = [
    os.path.join(lef_folder, "asap7_tech_1x_201209.lef"),
    *sorted(glob.glob(os.path.join(lef_folder, "asap7sc7p5t_28_*_1x_220121a.lef"))),
    *[os.path.abspath(path) for path in macro_lefs.split()],
]

# cells and macros come in empty and take their views from the GDS files
options.lefdef_config.macro_resolution_mode = 2
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
for gds_file in sorted(glob.glob(os.path.join(platform, "gds", "*.gds"))):
    layout.read(gds_file)

# A macro's own GDS holds copies of the kit's cells, which are kept as read from the kit.
# Its top cell is filled all the same, since an empty cell always takes the new content.
macro_options = pya.LoadLayoutOptions()
macro_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for gds_file in macro_gds.split():
    layout.read(gds_file, macro_options)

# The kit has no layout for the fakeram macros: they stay as empty cells, placed where the
# database has them, and sign-off takes them as black boxes. Every other cell needs its view.
allowed = re.compile(allow_empty)
missing = set()
blank = set()
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_ghost_cell() or cell.is_empty():
        if allowed.fullmatch(cell.name):
            cell.ghost_cell = False
            blank.add(cell.name)
        else:
            missing.add(cell.name)
if missing:
    raise RuntimeError("no layout for " + " ".join(sorted(missing)))

for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()
layout.write(gds)
print(f"{gds}: top {top.name}, {len(top.called_cells())} cells below it, empty: {' '.join(sorted(blank))}")
