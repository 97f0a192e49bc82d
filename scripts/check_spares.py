import argparse
import math
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--config", required=True)
parser.add_argument("--plan", required=True)
parser.add_argument("--chains", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--clocks", nargs="+", default=["clk", "axi_clk"])
parser.add_argument("--used", help="patch list whose first table names the spares that a change takes")
arguments = parser.parse_args()
level = arguments.level


def fail(text):
    print(f"spares FAIL {level}: {text}")
    sys.exit(1)


def read(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    with open(path, errors="replace") as file:
        return file.read()


# settings of the level
# A derivative's settings source those of its 32-register level, which follow its own, so that its own come first.
config = read(arguments.config)
for base in re.findall(r"^source (flow/\S+/config\.tcl)$", config, re.M):
    config += "\n" + read(base)


def setting(name, braced=False):
    pattern = rf"^set {name} \{{(.*?)\}}" if braced else rf"^set {name} (\S+)"
    found = re.search(pattern, config, re.M | re.S)
    if not found:
        fail(f"{arguments.config} sets no {name}")
    return found.group(1)


words = setting("spare_set", braced=True).split()
if not words or len(words) % 2:
    fail(f"spare_set in {arguments.config} is not a list of kinds and cells")
spare_set = dict(zip(words[0::2], words[1::2]))
spare_tie = setting("spare_tie")
pitch_x, pitch_y = (float(value) for value in setting("spare_pitch", braced=True).split())
reach = float(setting("spare_reach"))
drift = min(pitch_x, pitch_y) / 4

# cell sizes, classes and pin directions
sizes = {}
classes = {}
directions = {}
for lef in arguments.lef:
    master = None
    pin = None
    for line in read(lef).splitlines():
        line_words = line.split()
        if not line_words:
            continue
        if line_words[0] == "MACRO":
            master = line_words[1]
            directions[master] = {}
        elif master and line_words[0] == "CLASS" and pin is None:
            classes[master] = " ".join(line_words[1:]).rstrip(" ;")
        elif master and line_words[0] == "SIZE":
            sizes[master] = (float(line_words[1]), float(line_words[3]))
        elif master and line_words[0] == "PIN":
            pin = line_words[1]
        elif pin and line_words[0] == "DIRECTION":
            directions[master][pin] = line_words[1]
        elif pin and line_words[0] == "USE" and line_words[1] in ("POWER", "GROUND"):
            directions[master].pop(pin, None)
        elif line_words[0] == "END" and line_words[1:] == [pin]:
            pin = None
        elif master and line_words[0] == "END" and line_words[1:] == [master]:
            master = None
for master in [*spare_set.values(), spare_tie]:
    if master not in sizes:
        fail(f"{master} is in no LEF given")

# layout
text = read(arguments.def_file)
units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
nets_section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
if not units or not components or not nets_section:
    fail(f"{arguments.def_file} lacks its units, components or nets")
dbu = int(units.group(1))

cells = {}
for statement in components.group(1).split(";"):
    found = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
    if not found:
        continue
    name, master, rest = found.groups()
    name = name.replace("\\", "")
    if master not in classes:
        fail(f"{master} of {name} is in no LEF given")
    place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
    if not place:
        fail(f"{name} is not placed")
    width, height = sizes[master]
    if place.group(4) in ("E", "W", "FE", "FW"):
        width, height = height, width
    x = int(place.group(2)) / dbu + width / 2
    y = int(place.group(3)) / dbu + height / 2
    cells[name] = (master, x, y)

# nets as lists of pins, and the pins of each cell
nets = {}
net_of = {}
usage = {}
for statement in re.split(r";\s*\n", nets_section.group(1)):
    found = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
    if not found:
        continue
    net = found.group(1).replace("\\", "")
    head = re.split(r"\s\+\s", found.group(2), maxsplit=1)
    pins = [(cell.replace("\\", ""), pin) for cell, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0])]
    nets[net] = pins
    use = re.search(r"\+\s+USE\s+(\S+)", found.group(2))
    usage[net] = use.group(1) if use else "SIGNAL"
    for cell, pin in pins:
        net_of[(cell, pin)] = net


