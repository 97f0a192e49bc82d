import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))
import store_pointer

# The top netlist with one next-state input of copy 7 bit 0 (shown_q[21]) moved onto the same signal of
# copy 8 bit 0 (shown_q[24]), so that copy 8 drives copy 7's rotation.
netlist, lefs = sys.argv[1], sys.argv[2:]
directions, blocks = store_pointer.read_lef(lefs)
ports, instances = store_pointer.read_netlist(netlist)
design = store_pointer.Design(ports, instances, directions, blocks)


def register(index):
    names = [name for name in instances if re.match(rf"\\?u_spine\.u_store\.shown_q\[{index}\]", name)]
    if len(names) != 1:
        sys.exit(f"{len(names)} registers shown_q[{index}] in {netlist}")
    return names[0]


def signal_nets(index):
    pins = instances[register(index)][1]
    output = pins.get("QN") or pins.get("Q")
    return design.spread(output)


source, target = signal_nets(21), signal_nets(24)
choice = None
for depth, net in enumerate(source):
    for load, pin in design.loads[net]:
        if design.is_repeater(load) or load in design.sequential or design.store_bits(load)[0]:
            continue
        if depth < len(target):
            choice = (load, pin, net, target[depth])
            break
    if choice:
        break
if choice is None:
    sys.exit(f"no next-state input of shown_q[21] in {netlist}")
load, pin, old, new = choice

with open(netlist) as file:
    text = file.read()
match = re.search(r"\n( *\S+ +" + re.escape(load) + r" +\([^;]*\);)", text)
changed = match.group(1).replace(f".{pin}({old})", f".{pin}({new})")
if changed == match.group(1):
    sys.exit(f"no pin {pin} on {old} in {load}")
sys.stderr.write(f"{load} pin {pin} moved from {old} (shown_q[21]) to {new} (shown_q[24])\n")
sys.stdout.write(text[:match.start(1)] + changed + text[match.end(1):])
