import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("base")
parser.add_argument("changed")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()


# each net's statement in the NETS section, pins and wiring as written
def nets(path):
    found = {}
    inside = False
    name = None
    lines = []
    with open(path) as file:
        for line in file:
            if line.startswith("NETS "):
                inside = True
                continue
            if inside and line.startswith("END NETS"):
                break
            if not inside:
                continue
            stripped = line.strip()
            if stripped.startswith("- ") and name is None:
                name = stripped.split()[1]
                lines = [stripped]
            elif name is not None:
                lines.append(stripped)
            if name is not None and stripped.endswith(";"):
                found[name] = "\n".join(lines)
                name = None
    if not found:
        sys.exit(f"routed_nets_diff: no NETS section in {path}")
    return found


base = nets(arguments.base)
changed = nets(arguments.changed)
differ = sorted(name for name in changed if base.get(name) != changed[name])
removed = sorted(set(base) - set(changed))
with open(arguments.out, "w") as file:
    file.write("\n".join(differ) + "\n")
print(f"routed nets: {len(differ)} of {len(changed)} differ from the base ({len(set(changed) - set(base))} new), "
      f"{len(removed)} of the base's are gone")
