import argparse
import json
import os
import re
import sys

parser = argparse.ArgumentParser(description="Idle power report of the hand-off, from the idle power check's logs.")
parser.add_argument("--check-log", required=True, help="output of make check-idle_power")
parser.add_argument("--checks", required=True, help="folder of the check's logs")
parser.add_argument("--top-report", required=True, help="report.json of the top's sign-off run")
parser.add_argument("--lane-report", required=True, help="report.json of the lane's sign-off run")
parser.add_argument("--out", required=True)
args = parser.parse_args()
name = os.path.basename(args.out)


def view(state, text):
    print(f"view {name} {state} {text}")
    if state != "OK":
        sys.exit(1)


def read(path):
    try:
        with open(path, errors="replace") as file:
            return file.read()
    except OSError:
        view("FAIL", f"no {path}")


def figure(text, pattern, source):
    found = re.search(pattern, text, re.MULTILINE)
    if not found:
        view("FAIL", f"no match for '{pattern}' in {source}")
    return found.groups() if len(found.groups()) > 1 else found.group(1)


# the check's verdict
check = read(args.check_log)
verdict = figure(check, r"^(idle_power (?:PASS|FAIL) .*)$", args.check_log)

# the workload run
simulation_log = os.path.join(args.checks, "workload.log")
simulation = read(simulation_log)
if not re.search(r"^BENCH PASS", simulation, re.MULTILINE):
    view("FAIL", f"the workload run in {simulation_log} did not pass")
test, seed, period = figure(simulation, r"^test (\S+), seed (\d+), clk period ([0-9.]+) ns", simulation_log)
period = float(period)

# each window
windows = {}
for window in ("busy", "idle"):
    log_path = os.path.join(args.checks, f"power_{window}.log")
    log = read(log_path)
    start = float(figure(simulation, rf"^FIGURE {window}_start_ns ([0-9.]+)", simulation_log))
    end = float(figure(simulation, rf"^FIGURE {window}_end_ns ([0-9.]+)", simulation_log))
    cells, clock, banks, share = figure(
        log, rf"^power_{window} PASS ([0-9.]+) mW of standard cells \(clock ([0-9.]+), banks ([0-9.]+) mW left out\)"
        rf".*activity of ([0-9.]+)% of pins", log_path)
    groups = {}
    for group in ("Sequential", "Combinational", "Clock"):
        groups[group] = float(figure(log, rf"^{group}\s+\S+\s+\S+\s+\S+\s+(\S+)", log_path)) * 1e3
    windows[window] = dict(start=start, end=end, cycles=(end - start) / period, cells=float(cells),
                           clock=float(clock), banks=float(banks), share=float(share), groups=groups)

# the sign-off run's power
figures = {}
for level, path in (("top", args.top_report), ("lane", args.lane_report)):
    try:
        with open(path) as file:
            figures[level] = json.load(file)["figures"]
    except (OSError, ValueError, KeyError) as error:
        view("FAIL", f"{path} could not be read: {error}")
for level in figures:
    for key in ("power_mw", "macro_power_mw", "workload_ns"):
        if key not in figures[level]:
            view("FAIL", f"no {key} in the {level} report")
top_power = figures["top"]["power_mw"]
top_cells = top_power - figures["top"]["macro_power_mw"]
lane_power = figures["lane"]["power_mw"]
lane_banks = figures["lane"]["macro_power_mw"]
lane_cells = lane_power - lane_banks
busy = windows["busy"]
idle = windows["idle"]

lines = [
    "# idle power at TT against full load, standard cells of both levels, H-tree and spine tree in, banks out",
    "",
    f"{'window':<8}{'from (ns)':>11}{'to (ns)':>11}{'cycles':>9}{'cells (mW)':>13}{'clock (mW)':>13}"
    f"{'banks out (mW)':>17}{'pins from dump':>17}",
]
for window, values in windows.items():
    lines.append(f"{window:<8}{values['start']:>11.1f}{values['end']:>11.1f}{values['cycles']:>9.0f}"
                 f"{values['cells']:>13.3f}{values['clock']:>13.3f}{values['banks']:>17.3f}{values['share']:>16.1f}%")
lines += [
    "",
    f"ratio {100.0 * idle['cells'] / busy['cells']:.1f}% of full load, limit 15%",
    f"check: {verdict}",
    "",
    "activity",
    f"Both windows come from one gate-level simulation of the bench's {test} test (seed {seed}, clk at {period} ns),",
    "zero delay, on the final netlists of both levels, dumped as a VCD and read over each window.",
    "The busy window runs from the fifth TMMA completion of a stream of 28 TMMA with their loads and stores",
    "to the end of the drain. The idle window is 1,000 cycles with nothing issued, 16 cycles after the drain.",
    "Cells are timed with the TT libraries and the TT parasitics of the sign-off runs, glitches are not counted,",
    "and the banks' own power is left out of both figures.",
    "",
    "against the sign-off power",
    f"The top's sign-off run gives {top_power:.3f} mW at TT: {top_cells:.3f} mW of the top's own cells and",
    f"{figures['top']['macro_power_mw']:.3f} mW for the four lanes, each counted at the {lane_power:.3f} mW of the lane's",
    f"own run ({lane_cells:.3f} mW of cells and {lane_banks:.3f} mW of banks). The full-load figure above differs:",
    f"- sign-off averages its whole workload run ({figures['top']['workload_ns']:.0f} ns), with the register preload,",
    f"  the drain and the idle tail, while the busy window holds {busy['end'] - busy['start']:.0f} ns of the TMMA stream alone;",
    "- sign-off takes the lanes' activity from the lane's own bench, not from the top's workload;",
    f"- sign-off counts the banks, which are left out here ({busy['banks']:.3f} mW in the busy window by the bank's",
    "  typical view).",
    f"Standard cells alone come to {top_cells + 4 * lane_cells:.3f} mW in sign-off against {busy['cells']:.3f} mW here.",
]
with open(args.out, "w") as file:
    file.write("\n".join(lines) + "\n")
view("OK", f"{verdict.split(' ', 2)[1]}, idle {idle['cells']:.3f} mW against {busy['cells']:.3f} mW at full load "
     f"({100.0 * idle['cells'] / busy['cells']:.1f}%), from make check-idle_power")
