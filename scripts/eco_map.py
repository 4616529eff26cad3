#!/usr/bin/env python3
"""Map the release 2.1 change onto the spare cells of the 2.0 top, from its netlist and placement."""

import argparse
import gzip
import itertools
import math
import random
import re
import sys

OUTPUTS = {"Y", "QN", "L", "H", "GCLK", "CON", "SN"}
VECTORS = 4096
MASK = (1 << VECTORS) - 1

# the change in the cluster's cell types
# Each gate names its inputs by signal. A signal is a register's output, a function of registers that the 2.0
# netlist must already hold as a net, the net now on a register's pin (old:...) or its complement (old_n:...),
# the flag's QN, or another gate's output. The flag's register stores the flag, so its QN is the flag's
# complement. STATUS bit 4 takes the complement of the released next state, since that register's path is
# the slowest of the read and the gate then stands in for the inverter before its D pin.
GROUPS = [
    ("flag", [
        ("set", "NOR2", {"A": "measurement_valid_n", "B": "peak_saturated_n"}),
        ("keep", "AOI21", {"A1": "status_clear", "A2": "write_data_4", "B": "flag_n"}),
        ("next", "AO22", {"A1": "core_rst_n", "A2": "set", "B1": "core_rst_n", "B2": "keep"}),
    ]),
    ("status", [
        ("address_n", "NAND2", {"A": "address_low_01", "B": "address_high_01"}),
        ("hit", "NOR2", {"A": "address_n", "B": "flag_n"}),
        ("hit_n", "INV", {"A": "hit"}),
        ("read_result_4", "OAI21", {"A1": "hit_n", "A2": "read_in_register_n",
                                    "B": "old_n:u_reg_file.read_result[4]/D"}),
    ]),
    ("id", [
        ("bit0_n", "NAND2", {"A": "old:u_reg_file.read_result[0]/D", "B": "id_read_n"}),
        ("read_result_0", "INV", {"A": "bit0_n"}),
        ("bit1_n", "INV", {"A": "old:u_reg_file.read_result[1]/D"}),
        ("read_result_1", "NAND2", {"A": "bit1_n", "B": "id_read_n"}),
    ]),
]

# gate outputs that take over a register pin, and the flag's register
TARGETS = {
    "next": ("flop", "D"),
    "read_result_4": ("u_reg_file.read_result[4]", "D"),
    "read_result_0": ("u_reg_file.read_result[0]", "D"),
    "read_result_1": ("u_reg_file.read_result[1]", "D"),
}

# spare cell roles by type, two rows of a cluster
ROLES = {"NOR2": ["nor0", "nor1"], "NAND2": ["nand0", "nand1"], "INV": ["inv0", "inv1"], "AO22": ["ao22"],
         "AOI21": ["aoi21"], "OAI21": ["oai21"], "XOR2": ["xor2"], "BUF": ["buf"]}


SIGNALS = ("measurement_valid_n", "peak_saturated_n", "status_clear", "write_data_4", "core_rst_n", "address_low_01",
           "address_high_01", "read_in_register_n", "id_read_n")


