#!/usr/bin/env python3
import argparse
import csv
import re
import sys

REACH_LIMIT = 15.0
CHAIN_LIMIT = 500
CHAIN_COUNT = {"corr_part": 12, "dd_tracker": 8}
CLUSTER = {
    "inv0": "INVx1", "inv1": "INVx1", "buf": "BUFx2", "nand0": "NAND2xp5", "nand1": "NAND2xp5",
    "nor0": "NOR2xp33", "nor1": "NOR2xp33", "aoi21": "AOI21xp5", "oai21": "OAI21xp5", "ao22": "AO22x1",
    "xor2": "XOR2xp5", "flop": "SDFHx1", "tie": "TIELOx1",
}
SPARE_VT = "_ASAP7_75t_L"
SPARE = re.compile(r"^spare_(\d\d)_(clk|axi_clk)_(\w+)$")
AXI_GATE = "u_axi_clock_gate"
REPEATER = re.compile(r"^(BUF|INV|HB|CKBUF|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
PARTITION = "corr_part"
SHOWN = 4


def read_lef(paths):
    masters = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro, pin = words[1], None
                    masters[macro] = {"class": "", "size": None, "pins": {}}
                elif macro is None:
                    continue
                elif words[0] == "END" and words[1:] == [macro]:
                    macro = None
                elif words[0] == "END" and pin and words[1:] == [pin]:
                    pin = None
                elif words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                    masters[macro]["pins"][pin] = {"direction": "INOUT", "use": "SIGNAL"}
                elif pin and words[0] in ("DIRECTION", "USE"):
                    masters[macro]["pins"][pin][words[0].lower()] = words[1]
                elif not pin and words[0] == "CLASS":
                    masters[macro]["class"] = " ".join(words[1:])
                elif not pin and words[0] == "SIZE":
                    masters[macro]["size"] = (float(words[1]), float(words[3]))
    return masters


def section(text, name, path):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not match:
        raise ValueError("%s has no %s section" % (path, name))
    return [statement for statement in match.group(1).split(";") if statement.strip()]


def read_def(path, with_nets=True):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    name = re.search(r"^DESIGN (\S+)", text, re.M)
    if not units or not name:
        raise ValueError("%s has no DESIGN or UNITS line" % path)
    units = int(units.group(1))
    design = {"name": name.group(1), "path": path}
    design["rows"] = [(int(x) / units, int(y) / units, int(count) * int(step) / units)
                      for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY \d+ STEP (\S+)", text, re.M)]

    components = {}
    for statement in section(text, "COMPONENTS", path):
        words = statement.split()
        if words[0] != "-" or len(words) < 3:
            raise ValueError("%s: unparsed component %s" % (path, " ".join(words[:6])))
        place = None
        for index, word in enumerate(words[3:], 3):
            if word in ("PLACED", "FIXED", "FIRM", "COVER") and words[index - 1] == "+":
                place = (word, int(words[index + 2]) / units, int(words[index + 3]) / units, words[index + 5])
        components[words[1]] = {"master": words[2], "place": place}
    design["components"] = components
    if not with_nets:
        return design

    ports = {}
    port_places = {}
    for statement in section(text, "PINS", path):
        words = statement.split()
        direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INOUT"
        ports[words[1]] = direction
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED") and words[index - 1] == "+":
                port_places[words[1]] = (int(words[index + 2]) / units, int(words[index + 3]) / units)
    design["ports"] = ports
    design["port_places"] = port_places

    nets = {}
    for statement in section(text, "NETS", path):
        words = re.split(r"\s\+\s", statement, 1)[0].split()
        if words[0] != "-" or (len(words) - 2) % 4:
            raise ValueError("%s: unparsed net %s" % (path, " ".join(words[:6])))
        connections = []
        for index in range(2, len(words), 4):
            if words[index] != "(" or words[index + 3] != ")":
                raise ValueError("%s: unparsed connection in net %s" % (path, words[1]))
            connections.append((words[index + 1], words[index + 2]))
        nets[words[1]] = connections
    design["nets"] = nets
    return design


def connect(design, masters):
    components = design["components"]
    missing = sorted({component["master"] for component in components.values()} - set(masters))
    if missing:
        raise ValueError("masters not in the LEFs: %s" % offenders(missing))
    net_of = {}
    drivers = {}
    loads = {}
    design["port_net"] = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                direction = design["ports"].get(pin, "INOUT")
                if direction in ("INPUT", "INOUT"):
                    drivers.setdefault(net, []).append((instance, pin))
                if direction in ("OUTPUT", "INOUT"):
                    loads.setdefault(net, []).append((instance, pin))
                design["port_net"][pin] = net
                continue
            if instance not in components:
                raise ValueError("net %s names %s, which is not a component" % (net, instance))
            pins = masters[components[instance]["master"]]["pins"]
            if pin not in pins:
                raise ValueError("%s has no pin %s" % (components[instance]["master"], pin))
            if pins[pin]["use"] in ("POWER", "GROUND"):
                continue
            net_of[(instance, pin)] = net
            if pins[pin]["direction"] in ("OUTPUT", "INOUT"):
                drivers.setdefault(net, []).append((instance, pin))
            if pins[pin]["direction"] in ("INPUT", "INOUT"):
                loads.setdefault(net, []).append((instance, pin))
    return net_of, drivers, loads


def offenders(names):
    shown = ", ".join(names[:SHOWN])
    return shown + (" and %d more" % (len(names) - SHOWN) if len(names) > SHOWN else "")


def fail(failures, kind, message, names=None):
    if names is None:
        failures.append("%s: %s" % (kind, message))
    elif names:
        failures.append("%s: %d %s: %s" % (kind, len(names), message, offenders(names)))


def signal_pins(master, direction):
    return [pin for pin, info in master["pins"].items()
            if info["direction"] == direction and info["use"] not in ("POWER", "GROUND")]


def cell_box(component, masters):
    _, x, y, orient = component["place"]
    width, height = masters[component["master"]]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def find_clusters(design, arguments, failures):
    components = design["components"]
    clusters = {}
    misnamed = []
    for name in sorted(components):
        if not name.startswith("spare_"):
            continue
        match = SPARE.match(name)
        if not match or match.group(3) not in CLUSTER:
            misnamed.append(name)
            continue
        clusters.setdefault((match.group(1), match.group(2)), {})[match.group(3)] = name
    fail(failures, "count", "spare names outside spare_<NN>_<clock>_<cell>", misnamed)

    clocks = {}
    for number, clock in clusters:
        clocks.setdefault(number, []).append(clock)
    fail(failures, "count", "cluster numbers used by both clocks", [number for number, found in clocks.items() if len(found) > 1])

    incomplete = []
    wrong_master = []
    for (number, clock), cells in sorted(clusters.items()):
        absent = [cell for cell in CLUSTER if cell not in cells]
        if absent:
            incomplete.append("%s_%s (no %s)" % (number, clock, " ".join(absent)))
        for cell, name in cells.items():
            if components[name]["master"] != CLUSTER[cell] + SPARE_VT:
                wrong_master.append("%s is %s, not %s" % (name, components[name]["master"], CLUSTER[cell] + SPARE_VT))
    fail(failures, "count", "clusters without their 13 cells", incomplete)
    fail(failures, "count", "spares of the wrong master", wrong_master)

    flops = [cells["flop"] for cells in clusters.values() if "flop" in cells]
    spares = sum(len(cells) for cells in clusters.values())
    line = "spares %s: %d clusters, %d cells, %d flops" % (design["name"], len(clusters), spares, len(flops))
    if design["name"] != PARTITION or any(clock != "clk" for _, clock in clusters):
        line += " (%d on clk, %d on axi_clk)" % (
            sum(clock == "clk" for (_, clock), found in clusters.items() if "flop" in found),
            sum(clock == "axi_clk" for (_, clock), found in clusters.items() if "flop" in found))
    print(line)
    if arguments.clusters is not None and len(clusters) != arguments.clusters:
        fail(failures, "count", "%d clusters, expected %d" % (len(clusters), arguments.clusters))
    if not clusters:
        fail(failures, "count", "no spare clusters in %s" % design["path"])
    return clusters


def check_placement(design, reference, clusters, failures):
    components = design["components"]
    spares = [name for cells in clusters.values() for name in cells.values()]
    unfixed = [name for name in spares if not components[name]["place"] or components[name]["place"][0] != "FIXED"]
    fail(failures, "placement", "spares are not FIXED", unfixed)

    moved = []
    absent = []
    for name in spares:
        before = reference["components"].get(name)
        if not before or not before["place"]:
            absent.append(name)
            continue
        after = components[name]["place"]
        if after and (abs(after[1] - before["place"][1]) > 1e-4 or abs(after[2] - before["place"][2]) > 1e-4 or after[3] != before["place"][3]):
            moved.append("%s at (%.3f, %.3f) %s, was (%.3f, %.3f) %s" % ((name,) + after[1:] + before["place"][1:]))
    fail(failures, "placement", "spares are not in the floorplan-step DEF %s" % reference["path"], absent)
    fail(failures, "placement", "spares moved since the floorplan step", moved)
    dropped = sorted(name for name in reference["components"] if name.startswith("spare_") and name not in components)
    fail(failures, "count", "spares of the floorplan step are gone", dropped)


def check_ties(design, masters, clusters, net_of, drivers, loads, failures, used):
    components = design["components"]
    untied = []
    outside = []
    open_loads = []
    still_tied = []
    unloaded = []
    for cells in clusters.values():
        tie = cells.get("tie")
        tie_net = net_of.get((tie, "L")) if tie else None
        tied = set()
        for cell, name in cells.items():
            master = masters[components[name]["master"]]
            if cell == "tie":
                continue
            inputs = ["D"] if cell == "flop" else signal_pins(master, "INPUT")
            if name in used:
                still_tied += ["%s %s" % (name, pin) for pin in inputs if tie_net and net_of.get((name, pin)) == tie_net]
                outputs = ["QN"] if cell == "flop" else signal_pins(master, "OUTPUT")
                unloaded += [name for pin in outputs if not loads.get(net_of.get((name, pin)))]
                continue
            for pin in inputs:
                tied.add((name, pin))
                if tie_net is None or net_of.get((name, pin)) != tie_net:
                    untied.append("%s %s" % (name, pin))
            if cell == "flop":
                continue
            for pin in signal_pins(master, "OUTPUT"):
                net = net_of.get((name, pin))
                if net and loads.get(net):
                    open_loads.append("%s %s drives %s" % (name, pin, " ".join(loads[net][0])))
        if tie_net:
            outside += ["%s drives %s" % (tie, " ".join(load)) for load in loads.get(tie_net, []) if load not in tied]
            outside += ["%s is also driven by %s" % (tie_net, " ".join(driver)) for driver in drivers[tie_net] if driver != (tie, "L")]
    fail(failures, "tie", "spare inputs are not on their cluster's tie net", untied)
    fail(failures, "tie", "loads outside the tie's own cluster", outside)
    fail(failures, "load", "spare outputs have a load", open_loads)
    fail(failures, "used", "used spare inputs still on their cluster's tie net", still_tied)
    fail(failures, "used", "used spares that drive nothing", unloaded)


def trace_clock(net, design, repeaters, drivers, axi_gates):
    seen = set()
    while net not in seen:
        seen.add(net)
        found = drivers.get(net, [])
        if len(found) != 1:
            return "%d drivers on %s" % (len(found), net)
        instance, pin = found[0]
        if instance == "PIN":
            return pin
        master = design["components"][instance]["master"]
        if instance in axi_gates and len(axi_gates) == 1:
            return "axi_clk"
        if instance not in repeaters:
            return "%s %s (%s)" % (instance, pin, master)
        net = repeaters[instance][1]
    return "a loop at %s" % net


def check_scan(design, masters, arguments, clusters, net_of, drivers, loads, failures, used):
    components = design["components"]
    repeaters = {}
    end_gates = {}
    for name, component in components.items():
        master = masters[component["master"]]
        inputs = signal_pins(master, "INPUT")
        outputs = signal_pins(master, "OUTPUT")
        if len(outputs) != 1:
            continue
        if REPEATER.match(component["master"]) and len(inputs) == 1:
            repeaters[name] = (bool(INVERTER.match(component["master"])), net_of.get((name, inputs[0])), net_of.get((name, outputs[0])))
        elif component["master"].startswith("AND2") and len(inputs) == 2:
            end_gates[name] = (inputs, outputs[0])

    # scan enable nets, buffered or twice inverted
    enable = set()
    port = design["port_net"].get("scan_en")
    if not port:
        fail(failures, "scan", "%s has no scan_en port" % design["name"])
    nets = [(port, False)] if port else []
    seen = set()
    while nets:
        net, inverted = nets.pop()
        if (net, inverted) in seen:
            continue
        seen.add((net, inverted))
        if not inverted:
            enable.add(net)
        for instance, _ in loads.get(net, []):
            if instance in repeaters and repeaters[instance][2]:
                nets.append((repeaters[instance][2], inverted != repeaters[instance][0]))

    # chain links pass repeaters and, at the end, the gate that scan_en holds
    def follow(net):
        found = []
        ports = []
        nets = [net]
        seen = set()
        while nets:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in loads.get(net, []):
                if instance == "PIN":
                    ports.append(pin)
                elif instance in repeaters and repeaters[instance][2]:
                    nets.append(repeaters[instance][2])
                elif instance in end_gates and any(net_of.get((instance, other)) in enable for other in end_gates[instance][0] if other != pin):
                    nets.append(net_of.get((instance, end_gates[instance][1])))
                else:
                    found.append((instance, pin))
        return found, ports

    scan_flops = {name: signal_pins(masters[component["master"]], "OUTPUT")[0] for name, component in components.items()
                  if {"SI", "SE"} <= set(masters[component["master"]]["pins"]) and signal_pins(masters[component["master"]], "OUTPUT")}
    chain_of = {}
    link_of = {}
    lengths = []
    count = arguments.chains if arguments.chains is not None else CHAIN_COUNT.get(design["name"], 0)
    for chain in range(count):
        net = design["port_net"].get("scan_in[%d]" % chain)
        length = 0
        complete = False
        previous = None
        while net:
            found, ports = follow(net)
            if previous:
                link_of[previous] = (found, ports)
            inputs = [instance for instance, pin in found if pin == "SI" and instance in scan_flops]
            if len(inputs) == 1 and inputs[0] not in chain_of:
                previous = inputs[0]
                chain_of[previous] = chain
                length += 1
                net = net_of.get((previous, scan_flops[previous]))
                continue
            complete = not inputs and "scan_out[%d]" % chain in ports
            break
        lengths.append(length)
        if not complete:
            fail(failures, "scan", "chain %d does not run from scan_in[%d] to scan_out[%d] (broken after %d flops)" % (chain, chain, chain, length))
    print("chains %s: %d, lengths %s" % (design["name"], len(lengths), lengths))
    fail(failures, "scan", "chains over %d flops" % CHAIN_LIMIT,
         ["chain %d (%d)" % (chain, length) for chain, length in enumerate(lengths) if length > CHAIN_LIMIT])
    if count == 0:
        fail(failures, "scan", "no chain count for %s: give --chains" % design["name"])

    axi_gates = [name for name, component in components.items()
                 if component["master"].startswith("ICG") and AXI_GATE in name]
    off_chain = []
    off_enable = []
    wrong_clock = []
    extra_loads = []
    on_clock = {"clk": 0, "axi_clk": 0}
    for (_, clock), cells in sorted(clusters.items()):
        flop = cells.get("flop")
        if not flop:
            continue
        if flop not in chain_of:
            off_chain.append(flop)
        else:
            found, ports = link_of.get(flop, ([], []))
            chain = chain_of[flop]
            extra_loads += ["%s drives %s beside its chain link" % (flop, " ".join(load)) for load in found
                            if flop not in used and (load[1] != "SI" or load[0] not in scan_flops or chain_of.get(load[0]) != chain)]
            extra_loads += ["%s drives port %s" % (flop, port) for port in ports if port != "scan_out[%d]" % chain]
        if net_of.get((flop, "SE")) not in enable:
            off_enable.append("%s SE on %s" % (flop, net_of.get((flop, "SE"))))
        clock_net = net_of.get((flop, "CLK"))
        source = trace_clock(clock_net, design, repeaters, drivers, axi_gates) if clock_net else "no net"
        if source == clock:
            on_clock[clock] += 1
        else:
            wrong_clock.append("%s traces to %s" % (flop, source))
    if any(clock == "axi_clk" for _, clock in clusters) and len(axi_gates) != 1:
        fail(failures, "clock", "%d clock gates named %s in %s, so axi_clk has no single gate" % (len(axi_gates), AXI_GATE, design["name"]))
    print("spare flops %s: %d on chains, %d traced to clk, %d to axi_clk" % (
        design["name"], sum(cells.get("flop") in chain_of for cells in clusters.values()), on_clock["clk"], on_clock["axi_clk"]))
    fail(failures, "scan", "spare flops are off every chain", off_chain)
    fail(failures, "scan", "spare flops' SE is not on scan_en", off_enable)
    fail(failures, "clock", "spare flops are not on the clock that their name gives", wrong_clock)
    fail(failures, "load", "spare flop outputs have a load beside the chain", extra_loads)


# The top's regions take the core's full height between the placed boxes of the partitions, sorted west to east.
def regions(design, masters, failures):
    if design["name"] != "dd_tracker":
        rows = design["rows"]
        return [("core", min(row[0] for row in rows), max(row[0] + row[2] for row in rows))]
    components = design["components"]
    boxes = sorted(cell_box(component, masters) for component in components.values()
                   if component["master"] == PARTITION and component["place"])
    if len(boxes) != 4:
        fail(failures, "input", "found %d placed %s instances, expected 4, so the top's regions are unknown" % (len(boxes), PARTITION))
        return []
    return [("west channel", boxes[0][2], boxes[1][0]),
            ("centre", boxes[1][2], boxes[2][0]),
            ("east channel", boxes[2][2], boxes[3][0])]


# Reach runs from a cell's centre to the nearest point of a cluster's bounding box, where the wire of a change ends.
def check_reach(design, masters, clusters, failures, limit):
    worst_judged = 0.0
    components = design["components"]
    centres = []
    for key, cells in sorted(clusters.items()):
        boxes = [cell_box(components[name], masters) for name in cells.values() if components[name]["place"]]
        if boxes:
            centres.append(("%s_%s" % key, min(box[0] for box in boxes), min(box[1] for box in boxes),
                            max(box[2] for box in boxes), max(box[3] for box in boxes)))
    if not centres:
        fail(failures, "input", "no placed cluster, so no reach")
        return 0.0

    unplaced = []
    cells = []
    spares = {name for found in clusters.values() for name in found.values()}
    for name, component in components.items():
        master = masters[component["master"]]
        kind = master["class"]
        if not kind.startswith("CORE") or kind in ("CORE SPACER", "CORE WELLTAP") or name in spares or name.startswith("spare_"):
            continue
        if component["master"].startswith(("DECAP", "FILLER", "TAPCELL")):
            continue
        if not component["place"]:
            unplaced.append(name)
            continue
        box = cell_box(component, masters)
        cells.append((name, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
    fail(failures, "input", "standard cells are not placed, so the reach can't be measured", unplaced)

    areas = regions(design, masters, failures)
    outside = []
    figures = {label: [] for label, _, _ in areas}
    for name, x, y in cells:
        label = next((label for label, left, right in areas if left <= x < right), None)
        nearest = min((max(left - x, 0, x - right) + max(bottom - y, 0, y - top), cluster)
                      for cluster, left, bottom, right, top in centres)
        (figures[label] if label else outside).append((nearest[0], name, x, y, nearest[1]))

    for label, left, right in areas:
        found = figures[label]
        inside = sum(left <= (box_left + box_right) / 2 < right for _, box_left, _, box_right, _ in centres)
        if not found:
            print("reach %s %s: no standard cells, %d clusters" % (design["name"], label, inside))
            continue
        worst = max(found)
        print("reach %s %s: %d cells, %d clusters, worst %.2f um to a cluster (%s at %.2f %.2f, cluster %s)" % (
            design["name"], label, len(found), inside, worst[0], worst[1], worst[2], worst[3], worst[4]))
        worst_judged = max(worst_judged, worst[0])
        far = [entry for entry in found if entry[0] > limit]
        if far:
            fail(failures, "reach", "cells of the %s farther than %.0f um from a cluster" % (label, limit),
                 ["%s %.2f um" % (entry[1], entry[0]) for entry in sorted(far, reverse=True)])
    if outside:
        worst = max(outside)
        far = sum(entry[0] > limit for entry in outside)
        print("reach %s margins: %d cells outside the centre and channels, worst %.2f um to a cluster (%s at %.2f %.2f, "
              "cluster %s), %d farther than %.0f um, not judged because the plan gives clusters to the centre and the "
              "channels" % (design["name"], len(outside), worst[0], worst[1], worst[2], worst[3], worst[4], far, limit))
    return worst_judged

# At the top, clusters within 20 um of the south edge and inside the x-span of the AXI ports alternate
# between clk and axi_clk, and no other cluster is on axi_clk.
def check_axi(design, masters, clusters, failures):
    if design["name"] != "dd_tracker":
        return
    places = [place for port, place in design["port_places"].items() if port.startswith("axi_") and port != "axi_aclk"]
    if not places:
        fail(failures, "input", "no placed axi_* port, so the AXI region is unknown")
        return
    left = min(x for x, _ in places)
    right = max(x for x, _ in places)
    bottom = min(row[1] for row in design["rows"])
    components = design["components"]
    inside = []
    stray = []
    for (number, clock), cells in sorted(clusters.items()):
        if "flop" not in cells or not components[cells["flop"]]["place"]:
            continue
        _, x, y, _ = components[cells["flop"]]["place"]
        if left <= x <= right and y <= bottom + 20:
            inside.append((number, clock))
        elif clock == "axi_clk":
            stray.append("%s_%s" % (number, clock))
    axi = sum(clock == "axi_clk" for _, clock in inside)
    print("spare flops %s AXI region: %d clusters, %d on axi_clk" % (design["name"], len(inside), axi))
    if axi < len(inside) // 2 or (inside and axi == 0):
        fail(failures, "clock", "%d of the AXI region's %d clusters on axi_clk, fewer than every other one" % (axi, len(inside)))
    fail(failures, "clock", "axi_clk clusters outside the AXI region", stray)


def main():
    parser = argparse.ArgumentParser(description="spare cells of a placed or routed level")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--reference", required=True, help="DEF of the step that placed the spares")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--level", choices=("corr_part", "dd_tracker"))
    parser.add_argument("--clusters", type=int)
    parser.add_argument("--chains", type=int)
    parser.add_argument("--reach", type=float, default=REACH_LIMIT)
    parser.add_argument("--list", help="CSV of the spare cells: instance, cell, location and clock")
    parser.add_argument("--listed-reach", type=float, help="a reach miss up to this many um stands as a listed miss")
    parser.add_argument("--used", help="CSV of the spare cells that a change has taken (instance, cell, group, signal)")
    arguments = parser.parse_args()

    failures = []
    try:
        masters = read_lef(arguments.lef)
        design = read_def(arguments.def_file)
        reference = read_def(arguments.reference, with_nets=False)
        if arguments.level and design["name"] != arguments.level:
            raise ValueError("%s holds %s, not %s" % (arguments.def_file, design["name"], arguments.level))
        if reference["name"] != design["name"]:
            raise ValueError("the reference holds %s, not %s" % (reference["name"], design["name"]))
        net_of, drivers, loads = connect(design, masters)
        used = {}
        if arguments.used:
            with open(arguments.used) as handle:
                for row in csv.DictReader(handle):
                    used[row["instance"]] = row["signal"]
            if not used:
                raise ValueError("%s lists no spare cell" % arguments.used)
            absent = [name for name in used if name not in design["components"]]
            if absent:
                raise ValueError("used spares not in %s: %s" % (arguments.def_file, " ".join(absent)))
    except (OSError, ValueError, KeyError) as error:
        print("FAIL input: %s" % error)
        print("spare check: FAIL")
        return 1

    clusters = find_clusters(design, arguments, failures)
    if arguments.list:
        with open(arguments.list, "w") as listing:
            listing.write("instance,cell,x_um,y_um,orient,clock,used_for\n")
            for (number, clock), cells in sorted(clusters.items()):
                for cell, name in sorted(cells.items()):
                    component = design["components"][name]
                    _, x, y, orient = component["place"] or (None, 0.0, 0.0, "none")
                    listing.write("%s,%s,%.3f,%.3f,%s,%s,%s\n" % (name, component["master"], x, y, orient, clock,
                                                                 used.get(name, "")))
    worst = check_reach(design, masters, clusters, failures, arguments.reach)
    check_axi(design, masters, clusters, failures)
    check_scan(design, masters, arguments, clusters, net_of, drivers, loads, failures, used)
    check_ties(design, masters, clusters, net_of, drivers, loads, failures, used)
    if used:
        print("spares %s: %d used by the change in clusters %s, the rest judged as spares" % (
            design["name"], len(used), " ".join(sorted({re.sub(r"_[a-z]+\d*$", "", name) for name in used}))))
    check_placement(design, reference, clusters, failures)

    # A listed reach miss is still printed. It fails once the reach grows past the listed figure, and the
    # listing has to go once the reach is met.
    listed = []
    if arguments.listed_reach is not None:
        listed = [failure for failure in failures if failure.startswith("reach:")]
        if not listed:
            failures.append("listed: the reach is listed as a miss up to %.1f um but is met" % arguments.listed_reach)
        elif worst > arguments.listed_reach:
            failures.append("reach: %.2f um, past the listed miss of %.1f um" % (worst, arguments.listed_reach))
            listed = []
    failures = [failure for failure in failures if failure not in listed]
    for failure in listed:
        print("LISTED MISS " + failure)
    for failure in failures:
        print("FAIL " + failure)
    verdict = "FAIL" if failures else "PASS" + (" with a listed reach miss up to %.1f um" % arguments.listed_reach if listed else "")
    print("spare check %s: %s" % (design["name"], verdict))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
