import argparse
import glob
import os
import re
import sys

parser = argparse.ArgumentParser(description="Manifest of the hand-off: each file, its size and what read it back.")
parser.add_argument("--logs", required=True, help="folder whose *.log files hold the 'view' lines")
parser.add_argument("--out", required=True)
parser.add_argument("files", nargs="+")
args = parser.parse_args()

# view NAME OK|FAIL TEXT, from every session, script and copy of the hand-off
reads = {}
for log in sorted(glob.glob(os.path.join(args.logs, "*.log"))):
    with open(log, errors="replace") as file:
        for line in file:
            found = re.match(r"view (\S+) (OK|FAIL) (.*)", line.rstrip("\n"))
            if found:
                reads.setdefault(found.group(1), []).append((found.group(2), found.group(3)))


def size_of(path):
    size = os.path.getsize(path)
    for unit in ("B", "kB", "MB", "GB"):
        if size < 1000 or unit == "GB":
            return f"{size:.0f} {unit}" if unit == "B" else f"{size:.1f} {unit}"
        size /= 1000.0


rows = []
failed = 0
for path in args.files:
    name = os.path.basename(path)
    found = reads.get(name, [])
    if not os.path.isfile(path):
        failures = [text for state, text in found if state != "OK"]
        rows.append((name, "-", "FAIL", f"missing: {failures[0]}" if failures else "missing"))
        failed += 1
        continue
    failures = [text for state, text in found if state != "OK"]
    passes = [text for state, text in found if state == "OK"]
    if failures:
        rows.append((name, size_of(path), "FAIL", failures[0]))
        failed += 1
    elif not passes:
        rows.append((name, size_of(path), "FAIL", "not read back"))
        failed += 1
    else:
        for index, text in enumerate(passes):
            rows.append((name if index == 0 else "", size_of(path) if index == 0 else "", "OK", text))

width = max(len(row[0]) for row in rows)
lines = [f"{'file':<{width}}  {'size':>9}  {'state':<5}  read back by", ""]
lines += [f"{name:<{width}}  {size:>9}  {state:<5}  {text}" for name, size, state, text in rows]
lines += ["", f"{len(args.files) - failed} of {len(args.files)} files read back" + (f", {failed} failed" if failed else "")]
with open(args.out, "w") as file:
    file.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failed else 0)
