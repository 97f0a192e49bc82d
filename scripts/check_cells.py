import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("check", choices=["hold_buffers", "slvt_share"])
parser.add_argument("--lane-def", required=True)
parser.add_argument("--top-def", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--lane-logs", nargs="*", default=[])
parser.add_argument("--top-logs", nargs="*", default=[])
parser.add_argument("--lanes", type=int, default=4)
arguments = parser.parse_args()
check = arguments.check


def fail(text):
    print(f"{check} FAIL {text}")
    sys.exit(1)


# cell sizes and classes
sizes = {}
classes = {}
for lef in arguments.lef:
    if not os.path.isfile(lef):
        fail(f"missing {lef}")
    master = None
    with open(lef) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
            elif master and words[0] == "CLASS":
                classes[master] = " ".join(words[1:]).rstrip(" ;")
            elif master and words[0] == "SIZE":
                sizes[master] = float(words[1]) * float(words[3])
            elif master and words[0] == "END" and words[1:] == [master]:
                master = None

# Fill, decap and tap cells are left out, as in the sign-off's cell area. Tie cells count.
def is_standard(master):
    kind = classes[master]
    return kind.startswith("CORE") and kind not in ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL")


def read_def(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    cells = []
    inside = False
    declared = None
    with open(path) as file:
        for line in file:
            if line.startswith("COMPONENTS"):
                inside = True
                declared = int(line.split()[1])
                continue
            if inside and line.startswith("END COMPONENTS"):
                break
            if inside and line.lstrip().startswith("-"):
                words = line.split()
                cells.append((words[1].replace("\\", ""), words[2]))
    if declared is None:
        fail(f"no COMPONENTS section in {path}")
    if len(cells) != declared:
        fail(f"{path} declares {declared} components and lists {len(cells)}")
    unknown = sorted({master for _, master in cells if master not in classes})
    if unknown:
        fail(f"{len(unknown)} masters of {path} in no LEF given, first {unknown[0]}")
    return [(name, master) for name, master in cells if is_standard(master)]


def logged_hold_buffers(logs):
    total = 0
    for log in logs:
        if not os.path.isfile(log):
            fail(f"missing {log}")
        with open(log, errors="replace") as file:
            for count in re.findall(r"Inserted (\d+) hold buffers", file.read()):
                total += int(count)
    return total


levels = {"lane": read_def(arguments.lane_def), "top": read_def(arguments.top_def)}
weights = {"lane": arguments.lanes, "top": 1}

if check == "hold_buffers":
    # Hold repair names each buffer that it inserts holdN, and later steps keep the name.
    hold = re.compile(r"hold\d+$")
    logs = {"lane": arguments.lane_logs, "top": arguments.top_logs}
    figures = {}
    problems = []
    for level, cells in levels.items():
        area = sum(sizes[master] for _, master in cells)
        found = [master for name, master in cells if hold.match(name.split("/")[-1])]
        hold_area = sum(sizes[master] for master in found)
        logged = logged_hold_buffers(logs[level])
        if logged and not found:
            problems.append(f"{level}: the logs report {logged} hold buffers and none is named hold*")
        figures[level] = (len(found), hold_area, area)
    if problems:
        fail("; ".join(problems))
    flat_hold = sum(weights[level] * figures[level][1] for level in figures)
    flat_area = sum(weights[level] * figures[level][2] for level in figures)
    shares = {level: 100 * hold_area / area for level, (_, hold_area, area) in figures.items()}
    shares["flat"] = 100 * flat_hold / flat_area
    state = "PASS" if max(shares.values()) < 10.0 else "FAIL"
    print(f"hold_buffers {state} lane {shares['lane']:.1f}% ({figures['lane'][0]} buffers, {figures['lane'][1]:.1f} of "
          f"{figures['lane'][2]:.1f} um2), top {shares['top']:.1f}% ({figures['top'][0]} buffers, {figures['top'][1]:.1f} of "
          f"{figures['top'][2]:.1f} um2), flat {shares['flat']:.1f}% of standard-cell area (limit under 10%)")
else:
    counts = {}
    for level, cells in levels.items():
        slvt = sum(1 for _, master in cells if master.endswith("_SL"))
        counts[level] = (slvt, len(cells))
    flat_slvt = sum(weights[level] * counts[level][0] for level in counts)
    flat_cells = sum(weights[level] * counts[level][1] for level in counts)
    shares = {level: 100.0 * slvt / total for level, (slvt, total) in counts.items()}
    shares["flat"] = 100.0 * flat_slvt / flat_cells
    state = "PASS" if max(shares.values()) <= 35.0 else "FAIL"
    print(f"slvt_share {state} lane {shares['lane']:.1f}% ({counts['lane'][0]} of {counts['lane'][1]}), "
          f"top {shares['top']:.1f}% ({counts['top'][0]} of {counts['top'][1]}), "
          f"flat {shares['flat']:.1f}% ({flat_slvt} of {flat_cells}) of standard cells (limit 35%)")

sys.exit(0 if state == "PASS" else 1)
