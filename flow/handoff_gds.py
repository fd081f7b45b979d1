import argparse
import re
import shutil
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="copy the streamed layout into the hand-off, with its cells kept as instances")
parser.add_argument("gds")
parser.add_argument("def_file")
parser.add_argument("top")
parser.add_argument("out")
args = parser.parse_args()

# component count of the placed design
components = None
with open(args.def_file) as def_file:
    for line in def_file:
        match = re.match(r"COMPONENTS (\d+) ;", line)
        if match:
            components = int(match.group(1))
            break
if components is None:
    sys.exit(f"error: {args.def_file} has no COMPONENTS section")

layout = db.Layout()
layout.read(args.gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != [args.top]:
    sys.exit(f"error: {args.gds} has top cells {tops}, not {args.top} alone")
top = layout.cell(args.top)

# every component must be an instance of its library cell, and only the SRAMs,
# which have no layout in the kit, may be empty
placed = {}
for instance in top.each_inst():
    name = instance.cell.name
    count = instance.na * instance.nb if instance.is_regular_array() else 1
    placed[name] = placed.get(name, 0) + count
masters = [name for name in placed if not name.startswith("VIA")]
cells = sum(placed[name] for name in masters)
empty = sorted(name for name in placed if layout.cell(name).is_empty())
errors = []
if cells != components:
    errors.append(f"{cells} cell instances for {components} components")
for name in empty:
    if not name.startswith("fakeram"):
        errors.append(f"cell {name} has no layout")
if errors:
    sys.exit(f"error: {args.gds}: " + "; ".join(errors))

shutil.copyfile(args.gds, args.out)
print(f"wrote {args.out}: {cells} instances of {len(masters)} library cells, one for each of the "
      f"{components} components, SRAMs left empty: {', '.join(empty)}")
