import glob
import os
import re
import sys

import klayout.db as db

build = os.environ["BUILD"]
platform = os.environ["PLATFORM_DIR"]
top = os.environ["TOP"]

# the platform's layer map, with the LEF paths made absolute, because the
# technology file counts them from the DEF's folder and a wrong path only warns
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [
    os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"),
    *sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))),
    *[os.path.join(platform, "lef", name + ".lef") for name in ("fakeram_256x64", "fakeram_256x128", "fakeram7_256x32")],
]
lefdef.read_lef_with_def = False

layout = db.Layout()
layout.read(os.path.join(build, "final.def"), options)
top_cell = layout.cell(top)

# cell views from the library GDS, the LEF's outlines taken out first
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for vt in ("L", "SL", "R"):
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))

streamed = db.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(top).copy_tree(top_cell)

# the SRAMs have no layout in the kit and stay empty black boxes
errors = 0
for cell in streamed.each_cell():
    if cell.is_empty() and not re.match(r"fakeram", cell.name):
        print(f"error: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"error: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(1)

streamed.write(os.path.join(build, "final.gds"))
print(f"wrote {os.path.join(build, 'final.gds')}, {streamed.cells()} cells")
