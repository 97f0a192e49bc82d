import argparse
import collections
import re
import sys

SLICES = 16
ENTRIES = 3
SLICE_BITS = 256 // SLICES
REGISTER = re.compile(r"^\\?u_spine\.u_store\.shown_q\[(\d+)\]")
# Buffers, inverters and hold cells pass the pointer on unchanged or inverted.
REPEATER = re.compile(r"^(BUF|INV|HB)[A-Za-z0-9]*_ASAP7_75t_(R|L|SL)$")
STORE_PORT = re.compile(r"^lsu_st_data\[(\d+)\]$")
SCAN_PORT = re.compile(r"^scan_out\[\d+\]$|^scan_out$")


class NetlistError(Exception):
    pass


def read_lef(paths):
    directions, blocks = {}, set()
    for path in paths:
        master = pin = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    master = words[1]
                    directions[master] = {}
                elif words[0] == "CLASS" and master and pin is None and len(words) > 1 and words[1].startswith("BLOCK"):
                    blocks.add(master)
                elif words[0] == "PIN" and master and len(words) > 1:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1].rstrip(";").upper()
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = pin = None
    return directions, blocks


def split_nets(text):
    text = text.strip()
    if text.startswith("{"):
        if not text.endswith("}"):
            raise NetlistError(f"unparsed connection {text[:60]}")
        return [part.strip() for part in text[1:-1].split(",")]
    return [text]


def read_netlist(path):
    with open(path) as file:
        text = file.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = re.findall(r"^\s*module\s+(\S+)", text, flags=re.M)
    if len(modules) != 1:
        raise NetlistError(f"{len(modules)} modules in {path}, expected the top alone")
    header_end = text.index(";")
    ports = {}
    instances = {}
    for statement in text[header_end + 1:].split(";"):
        statement = " ".join(statement.split())
        if not statement or statement == "endmodule":
            continue
        keyword = statement.split()[0]
        if keyword in ("input", "output", "inout"):
            match = re.match(r"(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?(.+)$", statement)
            if not match:
                raise NetlistError(f"unparsed declaration: {statement[:80]}")
            for name in match.group(4).split(","):
                name = name.strip()
                if match.group(2) is None:
                    ports[name] = keyword
                else:
                    high, low = int(match.group(2)), int(match.group(3))
                    for index in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{index}]"] = keyword
            continue
        if keyword in ("wire", "supply0", "supply1", "tri"):
            continue
        if keyword == "assign":
            raise NetlistError(f"assign statement, which this check does not follow: {statement[:80]}")
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement)
        if not match:
            raise NetlistError(f"unparsed statement: {statement[:80]}")
        master, name, body = match.groups()
        pins = {}
        for pin, connection in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body):
            nets = split_nets(connection)
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for index, net in enumerate(nets):
                    pins[f"{pin}[{len(nets) - 1 - index}]"] = net
        instances[name] = (master, pins)
    return ports, instances