# each wanted signal as a function of the registers' states, reading only the registers that it needs
def wanted_value(signal, state, mask=MASK):
    def bits(prefix):
        return [state["%s[%d]" % (prefix, bit)] for bit in range(14)]

    def equal(address, value, low, high):
        result = mask
        for bit in range(low, high):
            result &= address[bit] if (value >> (bit - low)) & 1 else ~address[bit] & mask
        return result

    def in_register(address):
        return equal(address, 0, 4, 14) & ~(address[3] & address[2]) & mask

    def read_start():
        return state["u_reg_file.read_pending"] & ~state["u_reg_file.write_pending"] & \
            ~state["u_reg_file.write_code_wait"] & mask

    if signal == "measurement_valid_n":
        return ~state["u_track_predict.measurement_valid"] & mask
    if signal == "peak_saturated_n":
        return ~state["u_track_predict.measurement[116]"] & mask
    if signal == "status_clear":
        write = bits("u_reg_file.write_slot_address")
        return state["u_reg_file.write_pending"] & in_register(write) & equal(write, 5, 0, 4) & \
            state["u_reg_file.write_slot_strobe[0]"]
    if signal == "write_data_4":
        return state["u_reg_file.write_slot_data[4]"]
    if signal == "core_rst_n":
        return state["u_reset_ctrl.core_rst_n"]
    if signal == "address_low_01":
        return equal(bits("u_reg_file.read_slot_address"), 1, 0, 2)
    if signal == "address_high_01":
        return equal(bits("u_reg_file.read_slot_address"), 1, 2, 4)
    if signal == "read_in_register_n":
        return ~(read_start() & in_register(bits("u_reg_file.read_slot_address"))) & mask
    if signal == "id_read_n":
        read = bits("u_reg_file.read_slot_address")
        return ~(read_start() & in_register(read) & equal(read, 0, 0, 4)) & mask
    raise KeyError(signal)


def read_liberty(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            end = text.find("\n  cell (", cell.end())
            body = text[cell.end():end if end > 0 else len(text)]
            for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", body, re.S):
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin.group(2))
                if function and "direction : output" in pin.group(2):
                    functions.setdefault(cell.group(1), {})[pin.group(1)] = function.group(1)
    return functions


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    instances = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", text, re.S | re.M):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {pin: net.strip().lstrip("\\").strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*?)\)", body)}
        instances[name.lstrip("\\")] = (master, pins)
    if not instances:
        sys.exit("%s: no instances" % path)
    return instances


def read_placement(path):
    places = {}
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit("%s: no COMPONENTS section" % path)
    for statement in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement, re.S)
        if match:
            places[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)) / 1000, int(match.group(4)) / 1000)
    return places


def read_net_layers(path):
    layers = {}
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        sys.exit("%s: no NETS section" % path)
    for statement in section.group(1).split(";"):
        name = re.match(r"\s*-\s+(\S+)", statement)
        if name:
            layers[name.group(1).replace("\\", "")] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d)", statement))
    return layers


def register_name(instance):
    return re.sub(r"\$_.*$", "", instance)


def netlist_drivers(instances):
    drivers = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = (name, pin)
    return drivers


def register_outputs(instances):
    outputs = {}
    for name, (master, pins) in instances.items():
        if "QN" in pins and master.startswith(("SDF", "DFF")):
            outputs[pins["QN"]] = register_name(name)
    return outputs


# values of nets from the registers' states, one bit a vector
# A net that no cell function drives (a port, a macro or a clock gate output) takes the word that free gives it.
def evaluator(instances, functions, drivers, registers, state, mask, free):
    values = {}

    def evaluate(net):
        if net in values:
            return values[net]
        if net in registers:
            values[net] = ~state[registers[net]] & mask
            return values[net]
        driver = drivers.get(net)
        function = None
        if driver:
            master, pins = instances[driver[0]]
            function = functions.get(master, {}).get(driver[1])
            if master.startswith("ICG") or (function and ("VDD" in function or "IQ" in function)):
                function = None
        if function is None:
            values[net] = free(net)
        elif function in ("0", "1"):
            values[net] = 0 if function == "0" else mask
        else:
            inputs = {pin: evaluate(other) for pin, other in pins.items() if pin not in OUTPUTS}
            expression = re.sub(r"!\s*", "~", function).replace("*", "&").replace("+", "|")
            expression = re.sub(r"\b([A-Z]\w*)\b", r"inputs['\1']", expression)
            values[net] = eval(expression, {}, {"inputs": inputs}) & mask
        return values[net]

    return evaluate


