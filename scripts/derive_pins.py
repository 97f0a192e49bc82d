#!/usr/bin/env python3
"""Write a derivative's pin table from the 32-register block's, in the same order along a longer or shorter edge."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("table", help="pin table of the 32-register level")
parser.add_argument("--axis", choices=["x", "y"], required=True, help="the coordinate along the pin edge")
parser.add_argument("--old-span", nargs=2, type=float, required=True, metavar=("START", "END"),
                    help="the part of the edge that the old table's pins fill")
parser.add_argument("--new-span", nargs=2, type=float, required=True, metavar=("START", "END"),
                    help="the same part of the new edge")
parser.add_argument("--widen", action="append", default=[], metavar="BUS:OLD:NEW",
                    help="a bus of four fields whose fields grow from OLD to NEW bits; a new bit follows the field's top bit")
parser.add_argument("--source", required=True, help="what the table is drawn from, for its first line")
args = parser.parse_args()

# track grids of the pin layers: offset and pitch in um
tracks = {"M3": (0.009, 0.036), "M4": (0.012, 0.048), "M5": (0.012, 0.048)}
header = []
rows = []
for line in open(args.table):
    line = line.rstrip("\n")
    if line.startswith("#") or not line:
        continue
    fields = line.split("\t")
    if fields[0] == "pin":
        header = fields
        continue
    name, layer, x, y, width, height = fields
    rows.append({"name": name, "layer": layer, "x": float(x), "y": float(y), "width": width, "height": height})

# renamed and added bits of the widened buses
widened = {}
for item in args.widen:
    bus, old, new = item.split(":")
    widened[bus] = (int(old), int(new))
added = []
for row in rows:
    match = re.fullmatch(r"(\w+)\[(\d+)\]", row["name"])
    if not match or match.group(1) not in widened:
        continue
    old, new = widened[match.group(1)]
    field, bit = divmod(int(match.group(2)), old)
    row["name"] = f"{match.group(1)}[{field * new + bit}]"
    if bit == old - 1:
        for extra in range(old, new):
            added.append((row, f"{match.group(1)}[{field * new + extra}]"))

# new places, one layer at a time
# Every pin moves with the edge, in the same order and at least as far from the last as the closest pair of
# the old table. An added bit takes
# half a bus pitch above its field's top bit, between it and the next pin.
axis = args.axis
(old_start, old_end), (new_start, new_end) = args.old_span, args.new_span
scale = (new_end - new_start) / (old_end - old_start)
bus_pitch = 0.192
placed = []
for layer in sorted({row["layer"] for row in rows}):
    offset, pitch = tracks[layer]
    members = sorted((row for row in rows if row["layer"] == layer), key=lambda row: row[axis])
    # the closest pair of the old table sets the least spacing
    spacing = min((b[axis] - a[axis] for a, b in zip(members, members[1:])), default=pitch)
    spacing = max(pitch, round(spacing / pitch) * pitch)
    previous = None
    for row in members:
        sequence = [(row["name"], new_start + (row[axis] - old_start) * scale)]
        for source, name in added:
            if source is row:
                sequence.append((name, sequence[-1][1] + bus_pitch / 2))
        for name, target in sequence:
            value = offset + round((target - offset) / pitch) * pitch
            if previous is not None and value < previous + spacing - 1e-9:
                value = previous + spacing
            entry = dict(row)
            entry["name"] = name
            entry[axis] = value
            placed.append(entry)
            previous = value

# every pin inside the new span
outside = [row["name"] for row in placed if not new_start - 1e-9 <= row[axis] <= new_end + 1e-9]
if outside:
    sys.exit(f"derive_pins: {len(outside)} pins outside {new_start}..{new_end}, first {outside[0]}")

print(f"# {args.source}, written by scripts/derive_pins.py")
print("\t".join(header))
for row in sorted(placed, key=lambda row: row["name"]):
    print(f"{row['name']}\t{row['layer']}\t{row['x']:.4f}\t{row['y']:.4f}\t{row['width']}\t{row['height']}")
