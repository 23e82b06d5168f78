import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--lyt", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--allow-empty", default="^$")
parser.add_argument("--output", required=True)
args = parser.parse_args()

# the layer map and the LEF and DEF options are the platform's own
technology = db.Technology()
technology.load(args.lyt)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
lefdef.macro_resolution_mode = 1
options.lefdef_config = lefdef

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds: no cell {args.top} in {args.def_file}")

# cell layouts
# the abstracts from the LEF are cleared and the kit's layouts read over them, so every cell stays an instance
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in args.gds:
    layout.read(path)

used = set()
for instance in top.each_inst():
    used.add(instance.cell.name)
empty = sorted(name for name in used if layout.cell(name).is_empty())
pattern = re.compile(args.allow_empty)
missing = [name for name in empty if not pattern.search(name)]
for name in empty:
    print(f"gds: {name} has no layout" + ("" if name in missing else " (allowed, a black box)"))
if missing:
    sys.exit(f"gds: {len(missing)} cells have no layout")

# only the design and the cells below it are written
tops = [cell.name for cell in layout.top_cells()]
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        layout.delete_cell_rec(cell.cell_index())

write_options = db.SaveLayoutOptions()
write_options.format = "GDS2"
layout.write(args.output, write_options)
print(f"gds: wrote {args.output}, {len(used)} cell kinds placed, top cells read: {len(tops)}")
