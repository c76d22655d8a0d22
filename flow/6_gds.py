import re
import sys

import pya

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.map_file = map_file
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

# the DEF's wires, with the cells as empty frames from their LEF
layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(design).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

# the cells' own layouts fill the frames by name
for gds in gds_files.split():
    layout.read(gds)

merged = pya.Layout()
merged.dbu = layout.dbu
top = merged.create_cell(design)
top.copy_tree(layout.cell(design))

errors = 0
allowed = re.compile(allow_empty)
for cell in merged.each_cell():
    if cell.is_empty() and not allowed.match(cell.name):
        print(f"cell {cell.name} has no layout")
        errors += 1
    if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0:
        print(f"cell {cell.name} is placed nowhere")
        errors += 1

merged.write(out_file)
print(f"wrote {out_file}, {merged.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
