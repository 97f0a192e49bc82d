import sys

# aiger_property.py IN OUT N: the AIGER 1.9 file IN with its bad-state property N alone
source, target, kept = sys.argv[1], sys.argv[2], int(sys.argv[3])
with open(source, "rb") as file:
    header = file.readline().split()
    if header[0] != b"aig" or len(header) < 8:
        sys.exit(f"aiger_property: {source} is not a binary AIGER file with bad-state properties")
    counts = [int(field) for field in header[1:]]
    latches, outputs, bad = counts[2], counts[3], counts[5]
    if not 0 <= kept < bad:
        sys.exit(f"aiger_property: {source} has {bad} bad-state properties, not {kept + 1}")
    lines = [file.readline() for _ in range(latches + outputs)]
    properties = [file.readline() for _ in range(bad)]
    rest = file.read()
counts[5] = 1
with open(target, "wb") as file:
    file.write(b" ".join([b"aig"] + [str(count).encode() for count in counts]) + b"\n")
    file.writelines(lines)
    file.write(properties[kept])
    file.write(rest)
