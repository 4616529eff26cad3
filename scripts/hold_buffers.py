#!/usr/bin/env python3
"""Where a routed level's hold buffers sit: each chain of hold buffers, from the cell or port that drives it to the
pins that it reaches, counted by the driver's kind and the endpoint's unit and pin.

    python3 scripts/hold_buffers.py build/dd_tracker/final.v [--prefix hold] [--above N]

Reads the flat netlist that the layout writes. A hold buffer is an instance whose name is the prefix and a number. It
stops with an error on a netlist that it can't read: no module, an instance statement it can't parse, no hold buffer,
or a chain whose input or loads it can't find.
"""
import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("netlist")
parser.add_argument("--prefix", default="hold")
parser.add_argument("--top", type=int, default=20, help="rows of each table")
parser.add_argument("--above", type=int, default=-1,
                    help="count only the buffers numbered above this, such as those a later step added")
arguments = parser.parse_args()

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}


def fail(message):
    print(f"hold-buffers FAIL: {message}")
    sys.exit(1)


with open(arguments.netlist) as stream:
    text = stream.read()
module = re.search(r"^\s*module\s+(\S+)", text, re.M)
if not module:
    fail(f"{arguments.netlist} holds no module")
body = text[module.end():]

# statements end with ';' outside escaped names; escaped names end at white space; the first is the port list
statements = []
current = []
index = 0
while index < len(body):
    char = body[index]
    if char == "\\":
        end = index
        while end < len(body) and not body[end].isspace():
            end += 1
        current.append(body[index:end])
        index = end
        continue
    if char == ";":
        statements.append("".join(current).strip())
        current = []
    else:
        current.append(char)
    index += 1

NAME = r"(\\\S+|[A-Za-z_][\w$]*)"
instance_re = re.compile(r"^" + NAME + r"\s+" + NAME + r"\s*\((.*)\)$", re.S)
connection_re = re.compile(r"\.(\w+)\s*\(")
cells = {}
connections = collections.defaultdict(list)
for statement in statements[1:]:
    if not statement or re.match(r"^(input|output|inout|wire|assign|endmodule|module)\b", statement):
        continue
    match = instance_re.match(statement)
    if not match:
        fail(f"can't read the statement: {statement[:120]}")
    cell, name, inner = match.groups()
    cells[name] = cell
    for pin_match in connection_re.finditer(inner):
        start = pin_match.end()
        depth = 1
        end = start
        while depth:
            if end >= len(inner):
                fail(f"{name}: connection .{pin_match.group(1)} never ends")
            if inner[end] == "\\":
                while not inner[end].isspace():
                    end += 1
                continue
            depth += {"(": 1, ")": -1}.get(inner[end], 0)
            end += 1
        value = inner[start:end - 1].strip()
        nets = [net.strip() for net in value.strip("{}").split(",")] if value.startswith("{") else [value]
        for bit, net in enumerate(reversed(nets)):
            if net and not re.match(r"^\d+'[bh]", net):
                pin = pin_match.group(1) if len(nets) == 1 else f"{pin_match.group(1)}[{bit}]"
                connections[net].append((name, pin))

hold_re = re.compile(r"^" + re.escape(arguments.prefix) + r"\d+$")
holds = [name for name in cells if hold_re.match(name)]
if not holds:
    fail(f"no instance named {arguments.prefix}N in {arguments.netlist}")
output_of = {}
input_of = {}
for net, pins in connections.items():
    for name, pin in pins:
        if name in cells and hold_re.match(name):
            if pin == "Y":
                output_of[name] = net
            elif pin == "A":
                input_of[name] = net
for name in holds:
    if name not in output_of or name not in input_of:
        fail(f"{name} has no A or Y connection")


def is_buffer(name):
    return bool(hold_re.match(name)) or (cells.get(name, "").startswith("BUF") and not name.startswith("clk"))


