import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_files", nargs="+", required=True)
parser.add_argument("--plan", required=True)
parser.add_argument("--pitch", nargs=2, type=float, required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--strip", nargs=2, type=float, action="append", default=[],
                    help="x range of a full-height strip whose density is given as well")
arguments = parser.parse_args()

sizes = {}
classes = {}
for lef in arguments.lef:
    master = None
    for line in open(lef):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            master = words[1]
        elif master and words[0] == "CLASS" and master not in classes:
            classes[master] = " ".join(words[1:]).rstrip(" ;")
        elif master and words[0] == "SIZE":
            sizes[master] = (float(words[1]), float(words[3]))


def overlap(box, window):
    width = min(box[2], window[2]) - max(box[0], window[0])
    height = min(box[3], window[3]) - max(box[1], window[1])
    return width * height if width > 0 and height > 0 else 0.0


def read_layout(path):
    text = open(path).read()
    dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    rows = []
    for found in re.finditer(r"^ROW \S+ (\S+) (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
        site, x, y, count, step = found.groups()
        x, y = int(x) / dbu, int(y) / dbu
        rows.append((x, y, x + int(count) * int(step) / dbu, y + 0.27))
    blocked = [tuple(int(value) / dbu for value in found.groups())
               for found in re.finditer(r"- PLACEMENT RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)]
    cells = []
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for found in re.finditer(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section):
        name, master, x, y = found.groups()
        kind = classes.get(master)
        if kind is None:
            sys.exit(f"{master} is in no LEF given")
        if not kind.startswith("CORE") or kind == "CORE SPACER" or master.startswith(("FILLER", "DECAP")):
            continue
        width, height = sizes[master]
        cells.append((int(x) / dbu, int(y) / dbu, int(x) / dbu + width, int(y) / dbu + height))
    return rows, blocked, cells


def density(layout, window):
    rows, blocked, cells = layout
    free = sum(overlap(row, window) for row in rows) - sum(overlap(box, window) for box in blocked)
    used = sum(overlap(cell, window) for cell in cells)
    return 100.0 * used / free if free > 0 else 0.0


centres = []
for line in open(arguments.plan).read().splitlines()[1:]:
    fields = line.split("\t")
    centres.append((float(fields[2]), float(fields[3])))
half_x, half_y = arguments.pitch[0] / 2, arguments.pitch[1] / 2
windows = [(x - half_x, y - half_y, x + half_x, y + half_y) for x, y in centres]

print("layout\tdensest tile\tmean of tiles\t" + "\t".join(f"strip {low}-{high}" for low, high in arguments.strip))
for path in arguments.def_files:
    layout = read_layout(path)
    values = [density(layout, window) for window in windows]
    strips = [density(layout, (low, -1e9, high, 1e9)) for low, high in arguments.strip]
    print(f"{path}\t{max(values):.1f}%\t{sum(values) / len(values):.1f}%\t" + "\t".join(f"{value:.1f}%" for value in strips))
