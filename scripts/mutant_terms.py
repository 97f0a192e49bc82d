import argparse
import csv
import math
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="the logic that a drawn mutant changes, read from the sign-off's mutated model")
parser.add_argument("folder", type=Path, help="mutants folder of a sign-off run")
parser.add_argument("numbers", type=int, nargs="+")
parser.add_argument("--depth", type=int, default=4, help="assignments followed back from each operand")
arguments = parser.parse_args()

# mutated model
netlist = arguments.folder / "mutated.v"
table = arguments.folder / "mutants.csv"
for path in (netlist, table):
    if not path.is_file():
        sys.exit(f"mutant_terms: no {path}")

name = r"(?:\\\S+|[A-Za-z_$][\w$]*)"
assign_line = re.compile(rf"^\s*assign ({name}) = (.*);$")
wire_line = re.compile(rf"^\s*(?:wire|reg|input|output)\s+(?:\[(\d+):(\d+)\]\s+)?({name});$")
instance_line = re.compile(rf"^\s*([A-Za-z_]\w*) ({name})\s*\($")
pin_line = re.compile(r"^\s*\.(\w+)\((.*)\),?$")

drivers = {}
widths = {}
instances = []
select = None
current = None
for line in netlist.read_text().splitlines():
    if current is not None:
        if line.strip() == ");":
            instances.append(current)
            current = None
            continue
        pin = pin_line.match(line)
        if pin:
            current[2][pin.group(1)] = pin.group(2)
        continue
    match = assign_line.match(line)
    if match:
        drivers[match.group(1)] = match.group(2)
        continue
    match = wire_line.match(line)
    if match:
        widths[match.group(3)] = int(match.group(1)) - int(match.group(2)) + 1 if match.group(1) else 1
        continue
    match = instance_line.match(line)
    if match and match.group(1) not in ("module", "assign"):
        current = (match.group(1), match.group(2), {})

for cell, instance, pins in instances:
    if cell == "signoff_select":
        select = pins.get("on")
if not select:
    sys.exit(f"mutant_terms: no signoff_select instance in {netlist}")

places = {}
with table.open() as file:
    for row in csv.DictReader(file):
        places[int(row["number"])] = row


# (g, p) groups of a prefix adder
# A leaf is a bit of a vector that a bitwise xor (propagate) or and (generate) drives. A group is
# ('p' or 'g', high, low), and a merge term p[high:split] & g[split-1:low] is ('t', high, split, low).
def split(expression):
    expression = expression.strip()
    while expression.startswith("(") and expression.endswith(")") and balanced(expression[1:-1]):
        expression = expression[1:-1].strip()
    level = 0
    for index, character in enumerate(expression):
        if character == "(":
            level += 1
        elif character == ")":
            level -= 1
        elif level == 0 and character in "&|^" and index > 0:
            return expression[:index].strip(), character, expression[index + 1:].strip()
    return expression, None, None


def balanced(text):
    level = 0
    for character in text:
        level += {"(": 1, ")": -1}.get(character, 0)
        if level < 0:
            return False
    return level == 0


def leaf(vector, bit):
    driver = drivers.get(vector)
    if driver is None or widths.get(vector, 1) < 2:
        return None
    _, operator, _ = split(driver)
    if operator == "^":
        return ("p", bit, bit)
    if operator == "&":
        return ("g", bit, bit)
    return None


def group(expression, depth, symbols):
    left, operator, right = split(expression)
    if operator is None:
        if left in symbols:
            return symbols[left]
        bit = re.fullmatch(rf"({name})\[(\d+)\]", left)
        if bit:
            return leaf(bit.group(1), int(bit.group(2)))
        if depth > 0 and left in drivers and widths.get(left, 1) == 1:
            return group(drivers[left], depth - 1, symbols)
        return None
    first = group(left, depth, symbols)
    second = group(right, depth, symbols)
    if first is None or second is None:
        return None
    if operator == "&":
        for high, low in ((first, second), (second, first)):
            if high[0] == "p" and low[0] in "pg" and high[2] == low[1] + 1:
                return ("p", high[1], low[2]) if low[0] == "p" else ("t", high[1], high[2], low[2])
    if operator == "|":
        for own, term in ((first, second), (second, first)):
            if own[0] == "g" and term[0] == "t" and own[1:] == term[1:3]:
                return ("g", own[1], term[3])
    return None


def describe(item):
    if item[0] == "t":
        high, middle, low = item[1:]
        return f"merge term p[{high}:{middle}] & g[{middle - 1}:{low}]"
    kind, high, low = item
    word = "propagate" if kind == "p" else "generate"
    return f"leaf {word} of bit {high}" if high == low else f"group {word} [{high}:{low}]"


def level_of(item):
    span = item[1] - item[-1] + 1
    return int(math.log2(span)) if span & (span - 1) == 0 else None


def readers(net):
    pattern = re.compile(rf"(?<![\w$\\]){re.escape(net)}(?![\w$])")
    found = [(target, expression) for target, expression in drivers.items() if pattern.search(expression)]
    pins = [(cell, instance, pin) for cell, instance, connections in instances
            for pin, expression in connections.items() if pattern.search(expression)]
    return found, pins


# each mutant
status = 0
for number in arguments.numbers:
    place = places.get(number)
    if place is None:
        print(f"mutant {number}: not in {table}")
        status = 1
        continue
    print(f"mutant {number} ({place['draw']}, {place['verdict']}{', ' + place['run'] if place['run'] else ''})")
    print(f"  place in mutants.csv: {place['change']}")
    token = re.compile(rf"{re.escape(select)}\[{number}\](?!\d)")
    sites = [(target, expression) for target, expression in drivers.items() if token.search(expression)]
    if len(sites) != 1:
        print(f"  {len(sites)} assignments read {select}[{number}] in {netlist}")
        status = 1
        continue
    target, expression = sites[0]
    print(f"  select: {target} = {expression}")
    original, operator, _ = split(expression)
    change = {"^": "inverted", "|": "stuck at 1", "&": "stuck at 0"}.get(operator, "changed")
    original = original.lstrip("~").strip()
    if original in drivers:
        print(f"  {original} = {drivers[original]}")
    found, pins = readers(target)
    for reader, reader_expression in found:
        print(f"  read by {reader} = {reader_expression}")
    for cell, instance, pin in pins:
        print(f"  read by pin {pin} of {cell} {instance}")
    if not found and not pins:
        print(f"  nothing reads {target}")
        status = 1

    # the term and the group that reads it, where both are (g, p) groups
    term = group(original, arguments.depth, {})
    if term is None:
        continue
    print(f"  {change}: {describe(term)}")
    for reader, reader_expression in found:
        result = group(reader_expression, arguments.depth, {target: term})
        if result is None:
            continue
        level = level_of(result)
        print(f"  in {describe(result)}: level {level}, position {result[1]}, distance {2 ** (level - 1) if level else 0}")

sys.exit(status)