class Design:
    def __init__(self, ports, instances, directions, blocks):
        self.ports = ports
        self.instances = instances
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        missing = sorted({master for master, _ in instances.values() if master not in directions})
        if missing:
            raise NetlistError(f"no LEF view of {', '.join(missing[:5])}")
        for name, (master, pins) in instances.items():
            for pin, net in pins.items():
                if not net or re.match(r"^\d+'[bh]", net):
                    continue
                direction = directions[master].get(pin, directions[master].get(re.sub(r"\[\d+\]$", "", pin)))
                if direction is None:
                    raise NetlistError(f"{name} ({master}) has no pin {pin} in its LEF view")
                if direction == "OUTPUT":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.sequential = {name for name, (master, pins) in instances.items() if "CLK" in pins or master in blocks}

    def is_repeater(self, name):
        master, pins = self.instances[name]
        return bool(REPEATER.match(master)) and len(pins) == 2

    def outputs(self, name):
        master, pins = self.instances[name]
        return [net for pin, net in pins.items() if (name, pin) == self.drivers.get(net)]

    def spread(self, net):
        # the nets that carry one signal through repeaters
        nets, queue = [net], [net]
        while queue:
            for load, _ in self.loads[queue.pop()]:
                if self.is_repeater(load):
                    for output in self.outputs(load):
                        if output not in nets:
                            nets.append(output)
                            queue.append(output)
        return nets

    def reach(self, name):
        # the ports and register pins that a cell drives through logic, and whether it drives a store port
        # bit through repeaters alone
        ends, direct, seen = set(), set(), set()
        queue = [(net, True) for net in self.outputs(name)]
        while queue:
            net, alone = queue.pop()
            if (net, alone) in seen:
                continue
            seen.add((net, alone))
            if net in self.ports:
                ends.add(net)
                if alone:
                    direct.add(net)
            for load, pin in self.loads[net]:
                if load in self.sequential:
                    ends.add(f"{load}/{pin}")
                    continue
                repeater = self.is_repeater(load)
                queue.extend((output, alone and repeater) for output in self.outputs(load))
        return ends, direct

    def store_bits(self, name):
        # the store port bits that a cell selects, if it drives nothing else
        ends, direct = self.reach(name)
        bits = set()
        for end in ends:
            match = STORE_PORT.match(end)
            if not match or self.ports.get(end) != "output":
                return set(), False
            bits.add(int(match.group(1)))
        return bits, bool(bits) and all(STORE_PORT.match(end) for end in direct) and len(direct) == len(ends)


