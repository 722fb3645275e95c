import glob
import os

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
]

# cells come in empty and take their views from the kit's GDS
options.lefdef_config.macro_resolution_mode = 2
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
for gds_file in sorted(glob.glob(os.path.join(platform, "gds", "*.gds"))):
    layout.read(gds_file)

# every placed cell must have found its view
missing = set()
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_ghost_cell() or cell.is_empty():
        missing.add(cell.name)
if missing:
    raise RuntimeError("no layout for " + " ".join(sorted(missing)))

for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()
layout.write(gds)
print(f"{gds}: top {top.name}, {len(top.called_cells())} cells below it")
