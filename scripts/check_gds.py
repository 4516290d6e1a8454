# usage: SETUP=... BLOCK_DIR=... TECH_DIR=... VIEWS=... GDS=... python scripts/check_gds.py

import os
import re
import subprocess
import sys

import klayout.db as db

settings = subprocess.run(
    ["tclsh"],
    input=f"source {os.environ['SETUP']}\nsource {os.environ['TECH_DIR']}/tech.tcl\n"
    "puts $design\nputs $macro_masters\nputs $tech_platform\n",
    capture_output=True,
    text=True,
    check=True,
).stdout.splitlines()
design = settings[0]
macro_masters = set(settings[1].split())
platform = settings[2]
gds = os.environ["GDS"]
lef = os.path.join(os.environ["VIEWS"], f"{design}.lef")
problems = []

# outline of the abstract
with open(lef) as source:
    text = source.read()
macro = re.search(rf"^MACRO {re.escape(design)}\b(.*?)^END {re.escape(design)}\b", text, re.S | re.M)
if not macro:
    print(f"check gds: FAIL {lef} has no macro {design}")
    sys.exit(1)
size = re.search(r"SIZE\s+([-\d.]+)\s+BY\s+([-\d.]+)", macro.group(1))
origin = re.search(r"ORIGIN\s+([-\d.]+)\s+([-\d.]+)", macro.group(1))
x0, y0 = (-float(origin.group(1)), -float(origin.group(2))) if origin else (0.0, 0.0)
outline = (x0, y0, x0 + float(size.group(1)), y0 + float(size.group(2)))

# layer names from the kit's layer map
names = {}
with open(os.path.join(platform, "KLayout", "asap7.lyt")) as source:
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", source.read()):
        names[(int(layer), int(datatype))] = name

layout = db.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    problems.append(f"top cells {', '.join(tops) or 'none'}, expected {design}")
top = layout.cell(design)

if top is not None:
    box = top.dbbox()
    found = (box.left, box.bottom, box.right, box.top)
    print("check gds: top cell {}, bounding box {:.3f} {:.3f} {:.3f} {:.3f} um".format(design, *found))
    if any(abs(a - b) > 0.001 for a, b in zip(found, outline)):
        problems.append(
            "bounding box {:.3f} {:.3f} {:.3f} {:.3f} um against the abstract's {:.3f} {:.3f} {:.3f} {:.3f}".format(
                *found, *outline
            )
        )

# The SRAM masters have no layout in the kit and stay empty on purpose.
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
for name in empty:
    if name not in macro_masters:
        problems.append(f"cell {name} is empty")
print(f"check gds: {layout.cells()} cells, empty: {', '.join(empty) or 'none'}")

layers = []
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if top is None or not top.bbox_per_layer(index).empty():
        layers.append((info.layer, info.datatype))
labels = [f"{layer}/{datatype}" + (f" {names[(layer, datatype)]}" if (layer, datatype) in names else "")
          for layer, datatype in sorted(layers)]
print(f"check gds: {len(layers)} layers: {', '.join(labels)}")

for problem in problems:
    print(f"check gds: FAIL {problem}")
if problems:
    sys.exit(1)
print(f"check gds: ok, {gds} matches the abstract's outline")
