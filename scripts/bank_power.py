#!/usr/bin/env python3
"""Bank power by pin class, and the power expected with the bank clocks gated by their enables.

usage: bank_power.py SIGNOFF_DIR [--macro-mw 1.2] [--spine-mw MW]

SIGNOFF_DIR is a lane sign-off folder with power/instances.tsv, power/macro0.lib and
activity/activity.tcl.  Exits 1 on anything it can't read.
"""

import argparse
import re
import sys
from pathlib import Path

CLOCK_PINS = {"rclk": "ren_in", "wclk": "wen_in"}


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for line in path.read_text().splitlines():
        match = pattern.match(line)
        if match:
            name = match.group(1).replace("\\", "")
            activity[name] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"no activity in {path}")
    return activity


def read_pin_energy(path):
    # rise and fall energy of each macro pin, first value of its table, in pJ
    text = path.read_text()
    energy = {}
    for match in re.finditer(r"pin\((\w+)\)\s*\{", text):
        start = match.end()
        end = text.find("pin(", start)
        body = text[start:end if end > 0 else len(text)]
        rise = re.search(r"rise_power\([^)]*\)\s*\{[^}]*values\s*\(\s*\"([-\d.e]+)", body)
        fall = re.search(r"fall_power\([^)]*\)\s*\{[^}]*values\s*\(\s*\"([-\d.e]+)", body)
        if rise and fall:
            energy[match.group(1)] = (float(rise.group(1)), float(fall.group(1)))
    unit = re.search(r'leakage_power_unit\s*:\s*"?(\d+)(\w+)"?', text)
    if "rclk" not in energy or "wclk" not in energy:
        fail(f"no clock pin energy in {path}")
    return energy


def bus_class(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_dir", type=Path)
    parser.add_argument("--macro-mw", type=float, default=1.2)
    parser.add_argument("--spine-mw", type=float)
    args = parser.parse_args()

    power_dir = args.signoff_dir / "power"
    table = power_dir / "instances.tsv"
    library = power_dir / "macro0.lib"
    activity_file = args.signoff_dir / "activity" / "activity.tcl"
    for path in (table, library, activity_file):
        if not path.is_file():
            fail(f"missing {path}")

    activity = read_activity(activity_file)
    energy = read_pin_energy(library)

    total_w = 0.0
    banks = {}
    for line in table.read_text().splitlines()[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"unparsed line in {table}: {line!r}")
        total_w += float(fields[5])
        if fields[1] == "fakeregfile_64x64":
            banks[fields[0]] = [float(value) for value in fields[2:]]
    if len(banks) != 4:
        fail(f"expected 4 banks in {table}, found {len(banks)}")
    total_mw = total_w * 1e3 + 4 * args.macro_mw

    clock_rate = activity.get("clk", (None,))[0]
    if clock_rate is None:
        fail("no activity on the clk port")
    frequency = clock_rate / 2

    print(f"lane power from instances.tsv plus {args.macro_mw} mW a bank: {total_mw:.3f} mW")
    print(f"clk {frequency / 1e6:.1f} MHz\n")
    print("bank\tpin class\ttransitions/us\tduty\tpower_uW")
    saving_mw = 0.0
    for bank, (internal, switching, leakage, _) in sorted(banks.items()):
        classes = {}
        for name, (density, duty) in activity.items():
            if not name.startswith(bank + "."):
                continue
            pin = name[len(bank) + 1:]
            rise, fall = energy.get(bus_class(pin), energy.get(pin, (0.0, 0.0)))
            watts = density / 2 * (rise + fall) * 1e-12
            entry = classes.setdefault(bus_class(pin), [0.0, 0.0, duty, 0])
            entry[0] += density
            entry[1] += watts
            entry[3] += 1
        for pin_class, (density, watts, duty, count) in sorted(classes.items()):
            print(f"{bank}\t{pin_class} ({count})\t{density / 1e6:.1f}\t{duty:.4f}\t{watts * 1e6:.1f}")
        pin_sum_mw = sum(entry[1] for entry in classes.values()) * 1e3
        print(f"{bank}\tinternal by pins {pin_sum_mw:.4f} mW, by the power run {internal * 1e3:.4f} mW, "
              f"leakage {leakage * 1e3:.4f} mW, added {args.macro_mw} mW")
        if abs(pin_sum_mw - internal * 1e3) > 0.01 * internal * 1e3:
            fail(f"{bank}: pin energies do not add up to the power run's internal power")

        for clock_pin, enable_pin in CLOCK_PINS.items():
            density = classes[clock_pin][0]
            enable_duty = activity[f"{bank}.{enable_pin}"][1]
            gated_density = 2 * frequency * enable_duty
            rise, fall = energy[clock_pin]
            now = density / 2 * (rise + fall) * 1e-9
            gated = min(gated_density, density) / 2 * (rise + fall) * 1e-9
            saving_mw += now - gated
            print(f"{bank}\t{clock_pin} gated by {enable_pin} (duty {enable_duty:.4f}): "
                  f"{now:.4f} -> {gated:.4f} mW")
        print()

    expected = total_mw - saving_mw
    print(f"bank clock pins save {saving_mw:.3f} mW; expected lane power {expected:.3f} mW "
          f"(the added gates' own power not counted)")
    if args.spine_mw is not None:
        print(f"expected top power {4 * expected + args.spine_mw:.3f} mW with the spine at {args.spine_mw:.3f} mW")


if __name__ == "__main__":
    main()
