import os
import re
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef_files = [
    "lef/asap7_tech_1x_201209.lef",
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/fakeram_256x64.lef",
    "lef/fakeregfile_64x64.lef",
]
gds_files = [
    "gds/asap7sc7p5t_28_R_220121a.gds",
    "gds/asap7sc7p5t_28_L_220121a.gds",
    "gds/asap7sc7p5t_28_SL_220121a.gds",
]

# TECHNOLOGY
# The kit's .lyt names its LEF relative to the DEF's folder, and a DEF read from elsewhere then
# loses its vias with only a warning, so the LEF files are given here with full paths.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.join(platform, name) for name in lef_files]
options.lefdef_config.read_lef_with_def = False

# DEF
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"read {def_file}: top cell {top.name}")

# CELL LAYOUTS
# Every cell but the vias that the DEF made is emptied and filled again from the kit's GDS.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for name in gds_files:
    layout.read(os.path.join(platform, name))

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top.name).copy_tree(top)

allowed = re.compile(allow_empty)
errors = 0
for cell in merged.each_cell():
    if cell.is_empty():
        if allowed.match(cell.name):
            print(f"empty cell {cell.name}: an abstract only, allowed")
        else:
            print(f"ERROR empty cell {cell.name}: no layout in the kit's GDS")
            errors += 1
    if cell.name != top.name and cell.parent_cells() == 0:
        print(f"ERROR cell {cell.name} has no parent")
        errors += 1
if errors:
    sys.exit(1)

merged.write(gds_file)
print(f"wrote {gds_file}: {merged.cells()} cells")