def check(path, directions, blocks):
    ports, instances = read_netlist(path)
    design = Design(ports, instances, directions, blocks)
    faults = []
    merged = set()

    registers = {}
    for name in instances:
        match = REGISTER.match(name)
        if match:
            index = int(match.group(1))
            if index in registers:
                faults.append(f"shown_q[{index}] is found twice ({registers[index]} and {name})")
            registers[index] = name
    unknown = sorted(index for index in registers if index >= SLICES * ENTRIES)
    if unknown:
        faults.append(f"shown_q bits beyond the pointer's {SLICES * ENTRIES}: {unknown}")
    absent = [index for index in range(SLICES * ENTRIES) if index not in registers]
    for index in absent:
        faults.append(f"copy {index // ENTRIES} has no register for bit {index % ENTRIES} (shown_q[{index}])")

    for index, name in registers.items():
        pins = instances[name][1]
        for pin in ("D", "SI", "SE", "CLK"):
            if pin not in pins:
                faults.append(f"shown_q[{index}] ({instances[name][0]}) has no {pin} pin, so it is no scan register")

    copies = {copy: [registers[copy * ENTRIES + bit] for bit in range(ENTRIES) if copy * ENTRIES + bit in registers]
              for copy in range(SLICES)}
    register_copy = {name: index // ENTRIES for index, name in registers.items()}

    rows = []
    for copy in range(SLICES):
        counts = collections.Counter()
        selected, deep = set(), set()
        for name in copies[copy]:
            index = int(REGISTER.match(name).group(1))
            label = f"copy {copy} bit {index % ENTRIES} (shown_q[{index}])"
            outputs = [net for pin, net in instances[name][1].items() if pin in ("Q", "QN") and net]
            if not outputs:
                faults.append(f"{label} drives nothing")
            for output in outputs:
                for net in design.spread(output):
                    if net in ports:
                        if ports[net] == "output" and SCAN_PORT.match(net):
                            counts["scan"] += 1
                        else:
                            counts["other"] += 1
                            faults.append(f"{label} reaches the port {net}")
                    for load, pin in design.loads[net]:
                        if design.is_repeater(load):
                            continue
                        master = instances[load][0]
                        if load in register_copy and pin == "SI":
                            counts["scan"] += 1
                            continue
                        if pin == "SI" and load in design.sequential:
                            counts["scan"] += 1
                            continue
                        if master in blocks and pin.startswith("scan_in"):
                            counts["scan"] += 1
                            continue
                        if load in register_copy and pin == "D":
                            other = register_copy[load]
                            if other == copy:
                                counts["rotation"] += 1
                            else:
                                faults.append(f"{label} drives the D pin of copy {other}'s {load}")
                                merged.add((copy, other))
                            continue
                        bits, single = design.store_bits(load) if load not in design.sequential else (set(), False)
                        if bits:
                            slices = sorted({bit // SLICE_BITS for bit in bits})
                            if slices == [copy]:
                                counts["select"] += 1
                                selected.update(bits)
                                if not single:
                                    deep.update(bits)
                            else:
                                counts["other"] += 1
                                others = [other for other in slices if other != copy]
                                faults.append(f"{label} drives {load} ({master}.{pin}), a select of lsu_st_data"
                                              f"[{','.join(str(bit) for bit in sorted(bits))}] in slice {','.join(map(str, slices))}")
                                merged.update((copy, other) for other in others)
                            continue
                        ends = design.reach(load)[0] if load not in design.sequential else {f"{load}/{pin}"}
                        owners = sorted({register_copy[end.rsplit("/", 1)[0]] for end in ends
                                         if end.endswith("/D") and end.rsplit("/", 1)[0] in register_copy})
                        strays = sorted(end for end in ends if not (end.endswith("/D") and end.rsplit("/", 1)[0] in register_copy))
                        if owners == [copy] and not strays:
                            counts["rotation"] += 1
                        elif any(other != copy for other in owners):
                            counts["other"] += 1
                            faults.append(f"{label} drives {load} ({master}.{pin}), in the next-state logic of "
                                          f"cop{'y' if len(owners) == 1 else 'ies'} {','.join(map(str, owners))}")
                            merged.update((copy, other) for other in owners if other != copy)
                        else:
                            counts["other"] += 1
                            reached = ", ".join(strays[:3]) + (" and more" if len(strays) > 3 else "")
                            faults.append(f"{label} drives {load} ({master}.{pin}), which is neither a select, "
                                          f"next-state logic of its copy alone nor a scan input, and reaches {reached or 'nothing'}")
        expected = set(range(copy * SLICE_BITS, (copy + 1) * SLICE_BITS))
        if selected != expected and copies[copy]:
            missing = sorted(expected - selected)
            faults.append(f"copy {copy} selects no gate of lsu_st_data{missing}")
        rows.append((copy, len(copies[copy]), counts["select"], len(selected), len(deep), counts["rotation"],
                     counts["scan"], counts["other"]))

    # a copy whose register is gone and whose loads another copy's register has taken
    for copy in range(SLICES):
        gone = [bit for bit in range(ENTRIES) if copy * ENTRIES + bit not in registers]
        takers = sorted({taker for taker, other in merged if other == copy})
        if gone and takers:
            merged.update((taker, copy) for taker in takers)
    pairs = sorted({tuple(sorted(pair)) for pair in merged})
    return rows, faults, pairs, len(registers)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    try:
        directions, blocks = read_lef(arguments.lef)
    except OSError as error:
        print(f"store_pointer FAIL no cell views: {error}")
        return 1
    verdicts = []
    failed = False
    for path in arguments.netlists:
        try:
            rows, faults, pairs, count = check(path, directions, blocks)
        except (OSError, NetlistError, ValueError) as error:
            print(f"{path}: {error}")
            verdicts.append(f"{path} unreadable")
            failed = True
            continue
        print(f"{path}")
        print(f"{'copy':>4} {'registers':>9} {'selects':>7} {'bits':>4} {'2+ gates':>8} {'next state':>10} {'scan':>4} "
              f"{'other':>5}")
        for row in rows:
            print(f"{row[0]:>4} {row[1]:>9} {row[2]:>7} {row[3]:>4} {row[4]:>8} {row[5]:>10} {row[6]:>4} {row[7]:>5}")
        for fault in faults[:40]:
            print(f"  {fault}")
        if len(faults) > 40:
            print(f"  and {len(faults) - 40} more")
        if faults:
            failed = True
            text = f"{path} {len(faults)} faults"
            if pairs:
                text += ", merged copies " + " ".join(f"{a}+{b}" for a, b in pairs)
            verdicts.append(text)
        else:
            deep = sum(row[4] for row in rows)
            verdicts.append(f"{path} {count} registers in {SLICES} copies, each driving its own slice's selects, "
                            f"next state and scan path alone" + (f", {deep} bits selected through two gates or more" if deep else ""))
    print(f"store_pointer {'FAIL' if failed else 'PASS'} " + "; ".join(verdicts))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
