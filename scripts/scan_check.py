#!/usr/bin/env python3
import argparse
import json
import re
import sys

CHAIN_LIMIT = 500
TOP_CHAINS = 8
PART_CHAINS = 12
PARTITIONS = 4

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
DECLARATION = re.compile(r"\b(input|output|inout)\b\s*(?:reg|wire|logic)?\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?"
                         r"\s*([^;()]*?)(?=;|\)|\binput\b|\boutput\b|\binout\b)")


class Failure(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def modules(text):
    return re.findall(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", strip_comments(text), flags=re.S)


def declarations(body):
    ports = {}
    for direction, high, low, names in DECLARATION.findall(body):
        for name in names.split(","):
            name = name.strip().lstrip("\\")
            if re.fullmatch(r"[\w$\[\]]+", name):
                ports[name] = (direction, int(high) if high else None, int(low) if low else None)
    return ports


def pin_directions(paths):
    found = {}
    for path in paths:
        with open(path) as handle:
            for name, body in modules(handle.read()):
                found[name.lstrip("\\")] = {pin: entry[0] for pin, entry in declarations(body).items()}
    return found


class Netlist:
    def __init__(self, path, top, directions):
        with open(path) as handle:
            bodies = {name.lstrip("\\"): body for name, body in modules(handle.read())}
        if top not in bodies:
            raise Failure(f"{path} holds no module {top}")
        self.path = path
        self.widths = {}
        self.ports = {}
        self.aliases = {}
        self.cells = {}
        self.drivers = {}
        self.loads = {}
        body = bodies[top]
        header, _, rest = body.partition(";")
        statements = rest.split(";")
        for statement in statements:
            words = statement.split()
            if not words:
                continue
            if words[0] in ("input", "output", "inout"):
                for name, (direction, high, low) in declarations(statement + ";").items():
                    self.ports[name] = direction
                    if high is not None:
                        self.widths[name] = (high, low)
                continue
            if words[0] == "wire":
                match = re.match(r"\s*wire\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)", statement, flags=re.S)
                if match.group(1):
                    for name in match.group(3).split(","):
                        self.widths[name.strip().lstrip("\\")] = (int(match.group(1)), int(match.group(2)))
                continue
            if words[0] == "assign":
                left, right = statement.split("assign", 1)[1].split("=", 1)
                for target, source in zip(self.bits(left), self.bits(right)):
                    self.aliases[target] = source
                continue
            self.instance(statement, directions)

    def bits(self, text):
        tokens = TOKEN.findall(text)
        result = []
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token in "{},":
                index += 1
                continue
            if "'" in token:
                width, value = token.split("'")
                base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
                number = int(value[1:].replace("_", ""), base)
                result.extend(f"const{(number >> bit) & 1}" for bit in reversed(range(int(width))))
                index += 1
                continue
            name = token.lstrip("\\")
            if index + 1 < len(tokens) and tokens[index + 1] == "[":
                bit = tokens[index + 2]
                if tokens[index + 3] == ":":
                    low = tokens[index + 4]
                    result.extend(f"{name}[{number}]" for number in range(int(bit), int(low) - 1, -1))
                    index += 6
                else:
                    result.append(f"{name}[{bit}]")
                    index += 4
                continue
            span = self.widths.get(name)
            if span:
                high, low = span
                step = -1 if high >= low else 1
                result.extend(f"{name}[{number}]" for number in range(high, low + step, step))
            else:
                result.append(name)
            index += 1
        return result

    def instance(self, statement, directions):
        match = re.match(r"\s*(\\\S+|\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not match:
            raise Failure(f"{self.path}: statement not understood: {statement.strip()[:80]}")
        cell, name, connections = match.group(1).lstrip("\\"), match.group(2).lstrip("\\"), match.group(3)
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
            pins[pin] = self.bits(expression)
        self.cells[name] = (cell, pins)
        known = directions.get(cell)
        if known is None:
            raise Failure(f"no model gives the pins of cell {cell} (instance {name})")
        for pin, nets in pins.items():
            width = len(nets)
            for position, net in enumerate(nets):
                reference = (name, pin if width == 1 else f"{pin}[{width - 1 - position}]")
                if known.get(pin) == "output":
                    self.drivers[net] = reference
                else:
                    self.loads.setdefault(net, []).append(reference)

    def resolve(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net

    def driver(self, net):
        net = self.resolve(net)
        if net in self.drivers:
            return net, self.drivers[net]
        for alias, source in self.aliases.items():
            if self.resolve(source) == net and alias in self.drivers:
                return net, self.drivers[alias]
        return net, None

    def pin_net(self, name, pin):
        cell, pins = self.cells[name]
        base, _, bit = pin.partition("[")
        nets = pins.get(base)
        if nets is None:
            return None
        if bit:
            return nets[len(nets) - 1 - int(bit.rstrip("]"))]
        return nets[0]

    def from_port(self, net, port):
        while True:
            net, source = self.driver(net)
            if source is None:
                return net.startswith(port)
            name, pin = source
            cell = self.cells[name][0]
            if not re.match(r"(BUF|HB)", cell):
                return False
            net = self.pin_net(name, "A")

    # back from a scan net through buffers and inverters, and once through the scan output gate
    def trace(self, net, enable):
        inverters = 0
        while True:
            net, source = self.driver(net)
            if source is None:
                if self.ports.get(re.sub(r"\[.*", "", net)) == "input":
                    return ("port", net, inverters)
                raise Failure(f"{self.path}: scan net {net} has no driver")
            name, pin = source
            cell = self.cells[name][0]
            if cell.startswith("SDFH") and pin == "QN":
                return ("flop", name, inverters)
            if re.match(r"(BUF|HB)", cell):
                net = self.pin_net(name, "A")
            elif cell.startswith("INV"):
                inverters += 1
                net = self.pin_net(name, "A")
            elif cell.startswith("AND2") and enable:
                first = self.pin_net(name, "A")
                second = self.pin_net(name, "B")
                if self.from_port(second, "scan_en"):
                    net = first
                elif self.from_port(first, "scan_en"):
                    net = second
                else:
                    raise Failure(f"{self.path}: scan output gate {name} is not enabled by scan_en")
                enable = False
            elif cell == "corr_part" and pin.startswith("scan_out"):
                return ("partition", (name, int(pin[9:-1])), inverters)
            else:
                raise Failure(f"{self.path}: scan path through {cell} {name} at net {net}")

    def flops(self):
        return sorted(name for name, (cell, _) in self.cells.items() if cell.startswith("SDFH"))


# chains walked back from each scan output to its scan input
def chains(netlist, count, partition=None):
    owner = {}
    found = []
    for chain in range(count):
        kind, where, inverters = netlist.trace(f"scan_out[{chain}]", True)
        if kind == "partition":
            if partition is None:
                raise Failure(f"{netlist.path}: scan_out[{chain}] comes from a partition")
            instance, bit = where
            part_length, part_inverters = partition[bit]
            kind, where, before = netlist.trace(netlist.pin_net(instance, f"scan_in[{bit}]"), False)
            expected = f"u_corr{(chain - TOP_CHAINS) // PART_CHAINS}"
            if kind != "port" or where != f"scan_in[{chain}]" or instance != expected \
                    or bit != (chain - TOP_CHAINS) % PART_CHAINS:
                raise Failure(f"{netlist.path}: scan_out[{chain}] runs through {instance} chain {bit} "
                              f"from {where}, expected {expected} chain {(chain - TOP_CHAINS) % PART_CHAINS} "
                              f"from scan_in[{chain}]")
            found.append({"chain": chain, "length": part_length, "partition": instance,
                          "inversion": (inverters + before + part_inverters) % 2})
            continue
        order = []
        total = inverters
        while kind == "flop":
            if where in owner:
                raise Failure(f"{netlist.path}: flop {where} lies on chains {owner[where]} and {chain}")
            owner[where] = chain
            order.append(where)
            total += 1
            kind, where, inverters = netlist.trace(netlist.pin_net(where, "SI"), False)
            total += inverters
        if where != f"scan_in[{chain}]":
            raise Failure(f"{netlist.path}: chain of scan_out[{chain}] starts at {where}")
        found.append({"chain": chain, "length": len(order), "inversion": total % 2,
                      "first": order[-1] if order else None, "last": order[0] if order else None})
    flops = netlist.flops()
    missing = [name for name in flops if name not in owner]
    return found, len(flops), missing


def structure(arguments):
    directions = pin_directions(arguments.models)
    part = Netlist(arguments.part, "corr_part", directions)
    part_chains, part_flops, part_missing = chains(part, PART_CHAINS)
    directions["corr_part"] = {name: direction for name, direction in part.ports.items()}
    top = Netlist(arguments.top, "dd_tracker", directions)
    partitions = sorted(name for name, (cell, _) in top.cells.items() if cell == "corr_part")
    if partitions != [f"u_corr{index}" for index in range(PARTITIONS)]:
        raise Failure(f"{arguments.top}: partitions {partitions}")
    lengths = [(entry["length"], entry["inversion"]) for entry in part_chains]
    top_chains, top_flops, top_missing = chains(top, TOP_CHAINS + PARTITIONS * PART_CHAINS, lengths)
    report = {"part": {"netlist": arguments.part, "flops": part_flops, "chains": part_chains,
                       "off_chain": part_missing},
              "top": {"netlist": arguments.top, "flops": top_flops, "chains": top_chains,
                      "off_chain": top_missing}}
    with open(arguments.out, "w") as handle:
        json.dump(report, handle, indent=1)

    problems = []
    for level in ("part", "top"):
        entry = report[level]
        if entry["off_chain"]:
            problems.append(f"{level}: {len(entry['off_chain'])} flops on no chain, "
                            f"first {', '.join(entry['off_chain'][:5])}")
        for chain in entry["chains"]:
            if chain["length"] > CHAIN_LIMIT:
                problems.append(f"{level} chain {chain['chain']}: {chain['length']} flops, over {CHAIN_LIMIT}")
            if chain["length"] == 0:
                problems.append(f"{level} chain {chain['chain']}: empty")
    for problem in problems:
        print(f"scan structure: {problem}")
    own = sum(chain["length"] for chain in top_chains[:TOP_CHAINS])
    print(f"scan structure: partition {part_flops} flops in {PART_CHAINS} chains, "
          f"top {top_flops} flops in {TOP_CHAINS} chains ({own} on them)")
    return 1 if problems else 0


# the first delay and polarity at which the output repeats the input to the end of the trace
def lag(outputs, inputs, first):
    length = len(outputs)
    for delay in range(first, length - 64):
        for inversion in (0, 1):
            if all(outputs[cycle] == inputs[cycle - delay] ^ inversion for cycle in range(delay, length)):
                return delay, inversion
    return None, None


def compare(arguments):
    with open(arguments.chains) as handle:
        report = json.load(handle)
    columns = {"top": (0, 1), "part": (2, 3)}
    with open(arguments.trace) as handle:
        rows = [line.split() for line in handle if line.strip()]
    if not rows:
        raise Failure(f"{arguments.trace} is empty")
    problems = []
    longest = 0
    shifted = 0
    for level in ("part", "top"):
        out_column, in_column = columns[level]
        for entry in report[level]["chains"]:
            chain = entry["chain"]
            outputs = [(int(row[out_column], 16) >> chain) & 1 for row in rows]
            inputs = [(int(row[in_column], 16) >> chain) & 1 for row in rows]
            delay, inversion = lag(outputs, inputs, 0)
            name = f"{level} chain {chain}"
            if delay is None:
                problems.append(f"{name}: the pattern never came out")
            elif delay != entry["length"]:
                problems.append(f"{name}: the pattern came out after {delay} cycles, the chain holds "
                                f"{entry['length']} flops")
            elif inversion != entry["inversion"]:
                problems.append(f"{name}: came out {'inverted' if inversion else 'true'} after {delay} "
                                f"cycles, expected {'inverted' if entry['inversion'] else 'true'}")
            else:
                shifted += 1
                longest = max(longest, delay)
    for problem in problems:
        print(f"scan shift: {problem}")
    total = report["part"]["flops"] * PARTITIONS + report["top"]["flops"]
    print(f"scan shift {'FAIL' if problems else 'PASS'}: {shifted} of "
          f"{len(report['part']['chains']) + len(report['top']['chains'])} chains shifted "
          f"(12 partition, 56 top with the partitions flat), {total} flops, longest chain {longest}")
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    tracing = commands.add_parser("structure")
    tracing.add_argument("--part", required=True)
    tracing.add_argument("--top", required=True)
    tracing.add_argument("--models", nargs="+", required=True)
    tracing.add_argument("--out", required=True)
    check = commands.add_parser("compare")
    check.add_argument("--chains", required=True)
    check.add_argument("--trace", required=True)
    arguments = parser.parse_args()
    try:
        return structure(arguments) if arguments.command == "structure" else compare(arguments)
    except Failure as failure:
        print(f"scan check: {failure}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
