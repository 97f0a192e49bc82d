import argparse
import re
import subprocess
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--notes", default="doc/release.rst")
parser.add_argument("--release", default="1.2")
parser.add_argument("files", nargs="+")
arguments = parser.parse_args()


def fail(text):
    print(f"base_digests FAIL {text}")
    sys.exit(1)


# the release's section of the notes
try:
    lines = Path(arguments.notes).read_text().splitlines()
except OSError as error:
    fail(f"can't read {arguments.notes}: {error}")

title = f"Release {arguments.release}"
starts = [index for index in range(len(lines) - 1)
          if lines[index].strip() == title and re.fullmatch(r"-{3,}", lines[index + 1].strip())]
if len(starts) != 1:
    fail(f"{len(starts)} sections titled {title} in {arguments.notes}")
end = len(lines)
for index in range(starts[0] + 2, len(lines) - 1):
    if lines[index].strip() and re.fullmatch(r"-{3,}", lines[index + 1].strip()):
        end = index
        break
section = lines[starts[0] + 2:end]


# list tables of the section as rows of cells, with their first line number
def list_tables(section_lines, offset):
    tables = []
    index = 0
    while index < len(section_lines):
        if not section_lines[index].startswith(".. list-table::"):
            index += 1
            continue
        first = offset + index
        rows = []
        index += 1
        while index < len(section_lines) and (not section_lines[index].strip() or section_lines[index][0].isspace()):
            text = section_lines[index].strip()
            index += 1
            if not text or text.startswith(":"):
                continue
            found = re.fullmatch(r"(\* )?-(?: (.*))?", text)
            if not found or (not rows and not found.group(1)):
                fail(f"{arguments.notes} line {offset + index - 1}: can't parse '{text}' in the table at line {first}")
            if found.group(1):
                rows.append([])
            rows[-1].append((found.group(2) or "").strip().strip("`"))
        tables.append((first, rows))
    return tables


tables = [(first, rows) for first, rows in list_tables(section, starts[0] + 3) if rows and rows[0] == ["file", "digest"]]
if len(tables) != 1:
    fail(f"{len(tables)} tables of file and digest in the section {title} of {arguments.notes}")
first, rows = tables[0]
released = {}
for row in rows[1:]:
    if len(row) != 2 or not re.fullmatch(r"[0-9a-f]{64}", row[1]) or not row[0]:
        fail(f"{arguments.notes}: can't parse the row {row} of the digest table at line {first}")
    released[row[0]] = row[1]
if not released:
    fail(f"the digest table at line {first} of {arguments.notes} is empty")

# A file is matched to the table entry that its path ends with, so the same entry serves a build folder elsewhere.
failures = 0
digest_script = Path(__file__).with_name("layout_digest.py")
for name in arguments.files:
    parts = Path(name).parts
    entries = [entry for entry in released if parts[-len(Path(entry).parts):] == Path(entry).parts]
    if len(entries) != 1:
        print(f"base_digests FAIL {name}: matches {len(entries)} entries of the release {arguments.release} table")
        failures += 1
        continue
    entry = entries[0]
    run = subprocess.run([sys.executable, str(digest_script), name], capture_output=True, text=True)
    found = re.fullmatch(r"([0-9a-f]{64})  (.*)", run.stdout.strip())
    if run.returncode != 0 or not found:
        last = (run.stdout + run.stderr).strip().splitlines()
        print(f"base_digests FAIL {name}: no digest, exit status {run.returncode}, {last[-1] if last else 'no output'}")
        failures += 1
    elif found.group(1) != released[entry]:
        print(f"base_digests FAIL {name}: {found.group(1)}, release {arguments.release} gives {released[entry]} "
              f"for {entry}")
        failures += 1
    else:
        print(f"base_digests PASS {name}: {found.group(1)[:16]}... as release {arguments.release} gives for {entry}")
sys.exit(1 if failures else 0)
