import argparse
import os
import re
import sys

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"\\]+|\\', re.S)
ARCS = ("setup_rising", "hold_rising")


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.isspace() or token.startswith("/*") or token == "\\\n":
            continue
        yield token


def parse(text):
    stream = list(tokens(text))
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(stream):
            raise LibertyError("the file ends inside a group")
        token = stream[position]
        position += 1
        if expected and token != expected:
            raise LibertyError(f"expected {expected!r} at token {position}, found {token!r}")
        return token

    def statement():
        name = take()
        token = take()
        if token == ":":
            value = []
            while stream[position] not in (";", "}"):
                value.append(take())
            if stream[position] == ";":
                take()
            return name, " ".join(value).strip('"'), None
        if token != "(":
            raise LibertyError(f"unparsed statement {name} {token}")
        arguments = []
        while stream[position] != ")":
            token = take()
            if token != ",":
                arguments.append(token.strip('"'))
        take(")")
        if position < len(stream) and stream[position] == "{":
            take("{")
            group = Group(name, arguments)
            while stream[position] != "}":
                key, value, child = statement()
                if child is not None:
                    group.groups.append(child)
                else:
                    group.attributes[key] = value
            take("}")
            return name, None, group
        if position < len(stream) and stream[position] == ";":
            take()
        return name, arguments, None

    _, _, library = statement()
    if library is None or library.kind != "library":
        raise LibertyError("no library group")
    return library


def scan_pins(cell, prefix):
    # every pin of the scan bus, or the lone pin, with the bus width that its type gives
    found, expected = {}, None
    for group in cell.groups:
        if group.kind == "pin" and group.arguments and re.fullmatch(rf"{prefix}(\[\d+\])?", group.arguments[0]):
            found[group.arguments[0]] = group
        if group.kind == "bus" and group.arguments and group.arguments[0] == prefix:
            for pin in group.groups:
                if pin.kind == "pin" and pin.arguments:
                    found[pin.arguments[0]] = pin
            expected = group.attributes.get("bus_type")
    return found, expected


def bus_width(library, type_name):
    for group in library.groups:
        if group.kind == "type" and group.arguments and group.arguments[0] == type_name:
            return int(group.attributes["bit_width"])
    raise LibertyError(f"no type {type_name}")


def check_view(path, clock, prefix):
    name = os.path.basename(path)
    try:
        with open(path) as file:
            library = parse(file.read())
    except (OSError, LibertyError, ValueError, KeyError, IndexError) as error:
        return [f"view {name} FAIL unreadable: {error}"]
    cells = [group for group in library.groups if group.kind == "cell"]
    if len(cells) != 1:
        return [f"view {name} FAIL {len(cells)} cells, expected the lane alone"]
    try:
        pins, type_name = scan_pins(cells[0], prefix)
        width = bus_width(library, type_name) if type_name else 1
    except (LibertyError, ValueError, KeyError) as error:
        return [f"view {name} FAIL {error}"]
    if not pins:
        return [f"view {name} FAIL no {prefix} pin"]
    faults = []
    if type_name:
        missing = [f"{prefix}[{index}]" for index in range(width) if f"{prefix}[{index}]" not in pins]
        faults += [f"{pin} is missing from the bus" for pin in missing]
    for pin_name, pin in sorted(pins.items()):
        for arc in ARCS:
            groups = [group for group in pin.groups if group.kind == "timing"
                      and group.attributes.get("timing_type") == arc and group.attributes.get("related_pin") == clock]
            if not groups:
                faults.append(f"{pin_name} has no {arc} arc against {clock}")
                continue
            tables = {table.kind for group in groups for table in group.groups}
            for table in ("rise_constraint", "fall_constraint"):
                if table not in tables:
                    faults.append(f"{pin_name} has no {table} in its {arc} arc")
    if faults:
        return [f"view {name} FAIL {fault}" for fault in faults]
    return [f"view {name} OK {len(pins)} {prefix} pins, each with {' and '.join(ARCS)} arcs against {clock}"]


def commands(path):
    with open(path) as file:
        lines = [line.strip() for line in file]
    return [line for line in lines if line and not line.startswith("#")]


def dropped(line):
    # the lines that the views leave out: port drivers and the scan pins' setup false paths
    if line.startswith("set_driving_cell "):
        return True
    return bool(re.match(r"set_false_path\s.*-setup\s.*\bscan_(in|out)", line))


def check_constraints(functional, views):
    name = os.path.basename(views)
    try:
        expected = [line for line in commands(functional) if not dropped(line)]
        found = commands(views)
    except OSError as error:
        return [f"constraints {name} FAIL unreadable: {error}"]
    left_out = len(commands(functional)) - len(expected)
    faults = [f"carries {line}" for line in found if dropped(line)]
    for index in range(max(len(expected), len(found))):
        want = expected[index] if index < len(expected) else "nothing"
        have = found[index] if index < len(found) else "nothing"
        if want != have:
            faults.append(f"command {index + 1} is {have}, where {os.path.basename(functional)} has {want}")
            break
    if left_out == 0:
        faults.append(f"{os.path.basename(functional)} has no line that the views leave out")
    if faults:
        return [f"constraints {name} FAIL {fault}" for fault in faults]
    return [f"constraints {name} OK the commands of {os.path.basename(functional)} less its {left_out} lines of port "
            f"drivers and scan setup false paths"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--pins", default="scan_in")
    parser.add_argument("--constraints", nargs=2, metavar=("FUNCTIONAL", "VIEWS"))
    parser.add_argument("views", nargs="+")
    arguments = parser.parse_args()

    lines = []
    for path in arguments.views:
        lines += check_view(path, arguments.clock, arguments.pins)
    if arguments.constraints:
        lines += check_constraints(*arguments.constraints)
    for line in lines:
        print(line)
    failed = [line for line in lines if " FAIL " in line]
    if failed:
        first = failed[0].split(" ", 1)[1]
        print(f"lane_views FAIL {len(failed)} faults, first {first}")
        return 1
    parts = f"{len(arguments.views)} views with {arguments.clock} setup and hold arcs on every {arguments.pins} pin"
    if arguments.constraints:
        parts += f", {os.path.basename(arguments.constraints[1])} equal to the functional constraints but for the lines left out"
    print(f"lane_views PASS {parts}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