# nets reached from a port through buffers, inverters and clock gates
def tree_nets(port):
    reached = set()
    pending = [net for net, pins in nets.items() if ("PIN", port) in pins]
    while pending:
        net = pending.pop()
        if net in reached:
            continue
        reached.add(net)
        for cell, pin in nets[net]:
            if cell == "PIN" or cell not in cells:
                continue
            master = cells[cell][0]
            if not re.match(r"(BUF|INV|CKINV|HB|ICG)", master) or directions[master].get(pin) != "INPUT":
                continue
            # A clock gate passes only its clock, so scan_en stops at its SE pin rather than spreading onto the
            # gated clock that a taken flop may rightly be on.
            if master.startswith("ICG") and pin != "CLK":
                continue
            for output, direction in directions[master].items():
                if direction == "OUTPUT" and (cell, output) in net_of:
                    pending.append(net_of[(cell, output)])
    return reached


clock_nets = {net for net, use in usage.items() if use == "CLOCK"}
for clock in arguments.clocks:
    clock_nets |= tree_nets(clock)
scan_enable_nets = tree_nets("scan_en")
if not scan_enable_nets:
    fail("no scan_en port net")

# spares by set
problems = []
member = re.compile(r"spare_(\d+)_(\d+)_(\w+)$")
sets = {}
for name, (master, x, y) in cells.items():
    found = member.match(name)
    if found:
        sets.setdefault((int(found.group(1)), int(found.group(2))), {})[found.group(3)] = name
if not sets:
    fail("no spare cells")

plan = {}
for line in read(arguments.plan).splitlines()[1:]:
    fields = line.split("\t")
    if len(fields) != 5:
        fail(f"unparsed line in {arguments.plan}: {line}")
    plan[(int(fields[0]), int(fields[1]))] = (float(fields[2]), float(fields[3]))
if not plan:
    fail(f"{arguments.plan} plans no set")

missing = sorted(set(plan) - set(sets))
unplanned = sorted(set(sets) - set(plan))
if missing:
    problems.append(f"{len(missing)} of {len(plan)} planned sets missing, first spare_{missing[0][0]}_{missing[0][1]}")
if unplanned:
    problems.append(f"{len(unplanned)} sets not in the plan, first spare_{unplanned[0][0]}_{unplanned[0][1]}")

