import argparse
import csv
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="proof and control runs of a sign-off mutant draw, matched against the table of starts")
parser.add_argument("folder", type=Path, help="mutants folder of a sign-off run")
parser.add_argument("table", type=Path, help="CSV of role, start and the draw's own description of the mutant")
arguments = parser.parse_args()

report = arguments.folder / "mutants.csv"
for path in (report, arguments.table):
    if not path.is_file():
        sys.exit(f"mutant_draw: no {path}")

# the draw
draw = {}
with report.open() as file:
    for row in csv.DictReader(file):
        for field in ("number", "draw", "verdict", "change"):
            if not row.get(field):
                sys.exit(f"mutant_draw: {report} has a row without {field}: {row}")
        if row["change"] in draw:
            sys.exit(f"mutant_draw: {report} describes two mutants as '{row['change']}'")
        draw[row["change"]] = row
if not draw:
    sys.exit(f"mutant_draw: {report} has no mutants")

# the table, in its own order
tasks = []
errors = []
with arguments.table.open() as file:
    for line, row in enumerate(csv.DictReader(file), start=2):
        role, start, change = row.get("role"), row.get("start"), row.get("change")
        if role not in ("proof", "control") or start not in ("0", "1") or not change:
            sys.exit(f"mutant_draw: {arguments.table}:{line} is not a row of role proof or control, start 0 or 1 and a description")
        mutant = draw.get(change)
        if mutant is None:
            errors.append(f"{arguments.table}:{line} names no mutant of the draw: {change}")
        elif role == "proof" and mutant["verdict"] != "survived":
            errors.append(f"{arguments.table}:{line} lists mutant {mutant['number']} as a proof, and the draw has it {mutant['verdict']}")
        elif role == "control" and mutant["verdict"] != "caught":
            errors.append(f"{arguments.table}:{line} lists mutant {mutant['number']} as a control, and the draw has it {mutant['verdict']}")
        else:
            tasks.append((role, int(mutant["number"]), int(start)))

# every survivor proved, and a control from every start that a proof uses
proved = {number for role, number, _ in tasks if role == "proof"}
for mutant in draw.values():
    if mutant["verdict"] == "survived" and int(mutant["number"]) not in proved:
        errors.append(f"survivor {mutant['number']} is not in {arguments.table}: {mutant['change']}")
starts = {start for role, _, start in tasks if role == "proof"}
controlled = {start for role, _, start in tasks if role == "control"}
for start in sorted(starts - controlled):
    errors.append(f"no control from start {start} in {arguments.table}")

if errors:
    print("\n".join(f"mutant_draw: {error}" for error in errors), file=sys.stderr)
    sys.exit(1)
for role, number, start in tasks:
    print(role, number, start)
