#!/usr/bin/env python3
"""Hold a placed partition DEF and the flow settings to the floorplan and scan targets."""

import argparse
import re
import sys

UTILIZATION = 54.0
UTILIZATION_TOLERANCE = 1.5
CHAIN_COUNT = 12
CHAIN_LIMIT = 500
TOP_LAYER = 5
MACRO_ORDER = [
    ("fakeregfile_128x64", "FN"),
    ("fakeregfile_128x64", "N"),
    ("fakeram7_256x32", "FN"),
    ("fakeregfile_64x64", "FN"),
    ("fakeregfile_64x64", "N"),
]
WEST = re.compile(r"^(bc_in_|rc_out_|nxi_)")
EAST = re.compile(r"^(bc_out_|rc_in_|nxo_)")
SOUTH = re.compile(r"^(clk|rst_n|part_id|scan_en|scan_in|scan_out)\b")


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[:1] == ["CLASS"]:
                    classes[macro] = " ".join(words[1:]).rstrip(" ;")
    return sizes, classes


def statements(text, section):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [" ".join(part.split()) for part in match.group(1).split(";") if part.strip()]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
        x, y, count, _, step, _ = (int(value) for value in match.groups())
        rows.append((x / units, y / units, (x + count * step) / units))
    components = {}
    for statement in statements(text, "COMPONENTS"):
        match = re.match(r"- (\S+) (\S+)(.*)", statement)
        name, master, rest = match.groups()
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", rest)
        halo = re.search(r"\+ HALO (\S+) (\S+) (\S+) (\S+)", rest)
        components[name] = {
            "master": master,
            "place": (int(place.group(1)) / units, int(place.group(2)) / units, place.group(3)) if place else None,
            "halo": [int(value) / units for value in halo.groups()] if halo else None,
        }
    pins = {}
    for statement in statements(text, "PINS"):
        name = statement.split()[1]
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", statement)
        pins[name] = {
            "layer": layer.group(1) if layer else None,
            "place": (int(place.group(1)) / units, int(place.group(2)) / units) if place else None,
        }
    nets = {}
    for statement in statements(text, "NETS"):
        name = statement.split()[1]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", statement)
    special_layers = set(re.findall(r"\+ (?:ROUTED|FIXED|SHIELD) (M\d+)|NEW (M\d+)", "\n".join(statements(text, "SPECIALNETS"))))
    special_layers = {layer for pair in special_layers for layer in pair if layer}
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets, "special_layers": special_layers}


def layer_number(layer):
    return int(layer[1:]) if layer and re.match(r"^M\d+$", layer) else 99


def check_utilization(design, sizes, classes, failures):
    rows = design["rows"]
    core = (min(row[0] for row in rows), min(row[1] for row in rows), max(row[2] for row in rows), max(row[1] for row in rows) + 0.27)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area = 0.0
    for component in design["components"].values():
        master = component["master"]
        if master.startswith(("FILLER", "DECAP")):
            continue
        width, height = sizes[master]
        area += width * height
    utilization = 100 * area / core_area
    print("utilization %.2f%% (%.1f of %.1f um2)" % (utilization, area, core_area))
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        failures.append("utilization %.2f%% is not within %.1f of %.1f%%" % (utilization, UTILIZATION_TOLERANCE, UTILIZATION))
    return core


def check_macros(design, sizes, core, failures):
    macros = sorted(
        (component["place"][0], name, component)
        for name, component in design["components"].items()
        if component["master"] in {master for master, _ in MACRO_ORDER}
    )
    found = [(component["master"], component["place"][2]) for _, _, component in macros]
    print("macros west to east: " + ", ".join("%s %s" % pair for pair in found))
    if found != MACRO_ORDER:
        failures.append("macro order or orientation %s, expected %s" % (found, MACRO_ORDER))
    for _, name, component in macros:
        width, height = sizes[component["master"]]
        top = component["place"][1] + height
        if core[3] - top > 0.1:
            failures.append("%s is %.2f um below the north edge of the core" % (name, core[3] - top))
        halo = component["halo"]
        if not halo or min(halo) <= 0:
            failures.append("%s has no halo on every side" % name)
            continue
        left = component["place"][0] - halo[0]
        right = component["place"][0] + width + halo[2]
        bottom = component["place"][1] - halo[1]
        for other, placed in design["components"].items():
            place = placed["place"]
            if placed["master"].startswith("TAPCELL") or placed["master"] not in sizes or not place:
                continue
            if placed["master"] in {master for master, _ in MACRO_ORDER}:
                continue
            other_width, other_height = sizes[placed["master"]]
            if place[0] < right and place[0] + other_width > left and place[1] < top and place[1] + other_height > bottom:
                failures.append("%s lies in the keep-out of %s" % (other, name))
                break