# spares taken by a change, from the first table of its patch list
used = {}
kept = set()
if arguments.used:
    tables = [["spare", "set", "distance_um", "serves"], ["instance", "pin", "net", "makes"]]
    table = -1
    for number, line in enumerate(read(arguments.used).splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = [field.strip() for field in line.split("\t")]
        if table + 1 < len(tables) and fields == tables[table + 1]:
            table += 1
            continue
        # A connection may leave its description empty, since one line often describes the next few.
        required = fields if table == 0 else fields[:3]
        if table < 0 or len(fields) != len(tables[table]) or not all(required):
            fail(f"unparsed line {number} in {arguments.used}: {line}")
        if table == 0:
            found = member.match(fields[0])
            if not found or fields[1] != f"{found.group(1)}_{found.group(2)}" or found.group(3) not in spare_set:
                fail(f"line {number} in {arguments.used}: {fields[0]} is no spare of set {fields[1]}")
            if fields[0] in used:
                fail(f"line {number} in {arguments.used}: {fields[0]} is taken twice")
            try:
                float(fields[2])
            except ValueError:
                fail(f"unparsed distance on line {number} in {arguments.used}: {fields[2]}")
            used[fields[0]] = (int(found.group(1)), int(found.group(2)))
        elif re.fullmatch(r"spare_\d+_\d+_low", fields[2]):
            kept.add((fields[0], fields[1]))
    if table != len(tables) - 1:
        fail(f"{arguments.used} lacks the table headed {' '.join(tables[table + 1])}")
    if not used:
        fail(f"{arguments.used} takes no spare")
    absent = sorted(name for name in used if name not in cells)
    if absent:
        problems.append(f"{len(absent)} spares taken by {arguments.used} are not in the layout, first {absent[0]}")

expected = dict(spare_set, tie=spare_tie)
usage_by_set = {}
centres = {}
worst_drift = 0.0
spare_count = 0
for key, members in sorted(sets.items()):
    label = f"spare_{key[0]}_{key[1]}"
    for kind, master in expected.items():
        if kind not in members:
            problems.append(f"{label} has no {kind}")
        elif cells[members[kind]][0] != master:
            problems.append(f"{label}_{kind} is {cells[members[kind]][0]}, not {master}")
    for kind in sorted(set(members) - set(expected)):
        problems.append(f"{label}_{kind} is no kind of the set")
    spare_count += len([kind for kind in members if kind != "tie"])
    taken = len([name for name in members.values() if name in used])
    usage_by_set[key] = (taken, len([kind for kind in members if kind != "tie"]) - taken)

    # free cells with their inputs on the set's tie and outputs open, taken ones off the tie, none on scan_en
    # A taken flop's clock pin is on a clock net by design, so only free cells are held off the clock nets.
    tie = members.get("tie")
    tie_net = net_of.get((tie, "L")) if tie else None
    if tie and not tie_net:
        problems.append(f"{label}_tie drives no net")
    for kind, name in members.items():
        master = cells[name][0]
        for pin, direction in directions[master].items():
            net = net_of.get((name, pin))
            if net in clock_nets and name not in used:
                problems.append(f"{name}/{pin} is on the clock net {net}")
            if net in scan_enable_nets:
                problems.append(f"{name}/{pin} is on the scan_en net {net}")
            if name in used:
                if direction == "INPUT" and net is None:
                    problems.append(f"{name}/{pin} is taken and unconnected")
                elif direction == "INPUT" and net == tie_net and (name, pin) not in kept:
                    problems.append(f"{name}/{pin} is taken and still on the tie net of {label}")
                continue
            if direction == "INPUT" and (net is None or net != tie_net):
                problems.append(f"{name}/{pin} is not on the tie net of {label}")
            if direction == "OUTPUT" and kind != "tie" and net is not None:
                problems.append(f"{name}/{pin} drives {net}")
    if tie_net:
        strangers = [cell for cell, _ in nets[tie_net] if cell not in members.values()]
        if strangers:
            problems.append(f"{tie_net} also reaches {strangers[0]}")

    # place against the plan
    points = [cells[name][1:] for name in members.values()]
    centre = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    centres[key] = centre
    if key in plan:
        planned = plan[key]
        offset = max(abs(centre[0] - planned[0]), abs(centre[1] - planned[1]))
        worst_drift = max(worst_drift, offset)
        if offset > drift:
            problems.append(f"{label} lies {offset:.2f} um from its planned centre, more than {drift:.2f} um")

# none in a scan chain
chain_text = read(arguments.chains)
stitched = [line.split("\t")[-1] for line in chain_text.splitlines()[1:] if member.match(line.split("\t")[-1])]
if stitched:
    problems.append(f"{len(stitched)} spares in the scan chains, first {stitched[0]}")


# every placed standard cell near a set
def is_standard(master):
    kind = classes[master]
    return kind.startswith("CORE") and kind not in ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL")


logic = [(name, x, y) for name, (master, x, y) in cells.items() if is_standard(master) and not member.match(name)]
if not logic:
    fail("no placed standard cell")
farthest = ("", 0.0)
for name, x, y in logic:
    nearest = min(abs(x - cx) + abs(y - cy) for cx, cy in centres.values())
    if nearest > farthest[1]:
        farthest = (name, nearest)
if farthest[1] > reach:
    problems.append(f"{farthest[0]} is {farthest[1]:.1f} um from the nearest set, more than {reach:.1f} um")

share = 100.0 * spare_count / len(logic)
summary = (f"{len(sets)} sets of {len(spare_set)} and a tie, {spare_count} spare cells, {share:.2f}% of the "
           f"{len(logic)} other standard cells; sets within {worst_drift:.2f} um of the plan (limit {drift:.2f}); "
           f"farthest cell {farthest[0]} {farthest[1]:.1f} um from a set (limit {reach:.1f})")
if used:
    taken_sets = [key for key, (taken, _) in usage_by_set.items() if taken]
    summary += (f"; {sum(taken for taken, _ in usage_by_set.values())} spares taken in {len(taken_sets)} "
                f"set{'' if len(taken_sets) == 1 else 's'} by "
                f"{arguments.used}, {sum(free for _, free in usage_by_set.values())} free")
    rule = ("taken ones off their tie net, free ones tied with outputs open, no free one on a clock net, "
            "none on scan_en or in a chain")
else:
    rule = "inputs tied, outputs open, none on a clock or scan_en net or in a chain"


def usage_table():
    if used:
        print("  set\tused\tfree")
        for key, (taken, free) in sorted(usage_by_set.items()):
            print(f"  {key[0]}_{key[1]}\t{taken}\t{free}")


if problems:
    print(f"spares FAIL {level}: {len(problems)} problems; {summary}")
    for problem in problems[:20]:
        print(f"  {problem}")
    usage_table()
    sys.exit(1)
print(f"spares PASS {level}: {summary}; {rule}")
usage_table()
