#!/usr/bin/env python3
"""Current of each bump in an IR run of the top, from the run's segment currents."""

import argparse
import csv
import json
import os
import re
import sys

from bump_sources import BUMP_PITCH, LAYER, NETS, PAD, bumps


def die_of(def_file):
    with open(def_file) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    return [int(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]


def segments(path):
    # (layer, x, y, layer, x, y, amperes) of every resistor of the net
    with open(path) as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if not header or len(header) != 7:
            sys.exit(f"{path}: not a table of segment currents")
        for row in rows:
            if len(row) != 7:
                sys.exit(f"{path}: unreadable row {row}")
            yield row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5]), abs(float(row[6]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="the sign-off run's folder, holding ir/NET.current.csv")
    parser.add_argument("def_file", help="the top's DEF, for the die")
    parser.add_argument("--volts", type=float, default=0.63)
    parser.add_argument("--power-mw", type=float, help="the power that the bumps must carry; default the run's own")
    args = parser.parse_args()
    if args.power_mw is None:
        report = os.path.join(args.run, "report.json")
        try:
            with open(report) as handle:
                args.power_mw = json.load(handle)["figures"]["power_mw"]
        except (OSError, KeyError, ValueError):
            sys.exit(f"{report}: no power figure")
    die = die_of(args.def_file)
    # a piece counts under the pad where its centre line lies within half a piece of the pad's edge
    reach_x = PAD / 2 + 0.23
    reach_y = PAD / 2
    expected = args.power_mw / 1000 / args.volts
    status = 0
    for net in NETS:
        path = os.path.join(args.run, "ir", f"{net}.current.csv")
        if not os.path.exists(path):
            sys.exit(f"missing {path}")
        places = [(x, y) for bump_net, x, y in bumps(die) if bump_net == net]
        carried = {place: 0.0 for place in places}
        for layer_a, xa, ya, layer_b, xb, yb, amperes in segments(path):
            for x, y in places:
                inside_a = layer_a == LAYER and abs(xa - x) <= reach_x and abs(ya - y) <= reach_y
                inside_b = layer_b == LAYER and abs(xb - x) <= reach_x and abs(yb - y) <= reach_y
                if inside_a != inside_b:
                    carried[(x, y)] += amperes
        total = sum(carried.values())
        for (x, y), amperes in carried.items():
            print(f"{net} bump ({x:.1f}, {y:.1f}) {amperes * 1000:.1f} mA")
        print(f"{net} total {total * 1000:.1f} mA, against {expected * 1000:.1f} mA at {args.power_mw:.1f} mW")
        # every source's current must leave through its pad's edge, or the table was read wrongly
        if abs(total - expected) > 0.01 * expected:
            print(f"{net}: the bumps carry {total * 1000:.1f} mA, not the run's {expected * 1000:.1f} mA")
            status = 1
    sys.exit(status)


main()
