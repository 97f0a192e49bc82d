import argparse
import csv
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--lane", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--lanes", type=int, default=4)
parser.add_argument("--lane-chains", type=int, default=5)
parser.add_argument("--top-chains", nargs="+", type=int, default=[20, 21, 22, 23, 24])
arguments = parser.parse_args()


def fail(text):
    print(f"scan_shift FAIL {text}")
    sys.exit(1)


# chain number to (length, last flop inverted) from a stitching report
def read_report(path):
    chains = {}
    try:
        with open(path) as file:
            rows = list(csv.DictReader(file, delimiter="\t"))
    except OSError:
        fail(f"missing {path}")
    if not rows or set(rows[0]) != {"chain", "position", "inverted", "instance"}:
        fail(f"{path} is not a chain report")
    for row in rows:
        chains.setdefault(int(row["chain"]), []).append((int(row["position"]), int(row["inverted"])))
    result = {}
    for chain, entries in chains.items():
        entries.sort()
        if [position for position, _ in entries] != list(range(len(entries))):
            fail(f"positions of chain {chain} in {path} are not 0 to {len(entries) - 1}")
        result[chain] = (len(entries), entries[-1][1])
    return result


lane = read_report(arguments.lane)
top = read_report(arguments.top)
if sorted(lane) != list(range(arguments.lane_chains)):
    fail(f"{arguments.lane} has chains {sorted(lane)}")
if sorted(top) != arguments.top_chains:
    fail(f"{arguments.top} has chains {sorted(top)}")

# Port bit 5L + n is chain n of lane L.
expected = {}
for index in range(arguments.lanes):
    for chain, entry in lane.items():
        expected[arguments.lane_chains * index + chain] = entry
expected.update(top)

# The port sees the last flop's QN, one more inversion than the bit that the flop holds.
print(" ".join(f"+length{chain}={length} +inverted{chain}={1 - last}" for chain, (length, last) in sorted(expected.items())))
