import sys

# A lane view without the setup_rising arc of scan_in[2]: the timing group that holds it is deleted.
pin, arc = 'pin("scan_in[2]")', "timing_type : setup_rising;"

lines = open(sys.argv[1]).read().split("\n")
start = next((index for index, line in enumerate(lines) if line.strip().startswith(pin)), None)
if start is None:
    sys.exit(f"no {pin} in {sys.argv[1]}")

depth, group = 0, None
for index in range(start, len(lines)):
    line = lines[index].strip()
    if line.startswith("timing()") and depth == 1:
        group = index
    if arc in line and group is not None:
        break
    depth += line.count("{") - line.count("}")
    if depth == 0 and index > start:
        sys.exit(f"no {arc} group in {pin}")
else:
    sys.exit(f"no {arc} group in {pin}")

level, end = 0, group
while True:
    level += lines[end].count("{") - lines[end].count("}")
    if level == 0:
        break
    end += 1
sys.stderr.write(f"lines {group + 1} to {end + 1} deleted: the {arc.split(' : ')[1].rstrip(';')} group of {pin}\n")
sys.stdout.write("\n".join(lines[:group] + lines[end + 1:]))