def unit_of(name):
    name = name.lstrip("\\")
    head = re.split(r"[./]", name)[0]
    return head if head.startswith("u_") else "top logic"


def kind_of(name, pin):
    cell = cells.get(name, "")
    bus = re.sub(r"\[.*", "", pin)
    if cell == "corr_part":
        return f"partition pin {bus}"
    if cell.startswith("fakeram"):
        return f"SRAM pin {bus}"
    if cell.startswith(("SDF", "DFF")):
        return f"flop {pin}"
    return f"{cell or 'port'} {pin}"


# a chain's first buffer is one whose input is not driven by another hold buffer
driven_by_hold = {output_of[name] for name in holds}
firsts = [name for name in holds if input_of[name] not in driven_by_hold]
chains = collections.Counter()
endpoints = collections.defaultdict(set)
drivers = collections.Counter()
reached = set()
pairs = collections.Counter()
counted_ends = set()
for first in firsts:
    # driver of the chain
    net = input_of[first]
    sources = [(name, pin) for name, pin in connections[net] if pin in OUTPUT_PINS or cells.get(name) in ("corr_part",)
               or cells.get(name, "").startswith("fakeram")]
    sources = [(name, pin) for name, pin in sources if (name, pin) != (first, "A")]
    if not sources:
        driver = "input port"
    else:
        name, pin = sources[0]
        driver = f"{kind_of(name, pin)} ({unit_of(name)})"
    # cells of the chain and its ends
    count = 0
    ends = set()
    stack = [first]
    seen = set()
    while stack:
        name = stack.pop()
        if name in seen:
            continue
        seen.add(name)
        if hold_re.match(name) and name not in reached:
            if int(name[len(arguments.prefix):]) > arguments.above:
                count += 1
            reached.add(name)
        loads = [(load, pin) for load, pin in connections[output_of[name]] if load != name]
        if not loads:
            ends.add(("output port", output_of[name]))
        for load, pin in loads:
            if load == name:
                continue
            if is_buffer(load) and load in output_of:
                stack.append(load)
            elif is_buffer(load):
                net = next((n for n, pins in connections.items() if (load, "Y") in pins), None)
                if net is None:
                    fail(f"{load} has no Y connection")
                output_of[load] = net
                stack.append(load)
            else:
                ends.add((load, pin))
    if count:
        counted_ends |= ends
    for load, pin in ends:
        key = ("output port", pin) if load == "output port" else (unit_of(load), kind_of(load, pin))
        chains[key] += count / len(ends)
        endpoints[key].add((load, pin))
        pairs[(driver, key)] += count / len(ends)
    drivers[driver] += count

total = len(holds)
counted = sum(1 for name in holds if int(name[len(arguments.prefix):]) > arguments.above)
print(f"{total} hold buffers in {len(firsts)} chains of {arguments.netlist}" +
      (f", {counted} of them numbered above {arguments.above} and counted below" if arguments.above >= 0 else ""))
print(f"{len(counted_ends)} endpoint pins lie behind the counted buffers")
print(f"{'buffers':>8} {'pins':>6}  endpoint unit and pin")
for key, count in sorted(chains.items(), key=lambda item: -item[1])[:arguments.top]:
    print(f"{count:8.0f} {len(endpoints[key]):6d}  {key[0]}, {key[1]}")
print(f"{'buffers':>8}  driver of the chain")
for key, count in drivers.most_common(arguments.top):
    print(f"{count:8d}  {key}")
print(f"{'buffers':>8}  driver and endpoint")
for (driver, key), count in sorted(pairs.items(), key=lambda item: -item[1])[:arguments.top]:
    print(f"{count:8.0f}  {driver} -> {key[0]}, {key[1]}")
if len(reached) != total:
    fail(f"{total - len(reached)} hold buffers lie on no chain from a first buffer")
print("hold-buffers PASS: every hold buffer lies on a chain with a driver and an end")
