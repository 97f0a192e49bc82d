import re
import sys

# The top netlist with copy 5 of the store pointer merged into copy 4: the register of bit 1 of copy 5
# (shown_q[16]) is taken out and its loads move to the net of bit 1 of copy 4 (shown_q[13]).
kept, removed = 13, 16
register = r"\\u_spine\.u_store\.shown_q\[{}\]\S*"

with open(sys.argv[1]) as file:
    text = file.read()


def statement(index):
    match = re.search(r"\n( *\S+ +" + register.format(index) + r" +\([^;]*\);\n)", text)
    if not match:
        sys.exit(f"no register shown_q[{index}] in {sys.argv[1]}")
    return match


def output_net(body):
    match = re.search(r"\.QN?\(([^()]+)\)", body)
    if not match:
        sys.exit(f"no Q or QN net in {body[:80]}")
    return match.group(1).strip()


gone = statement(removed)
target = output_net(statement(kept).group(1))
source = output_net(gone.group(1))
text = text[:gone.start(1)] + text[gone.end(1):]
text, moved = re.subn(r"\(" + re.escape(source) + r"\)", f"({target})", text)
if moved == 0:
    sys.exit(f"no load of {source}")
sys.stderr.write(f"shown_q[{removed}] taken out, {moved} loads of {source} moved to {target} of shown_q[{kept}]\n")
sys.stdout.write(text)
