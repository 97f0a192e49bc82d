import argparse
import csv
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="proof model of a sign-off mutated model: mutant select and bank ports brought out to the top")
parser.add_argument("folder", type=Path, help="mutants folder of a sign-off run")
parser.add_argument("output", type=Path)
parser.add_argument("--top", default="dittany_vrf_r64")
parser.add_argument("--bank", default="fakeregfile_128x64")
parser.add_argument("--describe", type=int, nargs="*", default=[], help="print the assignment that takes each named select bit")
arguments = parser.parse_args()

netlist = arguments.folder / "mutated.v"
table = arguments.folder / "mutants.csv"
for path in (netlist, table):
    if not path.is_file():
        sys.exit(f"mutant_model: no {path}")
text = netlist.read_text()

# top module and the select module
top = re.search(rf"^module {re.escape(arguments.top)}\((.*?)\);\n(.*?)^endmodule\n", text, re.S | re.M)
if not top:
    sys.exit(f"mutant_model: no module {arguments.top} in {netlist}")
ports, body = top.group(1), top.group(2)

select = re.findall(r"^\s*signoff_select \S+ \(\s*\.on\((\S+?)\)\s*\);\n", body, re.M)
if len(select) != 1:
    sys.exit(f"mutant_model: {len(select)} signoff_select instances in {arguments.top}, not 1")
select_net = select[0]
width = re.search(rf"^\s*wire \[(\d+):0\] {re.escape(select_net)};", body, re.M)
if not width:
    sys.exit(f"mutant_model: no declaration of the select net {select_net}")
select_width = int(width.group(1)) + 1
body = re.sub(r"^\s*signoff_select \S+ \(\s*\.on\(\S+?\)\s*\);\n", f"  assign {select_net} = signoff_on;\n", body, flags=re.M)

# bank instances
instance = re.compile(rf"^  {re.escape(arguments.bank)} (\\\S+)\s+\((.*?)\n  \);\n", re.M | re.S)
pin = re.compile(r"\.(\w+)\((.*)\)")
banks = []


def bank_abstraction(match):
    pins = dict(pin.match(line.strip().rstrip(",")).groups() for line in match.group(2).strip().splitlines())
    index = len(banks)
    banks.append((match.group(1), pins))
    connections = [f"    .{name}({value})," for name, value in pins.items()]
    connections += [f"    .read_word(bank_word[{64 * index + 63}:{64 * index}]),",
                    f"    .write_trace(bank_write_trace[{136 * index + 135}:{136 * index}])"]
    return (f"  bank_abstraction {match.group(1)}  (\n" + "\n".join(connections) + "\n  );\n"
            f"  assign bank_read_address[{7 * index + 6}:{7 * index}] = {pins['raddr_in']};\n")


body = instance.sub(bank_abstraction, body)
if not banks:
    sys.exit(f"mutant_model: no {arguments.bank} instance in {arguments.top}")
count = len(banks)
declarations = (f"  input [{select_width - 1}:0] signoff_on;\n"
                f"  input [{64 * count - 1}:0] bank_word;\n"
                f"  output [{7 * count - 1}:0] bank_read_address;\n"
                f"  output [{136 * count - 1}:0] bank_write_trace;\n")
ports = ports + ", signoff_on, bank_word, bank_read_address, bank_write_trace"
arguments.output.write_text(f"module {arguments.top}({ports});\n{declarations}{body}endmodule\n")

# banks in port order
with open(arguments.output.with_suffix(".banks"), "w") as file:
    for index, (name, _) in enumerate(banks):
        file.write(f"{index} {name.lstrip(chr(92))}\n")
print(f"mutant_model: {arguments.output} with {count} banks, select {select_net} of {select_width} bits")

# the assignment that each select bit drives, for the record
rows = {}
with table.open() as file:
    for row in csv.DictReader(file):
        rows[int(row["number"])] = row
for number in arguments.describe:
    if number not in rows:
        sys.exit(f"mutant_model: mutant {number} is not in {table}")
    taken = [line.strip() for line in body.splitlines()
             if re.search(rf"{re.escape(select_net)}\[{number}\](?!\d)", line) and "assign" in line]
    if len(taken) != 1:
        sys.exit(f"mutant_model: select bit {number} is taken by {len(taken)} assignments")
    print(f"mutant {number} ({rows[number]['draw']}, {rows[number]['verdict']}): {taken[0]}")
