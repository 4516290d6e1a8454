# usage: klayout -zz -rd design=NAME -rd def_file=DEF -rd lef_files="..." -rd gds_files="..."
#            -rd tech_file=LYT -rd out_file=GDS -rd empty_cells=REGEX -r flow/lib/stream.py
# Streams the final DEF with the platform's layer map, and keeps every cell as an instance
# of the kit's own layout.

import re
import sys

import pya

technology = pya.Technology()
technology.load(tech_file)  # noqa: F821
options = technology.load_layout_options

# The technology's LEF paths are relative to wherever the DEF lies, which loses the vias
# with only a warning, so every LEF is named here by its full path.
options.lefdef_config.lef_files = lef_files.split()  # noqa: F821
options.lefdef_config.read_lef_with_def = False

# Placement blockages would land on a layer number of their own, outside the layer map.
options.lefdef_config.produce_placement_blockages = False

layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821
top_index = layout.cell(design).cell_index()  # noqa: F821

# The cells read from LEF are placeholders; their layout comes from the kit's GDS.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA"):
        cell.clear()
for path in gds_files.split():  # noqa: F821
    layout.read(path)

final = pya.Layout()
final.dbu = layout.dbu
top = final.create_cell(design)  # noqa: F821
top.copy_tree(layout.cell(design))  # noqa: F821

errors = 0
allowed = re.compile(empty_cells)  # noqa: F821
for cell in final.each_cell():
    if cell.is_empty() and not allowed.match(cell.name):
        print(f"stream: cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:  # noqa: F821
        print(f"stream: cell {cell.name} is not placed in {design}")  # noqa: F821
        errors += 1
if errors:
    sys.exit(1)

final.write(out_file)  # noqa: F821
instances = sum(1 for _ in final.cell(design).each_inst())  # noqa: F821
print(f"stream: {out_file} written, {instances} instances in {design}")  # noqa: F821
