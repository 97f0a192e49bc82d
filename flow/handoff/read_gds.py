import argparse
import os
import re
import sys

import klayout.db as kdb

parser = argparse.ArgumentParser(description="Read a stream back and check its top cell and its blocks.")
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--block", required=True, help="cell placed in the top cell")
parser.add_argument("--instances", type=int, required=True)
parser.add_argument("--mirrored", type=int, help="how many of the block instances are mirrored")
parser.add_argument("--empty", default="", help="regular expression of cells that may be empty")
parser.add_argument("--reader", default="KLayout")
args = parser.parse_args()
name = os.path.basename(args.gds)


def view(state, text):
    print(f"view {name} {state} {text}")
    if state != "OK":
        sys.exit(1)


if not os.path.isfile(args.gds):
    view("FAIL", "missing")

layout = kdb.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    view("FAIL", f"unreadable: {error}")

tops = [cell.name for cell in layout.top_cells()]
if tops != [args.top]:
    view("FAIL", f"top cells {', '.join(tops) or 'none'}, expected {args.top}")
top = layout.cell(args.top)

# block instances
placed = [instance for instance in top.each_inst() if instance.cell.name == args.block]
if len(placed) != args.instances:
    view("FAIL", f"{len(placed)} instances of {args.block}, expected {args.instances}")
mirrored = sum(1 for instance in placed if instance.trans.is_mirror())
if args.mirrored is not None and mirrored != args.mirrored:
    view("FAIL", f"{mirrored} of the {args.block} instances mirrored, expected {args.mirrored}")

# Every cell under the top must hold shapes, apart from those that have no layout here.
allowed = re.compile(args.empty) if args.empty else None
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
        empty.append(cell.name)
if empty:
    view("FAIL", f"{len(empty)} empty cells, first {empty[0]}")
left_empty = sorted({layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_empty()})

layers = sum(1 for layer in layout.layer_indexes() if not top.begin_shapes_rec(layer).at_end())
text = f"{args.reader}: top cell {args.top}, {layout.cells()} cells, {len(placed)} {args.block}"
if args.mirrored is not None:
    text += f" ({mirrored} mirrored)"
text += f", shapes on {layers} layers"
if left_empty:
    text += f", empty by design: {', '.join(left_empty)}"
view("OK", text)