def check_pins(design, failures):
    width = design["die"][2]
    west = {}
    east = {}
    south = {}
    for name, pin in design["pins"].items():
        if name in ("VDD", "VSS"):
            if layer_number(pin["layer"]) > TOP_LAYER:
                failures.append("supply pin %s on %s" % (name, pin["layer"]))
            continue
        if layer_number(pin["layer"]) > TOP_LAYER:
            failures.append("pin %s on %s, above M%d" % (name, pin["layer"], TOP_LAYER))
        if not pin["place"]:
            failures.append("pin %s is not placed" % name)
            continue
        x, y = pin["place"]
        if WEST.match(name):
            west[name] = y
            if x > 0.5:
                failures.append("%s is not on the west edge" % name)
        elif EAST.match(name):
            east[name] = y
            if x < width - 0.5:
                failures.append("%s is not on the east edge" % name)
        elif SOUTH.match(name):
            south[name] = x
            if y > 0.5:
                failures.append("%s is not on the south edge" % name)
        else:
            failures.append("pin %s belongs to no edge" % name)
    if sorted(round(y, 3) for y in west.values()) != sorted(round(y, 3) for y in east.values()):
        failures.append("west and east pins are not at the same heights")
    mirrored = sorted(round(width - x, 3) for x in south.values())
    if sorted(round(x, 3) for x in south.values()) != mirrored:
        failures.append("south pins are not symmetric about the centre line")
    if "clk" in south and abs(south["clk"] - width / 2) > 0.05:
        failures.append("clk is %.3f um from the midpoint of the south edge" % (south["clk"] - width / 2))
    print("pins: %d west, %d east, %d south" % (len(west), len(east), len(south)))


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

    # repairs may put buffers between a flop and the next scan input
    def next_flop(net):
        nets = [net]
        found = []
        while nets and not found:
            net = nets.pop()
            found = si_on.get(net, [])
            nets += [output_of[buffer] for buffer in buffers_on.get(net, []) if buffer in output_of]
        return found

    def reaches(net, end):
        nets = [net]
        while nets:
            net = nets.pop()
            if net == end:
                return True
            nets += [output_of[buffer] for buffer in buffers_on.get(net, []) if buffer in output_of]
        return False

    flops = {name for name, component in components.items() if component["master"].startswith("SDFH")}
    seen = set()
    lengths = []
    chain = 0
    while "scan_in[%d]" % chain in net_of_port:
        net = net_of_port["scan_in[%d]" % chain]
        end = net_of_port.get("scan_out[%d]" % chain)
        length = 0
        last = None
        while True:
            loads = next_flop(net)
            if len(loads) != 1:
                break
            last = loads[0]
            if last in seen:
                failures.append("chain %d loops at %s" % (chain, last))
                break
            seen.add(last)
            length += 1
            net = driver_of.get(last)
        if length == 0 or not reaches(net, end):
            failures.append("chain %d does not reach scan_out[%d]" % (chain, chain))
        if last and re.search("sync", last, re.I):
            failures.append("chain %d ends on %s, a synchroniser stage" % (chain, last))
        lengths.append(length)
        chain += 1
    print("chains: %d, lengths %s" % (len(lengths), lengths))
    if len(lengths) != CHAIN_COUNT:
        failures.append("%d chains, expected %d" % (len(lengths), CHAIN_COUNT))
    if lengths and max(lengths) > CHAIN_LIMIT:
        failures.append("a chain holds %d flops, over %d" % (max(lengths), CHAIN_LIMIT))
    if flops - seen:
        failures.append("%d scan flops are on no chain, such as %s" % (len(flops - seen), sorted(flops - seen)[0]))
    plain = [name for name, component in design["components"].items() if re.match(r"^(DFF|DHL|DLL)", component["master"])]
    if plain:
        failures.append("%d flops without scan, such as %s" % (len(plain), plain[0]))


def check_settings(settings, design, failures):
    with open(settings) as handle:
        text = handle.read()
    layers = re.findall(r"set_routing_layers\s+-signal\s+M(\d+)-M(\d+)(?:\s+-clock\s+M(\d+)-M(\d+))?", text)
    if not layers:
        failures.append("%s sets no routing layers" % settings)
    for group in layers:
        if max(int(value) for value in group if value) > TOP_LAYER:
            failures.append("routing layers %s reach above M%d" % (group, TOP_LAYER))
    for layer in design["special_layers"]:
        if layer_number(layer) > TOP_LAYER:
            failures.append("supply wires on %s" % layer)
    print("routing layers: %s, supply layers %s" % (layers, sorted(design["special_layers"])))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", required=True)
    arguments = parser.parse_args()

    sizes, classes = read_lef_sizes(arguments.lef)
    design = read_def(arguments.def_file)
    failures = []
    core = check_utilization(design, sizes, classes, failures)
    check_macros(design, sizes, core, failures)
    check_pins(design, failures)
    check_chains(design, failures)
    check_settings(arguments.settings, design, failures)
    for failure in failures:
        print("FAIL " + failure)
    print("floorplan check: %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
