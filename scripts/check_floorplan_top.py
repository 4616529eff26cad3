#!/usr/bin/env python3
"""Hold a placed top DEF to the floorplan and scan targets of the top level."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_def, read_lef_sizes  # noqa: E402

PARTITIONS = [("u_corr0", "FN"), ("u_corr1", "FN"), ("u_corr2", "N"), ("u_corr3", "N")]
CENTRE_MACROS = ("fakeram_256x128", "fakeram7_256x32")
CHANNEL_LIMIT = 12.0
ASPECT = 5.0
ASPECT_TOLERANCE = 0.01
CHAIN_COUNT = 8
CHAIN_LIMIT = 500


def box(component, sizes):
    x, y, orient = component["place"]
    width, height = sizes[component["master"]]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def check_partitions(design, sizes, failures):
    components = design["components"]
    placed = sorted((component["place"][0], name) for name, component in components.items() if component["master"] == "corr_part")
    found = [(name, components[name]["place"][2]) for _, name in placed]
    print("partitions west to east: " + ", ".join("%s %s" % pair for pair in found))
    if found != PARTITIONS:
        failures.append("partition order or orientation %s, expected %s" % (found, PARTITIONS))
        return None
    boxes = [box(components[name], sizes) for name, _ in PARTITIONS]
    if len({round(bottom, 3) for _, bottom, _, _ in boxes}) != 1:
        failures.append("partitions are not in one row")
    for west, east, label in ((0, 1, "west"), (2, 3, "east")):
        channel = boxes[east][0] - boxes[west][2]
        print("%s channel %.2f um" % (label, channel))
        if not 0 < channel <= CHANNEL_LIMIT:
            failures.append("%s channel is %.2f um, outside (0, %.1f]" % (label, channel, CHANNEL_LIMIT))
    centre = (boxes[1][2], boxes[2][0])
    print("centre region %.2f um wide" % (centre[1] - centre[0]))
    for name, component in components.items():
        if component["master"] in CENTRE_MACROS:
            left, _, right, _ = box(component, sizes)
            if left < centre[0] or right > centre[1]:
                failures.append("%s (%s) is outside the centre region" % (name, component["master"]))
    return centre


def check_outline(design, failures):
    _, _, width, height = design["die"]
    print("die %.3f x %.3f um, aspect %.3f" % (width, height, width / height))
    if abs(width / height - ASPECT) > ASPECT * ASPECT_TOLERANCE:
        failures.append("die aspect %.3f, expected %.1f" % (width / height, ASPECT))
    clock = design["pins"].get("clk")
    if not clock or not clock["place"]:
        failures.append("clk has no pin")
    elif clock["place"][1] > 0.5 or abs(clock["place"][0] - width / 2) > 0.5:
        failures.append("clk is not at the middle of the south edge")


def check_pins(design, table, failures):
    released = {}
    with open(table) as stream:
        for line in stream:
            if line.startswith("#") or not line.strip():
                continue
            name, layer, x, y = line.split()[:4]
            released[name] = (layer, float(x), float(y))
    placed = {name: pin for name, pin in design["pins"].items() if name not in ("VDD", "VSS")}
    moved = [name for name, (layer, x, y) in released.items()
             if name not in placed or not placed[name]["place"] or placed[name]["layer"] != layer
             or abs(placed[name]["place"][0] - x) > 0.001 or abs(placed[name]["place"][1] - y) > 0.001]
    extra = sorted(set(placed) - set(released))
    print("pins: %d of %d as released" % (len(released) - len(moved), len(released)))
    if moved:
        failures.append("%d pins not as released, such as %s" % (len(moved), sorted(moved)[:3]))
    if extra:
        failures.append("%d pins that the release does not have, such as %s" % (len(extra), extra[:3]))


def check_chains(design, failures):
    components = design["components"]
    driver_of = {}
    si_on = {}
    buffers_on = {}
    output_of = {}
    net_of_port = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                net_of_port[pin] = net
                continue
            master = components[instance]["master"]
            if pin == "QN" and master.startswith("SDFH"):
                driver_of[instance] = net
            elif pin == "SI":
                si_on.setdefault(net, []).append(instance)
            elif re.match(r"^(BUF|INV|HB|AND2)", master):
                if pin == "A":
                    buffers_on.setdefault(net, []).append(instance)
                elif pin == "Y":
                    output_of[instance] = net

    # repairs may put buffers on the links and at the ports
    def through_buffers(net):
        nets = [net]
        found = []
        while nets:
            net = nets.pop()
            found.append(net)
            nets += [output_of[buffer] for buffer in buffers_on.get(net, []) if buffer in output_of]
        return found

    flops = {name for name, component in components.items() if component["master"].startswith("SDFH")}
    seen = set()
    lengths = []
    for chain in range(CHAIN_COUNT):
        net = net_of_port.get("scan_in[%d]" % chain)
        end = net_of_port.get("scan_out[%d]" % chain)
        length = 0
        while net:
            loads = [flop for reached in through_buffers(net) for flop in si_on.get(reached, [])]
            if len(loads) != 1 or loads[0] in seen:
                break
            seen.add(loads[0])
            length += 1
            net = driver_of.get(loads[0])
        if length == 0 or not net or end not in through_buffers(net):
            failures.append("chain %d does not reach scan_out[%d]" % (chain, chain))
        lengths.append(length)
    print("top chains: %s" % lengths)
    if max(lengths) > CHAIN_LIMIT:
        failures.append("a chain holds %d flops, over %d" % (max(lengths), CHAIN_LIMIT))
    if flops - seen:
        failures.append("%d scan flops are on no chain, such as %s" % (len(flops - seen), sorted(flops - seen)[0]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--pins", required=True, help="table of the released pins")
    arguments = parser.parse_args()
    sizes, _ = read_lef_sizes(arguments.lef)
    design = read_def(arguments.def_file)
    failures = []
    check_outline(design, failures)
    check_partitions(design, sizes, failures)
    check_pins(design, arguments.pins, failures)
    check_chains(design, failures)
    for failure in failures:
        print("FAIL " + failure)
    print("floorplan check %s" % ("failed" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
