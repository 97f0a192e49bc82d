import argparse
import json
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser(description="port inputs of a counterexample of the mutant harness, edge by edge")
parser.add_argument("map", help="the .aim file that write_aiger wrote with the miter")
parser.add_argument("witness", help="the .ywa file of the same miter")
parser.add_argument("cex", help="write_cex -n file of yosys-abc")
parser.add_argument("--property", type=int, default=None, help="number of the property, where the file held it alone")
arguments = parser.parse_args()

# input bits by index
bits = {}
for line in open(arguments.map):
    fields = line.split()
    if fields and fields[0] == "input":
        bits[int(fields[1])] = (fields[3], int(fields[2]))
if not bits:
    sys.exit(f"mutant_trace: no inputs in {arguments.map}")

values = defaultdict(dict)
failing = []
length = None
for line in open(arguments.cex):
    if line.startswith("# FALSIFYING OUTPUTS:"):
        failing = [int(name[2:]) for name in line.split(":", 1)[1].split()]
    elif line.startswith("# COUNTEREXAMPLE LENGTH:"):
        length = int(line.split(":")[1])
    match = re.match(r"pi(\d+)@(\d+)=([01])", line)
    if match and int(match.group(1)) in bits:
        name, bit = bits[int(match.group(1))]
        values[int(match.group(2))].setdefault(name, {})[bit] = int(match.group(3))
if length is None:
    sys.exit(f"mutant_trace: {arguments.cex} holds no counterexample")

asserts = [" ".join(name).lstrip("\\") for name in json.load(open(arguments.witness))["asserts"]]
if arguments.property is not None:
    failing = [arguments.property]
for output in failing:
    print(f"fails: {asserts[output] if output < len(asserts) else f'output {output}'} in step {length - 1}")


def word(step, name):
    number = sum(value << bit for bit, value in values[step].get(name, {}).items())
    width = max(values[step].get(name, {0: 0}).keys()) + 1
    return f"{number:x}" if width > 4 else str(number)


# a line for each step in which a port input other than a bank word changes
ports = [name for name in sorted({name for step in values.values() for name in step})
         if name not in ("step", "shared_word", "other_word")]
previous = {}
for step in range(length):
    current = {name: word(step, name) for name in ports}
    changed = {name: value for name, value in current.items() if previous.get(name) != value}
    if changed or step == length - 1:
        print(f"step {step:3d}: " + " ".join(f"{name}={value}" for name, value in changed.items()))
    previous = current
