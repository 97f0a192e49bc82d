import argparse
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser(description="one shared initial state for two copies of a flat design on the solver's step")
parser.add_argument("input")
parser.add_argument("output")
parser.add_argument("--first", default="clean", help="instance name of the copy whose state is taken")
parser.add_argument("--second", default="mutant", help="instance name of the copy that starts from it")
parser.add_argument("--merge", action="store_true",
                    help="share every paired flop that --keep does not name, and assert that both copies load it alike")
parser.add_argument("--keep", default=None, help="file of flop names, one a line, that stay in both copies")
parser.add_argument("--names", default=None, help="file of the shared flops, with the number of each one's assertion")
arguments = parser.parse_args()

text = open(arguments.input).read()
if len(re.findall(r"^module ", text, re.M)) != 1:
    sys.exit(f"pair_initial_state: {arguments.input} must hold one flat module")
if re.search(r"^  cell \$(dff|adff|sdff|dffe|dlatch|aldff|dffsr)", text, re.M):
    sys.exit("pair_initial_state: flops on other clocks than the solver's step are left, run clk2fflogic first")

cell = re.compile(r"^  cell \$ff (\S+)\n    parameter \\WIDTH (\d+)\n    connect \\D (.*)\n    connect \\Q (.*)\n  end\n", re.M)
initial = {wire: value for value, wire in re.findall(r"^  attribute \\init (\S+)\n  wire (?:width \d+ )?(\S+)$", text, re.M)}
flops = list(cell.finditer(text))
edits = []
wires = ["  wire \\initial_pair_first\n"]
cells = ["  cell $initstate $initial_pair_state\n    connect \\Y \\initial_pair_first\n  end\n"]
driven = set()
spare = 0


def rename_output(match):
    # the flop drives a new wire, and its old output wire is driven by what the caller adds
    global spare
    raw = f"\\initial_pair_raw_{spare}"
    spare += 1
    wires.append(f"  wire width {match.group(2)} {raw}\n")
    edits.append((match.start(4), match.end(4), raw))
    driven.add(match.group(4).strip())
    return raw


def detach(match, source):
    rename_output(match)
    cells.append(f"  connect {match.group(4).strip()} {source}\n")


# samplers with a fixed initial value
# clk2fflogic gives each flop samplers of its clock, and each latch a sampler of its enable, all with the
# inactive level as their initial value. Two of them on one signal are the same flop, so one is kept.
fixed = {}
merged = 0
for match in flops:
    q = match.group(4).strip()
    if q not in initial or "x" in initial[q]:
        continue
    key = (match.group(3).strip(), initial[q], match.group(2))
    if key in fixed:
        detach(match, fixed[key])
        merged += 1
    else:
        fixed[key] = q

# flops that hold a copy's state, grouped by their name with the copy's name taken out
# A name that clk2fflogic gives carries numbers of its own, so twins are matched in order within a group.
tags = {copy: (f"\\{copy}.", f"${copy}.", f"\\{copy}_") for copy in (arguments.first, arguments.second)}


def copy_key(signal):
    for copy, copy_tags in tags.items():
        if any(tag in signal for tag in copy_tags):
            key = signal
            for tag in copy_tags:
                key = key.replace(tag, tag.replace(copy, "COPY"))
            return copy, re.sub(r"\$\d+(?=[#$]|$)", "", key)
    return None, None


# A flop that clk2fflogic makes of the clock gate's latch has no name of its own. Its state is held through
# the multiplexer that also takes its sampled input, which does have one, so it is grouped by that input.
second_input = {match.group(2).strip(): match.group(1).strip() for match in
                re.finditer(r"^  cell \$mux \S+\n    parameter \\WIDTH \d+\n    connect \\A .*\n    connect \\B (.*)\n"
                            r"    connect \\S .*\n    connect \\Y (.*)\n", text, re.M)}
groups = {arguments.first: defaultdict(list), arguments.second: defaultdict(list)}
outside = 0
for match in flops:
    q = match.group(4).strip()
    if q in driven:
        continue
    copy, key = copy_key(q)
    if copy is None and "peepopt" in q and match.group(3).strip() in second_input:
        copy, key = copy_key(second_input[match.group(3).strip()])
        key = key and f"held by {key}"
    if copy is None:
        outside += 1
    else:
        groups[copy][key].append(match)