def simulate(instances, functions, seed):
    generator = random.Random(seed)
    state = {}

    # address registers lean to the register region, so that its decodes are seen
    for prefix in ("u_reg_file.read_slot_address", "u_reg_file.write_slot_address"):
        bits = [0] * 14
        for vector in range(VECTORS):
            upper = 0 if generator.random() < 0.6 else generator.randrange(1, 1024)
            address = generator.randrange(16) | upper << 4
            for bit in range(14):
                if address >> bit & 1:
                    bits[bit] |= 1 << vector
        for bit in range(14):
            state["%s[%d]" % (prefix, bit)] = bits[bit]

    drivers = netlist_drivers(instances)
    registers = register_outputs(instances)
    for register in registers.values():
        if register not in state:
            state[register] = generator.getrandbits(VECTORS)
    evaluate = evaluator(instances, functions, drivers, registers, state, MASK, lambda net: generator.getrandbits(VECTORS))
    sys.setrecursionlimit(200000)
    values = {}
    for name, (master, pins) in instances.items():
        for net in pins.values():
            values[net] = evaluate(net)
    return state, values, drivers


class Reads(dict):
    def __init__(self, names):
        super().__init__((name, 0) for name in names)
        self.read = set()

    def __getitem__(self, key):
        self.read.add(key)
        return super().__getitem__(key)


