import argparse
import re
import sys

import klayout.db as kdb

parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--allow-empty", default="", help="regular expression of cells that have no layout")
parser.add_argument("--out", required=True)
args = parser.parse_args()

technology = kdb.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False

# Cells come in as empty placeholders, which the library layouts then fill by name.
options.lefdef_config.macro_resolution_mode = 2

layout = kdb.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()
for gds in args.gds:
    layout.read(gds)

missing = []
allowed = re.compile(args.allow_empty) if args.allow_empty else None
for cell_index in top.each_child_cell():
    cell = layout.cell(cell_index)
    if cell.is_ghost_cell() or cell.is_empty():
        if allowed and allowed.fullmatch(cell.name):
            continue
        missing.append(cell.name)
if missing:
    sys.exit(f"merge_gds: {len(missing)} cells have no layout, first {missing[0]}")

for cell in [cell for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
    cell.prune_cell()

layout.write(args.out)
print(f"merge_gds: {top.name} written to {args.out}, {layout.cells()} cells")
