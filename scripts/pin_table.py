#!/usr/bin/env python3
"""Write the pin table of a level from its final DEF: name, layer, centre and size in um."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--edge", choices=["east"], help="give x as the distance from this edge of the die")
parser.add_argument("--source", required=True, help="what the DEF is, for the table's first line")
args = parser.parse_args()

text = open(args.def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
start = text.index("\nPINS ")
section = text[start:text.index("END PINS", start)]

rows = []
for block in section.split("\n    - ")[1:]:
    name = block.split()[0].replace("\\", "")
    if "+ USE POWER" in block or "+ USE GROUND" in block:
        continue
    shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
    place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", block)
    if not shape or not place:
        sys.exit(f"pin_table: can't read pin {name} in {args.def_file}")
    if place.group(3) != "N":
        sys.exit(f"pin_table: pin {name} is turned ({place.group(3)})")
    layer = shape.group(1)
    x0, y0, x1, y1 = (int(value) for value in shape.groups()[1:])
    x, y = int(place.group(1)) + (x0 + x1) / 2, int(place.group(2)) + (y0 + y1) / 2
    if args.edge == "east":
        x = die[2] - x
    rows.append((name, layer, x / units, y / units, (x1 - x0) / units, (y1 - y0) / units))

print(f"# pins of {args.source}, written by scripts/pin_table.py")
print("pin\tlayer\t" + ("from_east" if args.edge else "x") + "\ty\twidth\theight")
for row in rows:
    print("%s\t%s\t%.4f\t%.4f\t%.4f\t%.4f" % row)
