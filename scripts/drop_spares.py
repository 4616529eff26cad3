#!/usr/bin/env python3
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(spare_\w+)\s*\((.*?)\);\s*$", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")

text = sys.stdin.read()
removed = {}
for match in INSTANCE.finditer(text):
    removed[match[2]] = (match[1], dict((pin, net.strip()) for pin, net in PIN.findall(match[3])))
if not removed:
    sys.exit("drop_spares: no spare cells in the netlist")

# every spare output is open, but for the flop's link to the next flop's scan input
ties = {pins["L"] for cell, pins in removed.values() if cell.startswith("TIELO")}
links = {}
problems = []
for name, (cell, pins) in removed.items():
    if cell.startswith("SDFH"):
        links[pins["QN"]] = pins.get("SI")
    elif cell.startswith("TIELO"):
        continue
    else:
        outputs = [pin for pin in pins if pin not in ("A", "B", "A1", "A2", "B1", "B2")]
        if outputs:
            problems.append(f"{name} drives {', '.join(outputs)}")
        if any(net not in ties for net in pins.values()):
            problems.append(f"{name} has an input off its tie")

kept = INSTANCE.sub("", text)
for net in ties:
    if re.search(r"\(" + re.escape(net) + r"\)", kept):
        problems.append(f"tie net {net} reaches a cell that is not a spare")
# two spare flops may follow each other in a chain, and the link then runs on through the second
spare_scan_ins = set(links.values())
for net, scan_in in links.items():
    loads = re.findall(r"\.(\w+)\(" + re.escape(net) + r"\)", kept)
    if not loads and net in spare_scan_ins:
        loads = ["SI"]
    if loads != ["SI"]:
        problems.append(f"spare flop output {net} has loads {loads or 'none'}, not one scan input")
    if not scan_in:
        problems.append(f"spare flop driving {net} has no scan input")
if problems:
    sys.exit("drop_spares: " + "; ".join(problems[:10]))

# each spare flop leaves its chain as a plain link from the flop before it
assigns = "".join(f" assign {net} = {scan_in};\n" for net, scan_in in sorted(links.items()))
kept = re.sub(r"^\s*wire\s+(" + "|".join(re.escape(net) for net in ties) + r");\n", "", kept, flags=re.M)
end = kept.rindex("endmodule")
sys.stdout.write(kept[:end] + assigns + kept[end:])
print(f"drop_spares: {len(removed)} spare cells taken out, {len(links)} flops bypassed in their chains",
      file=sys.stderr)