def flop_name(q):
    return re.sub(r"\$\d+(?=[#$]|$)", "", q)


# A sampler with a fixed initial value that is left alone samples a signal of the harness for both copies.
representatives = set(fixed.values())
for copy in groups:
    for key in list(groups[copy]):
        other = groups[arguments.second if copy == arguments.first else arguments.first].get(key, [])
        if not other and all(match.group(4).strip() in representatives for match in groups[copy][key]):
            del groups[copy][key]

pairs = []
for key, firsts in groups[arguments.first].items():
    seconds = groups[arguments.second].get(key, [])
    if len(seconds) != len(firsts):
        sys.exit(f"pair_initial_state: {len(firsts)} flops {key} in {arguments.first} and {len(seconds)} in {arguments.second}")
    pairs += list(zip(firsts, seconds))
if sum(len(items) for items in groups[arguments.second].values()) != len(pairs):
    sys.exit(f"pair_initial_state: flops of {arguments.second} without a twin in {arguments.first}")
if not pairs:
    sys.exit("pair_initial_state: no flops in the copies")

# The second copy's flop is seen through a multiplexer that shows its twin in the first step. A shared flop
# shows its twin in every step instead, and an assertion compares the values that the two copies load into
# it, so the copies stay equal outside the kept flops as long as no assertion fails.
keep = set()
if arguments.keep:
    keep = {line.strip() for line in open(arguments.keep) if line.strip()}
names = {flop_name(first.group(4).strip()) for first, _ in pairs}
if keep - names:
    sys.exit(f"pair_initial_state: kept flops not in the design: {' '.join(sorted(keep - names))}")
asserted = []
for index, (first, second) in enumerate(pairs):
    q_first = first.group(4).strip()
    width = first.group(2)
    name = flop_name(q_first)
    if arguments.merge and name not in keep:
        detach(second, q_first)
        equal = f"\\shared_equal_{index}"
        wires.append(f"  wire {equal}\n")
        cells.append(f"  cell $eq $shared_eq_{index}\n    parameter \\A_SIGNED 0\n    parameter \\B_SIGNED 0\n"
                     f"    parameter \\A_WIDTH {width}\n    parameter \\B_WIDTH {width}\n    parameter \\Y_WIDTH 1\n"
                     f"    connect \\A {first.group(3).strip()}\n    connect \\B {second.group(3).strip()}\n    connect \\Y {equal}\n  end\n"
                     f"  cell $assert \\shared_{index}\n    connect \\A {equal}\n    connect \\EN 1'1\n  end\n")
        asserted.append((index, name))
    else:
        q_second = second.group(4).strip()
        raw = rename_output(second)
        cells.append(f"  cell $mux $initial_pair_mux_{index}\n    parameter \\WIDTH {width}\n    connect \\A {raw}\n"
                     f"    connect \\B {q_first}\n    connect \\S \\initial_pair_first\n    connect \\Y {q_second}\n  end\n")

for start, end, replacement in sorted(edits, reverse=True):
    text = text[:start] + replacement + text[end:]

# wires now driven by a connection or a multiplexer lose the initial value of their flop
text = re.sub(r"^  attribute \\init \S+\n(  wire (?:width \d+ )?(\S+)\n)",
              lambda match: match.group(1) if match.group(2) in driven else match.group(0), text, flags=re.M)

header = re.search(r"^module \S+\n", text, re.M)
text = text[:header.end()] + "".join(wires) + text[header.end():]
closing = text.rindex("\nend\n")
text = text[:closing + 1] + "".join(cells) + text[closing + 1:]
open(arguments.output, "w").write(text)
if arguments.names:
    open(arguments.names, "w").write("".join(f"shared_{index} {name}\n" for index, name in asserted))
print(f"pair_initial_state: {merged} samplers with a fixed initial value merged, {len(pairs)} flops paired, "
      f"{len(asserted)} of them shared, {outside} flops outside the copies")
