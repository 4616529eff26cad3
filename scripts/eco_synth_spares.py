#!/usr/bin/env python3
"""Add the spare cells that the 2.1 change left unused to the resynthesized patched top."""

import argparse
import csv
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("synthesized", help="the patched top as synthesis wrote it")
parser.add_argument("reserved", help="the 2.0 top's netlist with its spare cells, as the reserve step wrote it")
parser.add_argument("used", help="spares_used.csv of the change")
parser.add_argument("map", help="the change's map, which names the flag's register")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

used = set()
with open(arguments.used) as handle:
    for row in csv.DictReader(handle):
        used.add(row["instance"])
with open(arguments.map) as handle:
    for line in handle:
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "connect" and fields[1].endswith("_flop"):
            used.add(fields[1])
if not used:
    sys.exit("no used spare cell listed")

with open(arguments.reserved) as handle:
    reserved = handle.read()
wires = re.findall(r"^\s*wire (spare_\w+);", reserved, re.M)
cells = re.findall(r"^\s*\w+ (spare_\w+) \(.*?\);\n", reserved, re.M | re.S)
statements = re.findall(r"^(\s*\w+ spare_\w+ \(.*?\);\n)", reserved, re.M | re.S)
if not statements or len(cells) != len(statements):
    sys.exit("%s: no spare cells read" % arguments.reserved)
missing = used - set(cells)
if missing:
    sys.exit("used spares not in %s: %s" % (arguments.reserved, " ".join(sorted(missing))))

# a used flop's QN net goes with it, and its cluster's tie net stays for the cells left
dropped_nets = {re.sub(r"_flop$", "_q", name) for name in used if name.endswith("_flop")}
kept = [statement for name, statement in zip(cells, statements) if name not in used]
kept_wires = [wire for wire in wires if wire not in dropped_nets]

with open(arguments.synthesized) as handle:
    synthesized = handle.read()
match = re.search(r"(module dd_tracker\b.*?)(\nendmodule)", synthesized, re.S)
if not match:
    sys.exit("%s: no module dd_tracker" % arguments.synthesized)
added = "".join(" wire %s;\n" % wire for wire in kept_wires) + "".join(kept)
with open(arguments.out, "w") as handle:
    handle.write(synthesized[:match.end(1)] + "\n" + added + synthesized[match.end(1):])
print("eco-synth: %d spare cells added, %d used by the change left out" % (len(kept), len(used)))
