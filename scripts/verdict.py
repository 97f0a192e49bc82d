import re
import sys

# verdict.py NAME LOG STATUS, or NAME PART LOG STATUS [PART LOG STATUS ...] for a check made of several runs
name = sys.argv[1]
arguments = sys.argv[2:]
if len(arguments) == 2:
    arguments = [name] + arguments


def part_result(part, log, status):
    try:
        with open(log, errors="replace") as file:
            lines = file.read().splitlines()
    except OSError:
        return "FAIL", f"no log at {log}"
    results = [line for line in lines if re.match(rf"{re.escape(part)} (PASS|FAIL)( |$)", line)]
    if len(results) != 1:
        last = lines[-1] if lines else "an empty log"
        return "FAIL", f"{len(results)} result lines of {part} in {log}, exit status {status}, last line: {last}"
    state, _, text = results[0][len(part) + 1:].partition(" ")
    if state == "PASS" and status != "0":
        return "FAIL", f"the run exited with status {status or 'unknown'} after: {text}"
    return state, text


parts = [part_result(*arguments[index:index + 3]) for index in range(0, len(arguments), 3)]
state = "PASS" if all(state == "PASS" for state, _ in parts) else "FAIL"
print(f"{name} {state} " + "; ".join(text for _, text in parts))
sys.exit(0 if state == "PASS" else 1)