# a matched net against its wanted function, or against the complement of a net, over every state of the
# registers that either reads, or the net behind the inverter that drives the other
# Random vectors can miss a difference in one input of a wide decode, so each chosen net is proved this way.
def prove(net, wanted, instances, functions, drivers, registers, limit=22):
    if isinstance(wanted, str) and wanted in drivers:
        master, pins = instances[drivers[wanted][0]]
        if functions.get(master, {}).get(drivers[wanted][1]) == "!A" and pins.get("A") == net:
            return None
    cone = set()
    free = set()
    waiting = [net] + ([wanted] if isinstance(wanted, str) else [])
    seen = set()
    while waiting:
        current = waiting.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in registers:
            cone.add(registers[current])
            continue
        driver = drivers.get(current)
        if not driver or driver[1] not in OUTPUTS or instances[driver[0]][0].startswith("ICG"):
            free.add(current)
            continue
        waiting.extend(other for pin, other in instances[driver[0]][1].items() if pin not in OUTPUTS)
    if free:
        return "its cone reaches %s, which no register drives" % " ".join(sorted(free)[:3])
    if not isinstance(wanted, str):
        reads = Reads(set(registers.values()))
        wanted(reads, MASK)
        cone |= reads.read
    support = sorted(cone)
    if len(support) > limit:
        return "its cone and function read %d registers, over the %d that are proved here" % (len(support), limit)
    width = 1 << len(support)
    mask = (1 << width) - 1
    state = {name: 0 for name in registers.values()}
    for index, name in enumerate(support):
        word = 0
        for vector in range(width):
            if vector >> index & 1:
                word |= 1 << vector
        state[name] = word
    evaluate = evaluator(instances, functions, drivers, registers, state, mask, lambda other: 0)
    target = ~evaluate(wanted) & mask if isinstance(wanted, str) else wanted(state, mask)
    if evaluate(net) != target:
        return "it differs from the wanted function in some of %d states" % width
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("def_file")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--partition-lef", required=True, help="abstract of corr_part, for the width of its placements")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--prove", metavar="NET=SIGNAL", help="only prove one net against one wanted signal")
    arguments = parser.parse_args()

    instances = read_netlist(arguments.netlist)
    if arguments.prove:
        net, signal = arguments.prove.split("=")
        functions = read_liberty(arguments.liberty)
        failure = prove(net, lambda state, mask: wanted_value(signal, state, mask), instances, functions,
                        netlist_drivers(instances), register_outputs(instances))
        print("eco-map: %s %s %s%s" % (net, "is not" if failure else "is", signal, ", " + failure if failure else ""))
        return 1 if failure else 0
    places = read_placement(arguments.def_file)
    net_layers = read_net_layers(arguments.def_file)
    functions = read_liberty(arguments.liberty)
    state, values, drivers = simulate(instances, functions, arguments.seed)
    wanted = {signal: wanted_value(signal, state) for signal in SIGNALS}

    def old_net(text):
        instance, pin = text.split(":", 1)[1].split("/")
        matches = [name for name in instances if register_name(name) == instance]
        if len(matches) != 1:
            sys.exit("%s: %d registers of that name" % (text, len(matches)))
        return matches[0], instances[matches[0]][1][pin]

    for _, gates in GROUPS:
        for _, _, inputs in gates:
            for signal in inputs.values():
                if signal.startswith("old_n:"):
                    wanted[signal] = ~values[old_net(signal)[1]] & MASK

    # nets of each wanted function, nearest first once the cluster is known
    # The change routes on M1 to M5, so a net that runs higher can't take a branch.
    by_value = {}
    for net, value in values.items():
        if net in drivers and not net_layers.get(net, set()) - {"M1", "M2", "M3", "M4", "M5"}:
            by_value.setdefault(value, []).append(net)
    found = {}
    for signal, value in wanted.items():
        if value in (0, MASK):
            sys.exit("%s is constant over the vectors, so it can't be told apart" % signal)
        nets = by_value.get(value, [])
        if not nets:
            sys.exit("no net of the 2.0 netlist within M1 to M5 carries %s; the map needs another gate for it" % signal)
        found[signal] = nets

    def place_of(net):
        _, x, y = places[drivers[net][0]]
        return x, y

    # centre clusters on the core clock, with every cell still on its tie net
    partitions = sorted((x, y) for master, x, y in places.values() if master == "corr_part")
    if len(partitions) != 4:
        sys.exit("found %d placed partitions, expected 4" % len(partitions))
    with open(arguments.partition_lef) as handle:
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY", handle.read(), re.M)
    if not size:
        sys.exit("%s: no SIZE" % arguments.partition_lef)
    partition_width = float(size.group(1))
    centre = (partitions[1][0] + partition_width, partitions[2][0])
    clusters = {}
    for name, (master, pins) in instances.items():
        match = re.match(r"(spare_\d+_clk)_(\w+)$", name)
        if not match or name not in places:
            continue
        low = "%s_low" % match.group(1)
        inputs = [net for pin, net in pins.items() if pin not in OUTPUTS and pin not in ("CLK", "SE", "SI")]
        if any(net != low for net in inputs):
            sys.exit("%s has an input off its cluster's tie net, so it is not a spare" % name)
        clusters.setdefault(match.group(1), {})[match.group(2)] = name
    clusters = {cluster: cells for cluster, cells in clusters.items()
                if "tie" in cells and centre[0] <= places[cells["tie"]][1] < centre[1]}
    if not clusters:
        sys.exit("no spare cluster in the centre")

    def cluster_place(cluster):
        _, x, y = places[clusters[cluster]["tie"]]
        return x, y

    # groups to clusters
    # Every placement of the groups on the centre's clusters is tried, and the one with the least wire wins:
    # the distance from each group's cluster to the nearest net of each input, to the register pin that it
    # takes over, and to the flag's cluster for the flag's QN.
    def distance(first, second):
        return abs(first[0] - second[0]) + abs(first[1] - second[1])

    def group_cost(gates, place, flag_place):
        cost = 0
        for output, _, inputs in gates:
            for signal in inputs.values():
                if signal in found:
                    cost += min(distance(place, place_of(net)) for net in found[signal])
                elif signal.startswith("old:"):
                    cost += distance(place, places[old_net(signal)[0]][1:])
                elif signal == "flag_n":
                    cost += distance(place, flag_place)
            target = TARGETS.get(output)
            if target and target[0] != "flop":
                cost += distance(place, places[old_net("old:%s/%s" % target)[0]][1:])
        return cost

    def needs(gates):
        counts = {}
        for _, kind, _ in gates:
            counts[kind] = counts.get(kind, 0) + 1
        return counts

    def fits(choice):
        load = {}
        for (group, gates), cluster in zip(GROUPS, choice):
            for kind, count in needs(gates).items():
                load[(cluster, kind)] = load.get((cluster, kind), 0) + count
        return all(count <= sum(role in clusters[cluster] for role in ROLES[kind]) for (cluster, kind), count in load.items())

    names = sorted(clusters)
    fixed = {}
    flag_loads = {}
    for group, gates in GROUPS:
        flag_loads[group] = sum(signal == "flag_n" for _, _, inputs in gates for signal in inputs.values())
        for cluster in names:
            place = cluster_place(cluster)
            fixed[(group, cluster)] = group_cost(gates, place, place)
    best = None
    for choice in itertools.product(names, repeat=len(GROUPS)):
        flag_place = cluster_place(choice[0])
        cost = sum(fixed[(group, cluster)] + flag_loads[group] * distance(cluster_place(cluster), flag_place)
                   for (group, gates), cluster in zip(GROUPS, choice))
        if best is not None and cost >= best[0]:
            continue
        if fits(choice):
            best = (cost, choice)
    if best is None:
        sys.exit("no placement of the groups fits the centre's clusters")
    assigned = {"flop": clusters[best[1][0]]["flop"]}
    taken = set()
    for (group, gates), cluster in zip(GROUPS, best[1]):
        for output, kind, _ in gates:
            role = next(role for role in ROLES[kind] if role in clusters[cluster] and (cluster, role) not in taken)
            taken.add((cluster, role))
            assigned[output] = clusters[cluster][role]

    # connections
    flop = assigned["flop"]
    flag_n = instances[flop][1]["QN"]
    registers = register_outputs(instances)
    proved = {}
    rows = [("cell", flop, instances[flop][0], "flag", "peak_sat")]
    changed = {}
    for group, gates in GROUPS:
        for output, kind, inputs in gates:
            cell = assigned[output]
            master, pins = instances[cell]
            cluster = re.match(r"(spare_\d+_clk)_", cell).group(1)
            x, y = cluster_place(cluster)
            rows.append(("cell", cell, master, group, output))
            for pin, signal in inputs.items():
                if signal in found:
                    net = min(found[signal], key=lambda net: math.dist(place_of(net), (x, y)))
                    if net not in proved:
                        target = old_net(signal)[1] if signal.startswith("old_n:") else \
                            (lambda state, mask, signal=signal: wanted_value(signal, state, mask))
                        failure = prove(net, target, instances, functions, drivers, registers)
                        if failure:
                            sys.exit("%s was matched to %s by simulation, but %s" % (net, signal, failure))
                        proved[net] = signal
                elif signal.startswith("old:"):
                    net = old_net(signal)[1]
                elif signal == "flag_n":
                    net = flag_n
                else:
                    net = "eco2_" + signal
                rows.append(("connect", cell, pin, net))
                changed.setdefault(net, set()).add("load added")
                changed.setdefault(pins[pin], set()).add("load removed")
            target = TARGETS.get(output)
            net = "eco2_" + output
            rows.append(("connect", cell, "Y", net))
            changed.setdefault(net, set()).add("new")
            if target:
                instance = flop if target[0] == "flop" else old_net("old:%s/%s" % target)[0]
                rows.append(("connect", instance, target[1], net))
                changed.setdefault(instances[instance][1][target[1]], set()).add("load removed")
    changed.setdefault(flag_n, set()).add("load added")

    with open(arguments.out, "w") as handle:
        handle.write("# written by scripts/eco_map.py from the 2.0 top's netlist and placement\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
        for net in sorted(changed):
            handle.write("net\t%s\t%s\n" % (net, ", ".join(sorted(changed[net]))))
    used = sorted(set(re.match(r"(spare_\d+_clk)_", cell).group(1) for cell in assigned.values()))
    print("eco-map: %d gates and the flag's register in clusters %s, %d changed nets (%d new), %d matched nets proved "
          "over their cones" % (len(assigned) - 1, " ".join(used), len(changed), sum("new" in kinds for kinds in changed.values()),
                                len(proved)))


if __name__ == "__main__":
    sys.exit(main())
