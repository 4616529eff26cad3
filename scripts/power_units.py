#!/usr/bin/env python3
"""Power of one level by group and by unit, from the sign-off's power/instances.tsv."""

import argparse
import re
import sys

FLOP = re.compile(r"^(SDF|DFF|DHL|DLL)")
GATE = re.compile(r"^ICG")
NO_POWER = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def unit_of(instance, depth):
    parts = re.split(r"\.", instance)
    if len(parts) == 1:
        return "(level)"
    name = parts[0]
    if depth > 1 and name == "u_fft256" and len(parts) > 2:
        name = ".".join(parts[:2])
    return name


def read(path, depth):
    groups = {}
    units = {}
    total = 0.0
    rows = 0
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            sys.exit(f"{path}: not an instance power table")
        column = header.index("total_w")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"{path}: line not understood: {line.strip()}")
            instance, cell = fields[0], fields[1]
            watts = float(fields[column])
            rows += 1
            total += watts
            if NO_POWER.match(cell):
                group = "fill and taps"
            elif not cell.endswith(("_R", "_L", "_SL")):
                group = "macros"
            elif FLOP.match(cell):
                group = "registers"
            elif GATE.match(cell):
                group = "clock gates"
            elif instance.startswith("clk"):
                group = "clock tree"
            else:
                group = "other cells"
            groups[group] = groups.get(group, 0.0) + watts
            if group in ("registers", "macros", "clock gates"):
                key = (unit_of(instance, depth), group)
                count, power = units.get(key, (0, 0.0))
                units[key] = (count + 1, power + watts)
    if rows == 0:
        sys.exit(f"{path}: no instances")
    return total, groups, units


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--depth", type=int, default=2, help="2 splits the FFT into its stage pairs")
    args = parser.parse_args()
    total, groups, units = read(args.instances, args.depth)
    print(f"total {total * 1e3:.2f} mW (without the macros' added power)")
    print()
    print("| Group | mW |")
    print("|---|---|")
    for group in sorted(groups, key=lambda name: -groups[name]):
        print(f"| {group} | {groups[group] * 1e3:.2f} |")
    print()
    print("| Unit | Kind | Instances | mW |")
    print("|---|---|---|---|")
    for (unit, group), (count, power) in sorted(units.items(), key=lambda item: -item[1][1]):
        print(f"| {unit} | {group} | {count} | {power * 1e3:.3f} |")


if __name__ == "__main__":
    main()
