import os
import re
import sys

import klayout.db as db

level = os.environ["LEVEL"]
out = os.environ["LEVEL_DIR"]
platform = os.environ["PLATFORM_DIR"]

# LEF paths are given whole, because the technology file counts its own from the DEF's folder
tech = db.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
options.lefdef_config.lef_files = (
    [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()
)
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(os.path.join(out, "6_final.def"), options)
top = layout.cell(level)

# cell views from the DEF give way to the kit's layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in os.environ["CELL_GDS"].split():
    layout.read(gds)

final = db.Layout()
final.dbu = layout.dbu
final.create_cell(level).copy_tree(top)

# The kit ships no layout of the fakeram macros, so they stay empty cells that sign-off reads as black boxes.
empty_allowed = re.compile(os.environ.get("EMPTY_CELLS", "^$"))
errors = 0
for cell in final.each_cell():
    if cell.is_empty():
        if empty_allowed.match(cell.name):
            print(f"{cell.name}: no layout in the kit, left empty")
        else:
            print(f"error: {cell.name} has no layout")
            errors += 1
if errors:
    sys.exit(1)

final.write(os.path.join(out, "6_final.gds"))
