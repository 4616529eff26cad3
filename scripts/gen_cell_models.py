#!/usr/bin/env python3
import gzip
import re
import sys

ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
GROUP = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{')


def expression(text):
    text = text.strip()
    if text in ("0", "1"):
        return f"1'b{text}"
    if re.search(r"[^\w\s!*+^()]", text) or re.search(r"\w\s+\w", text):
        raise ValueError(f"function not understood: {text}")
    return text.replace("!", "~").replace("*", "&").replace("+", "|")


def cells(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        lines = handle.read().splitlines()
    depth = 0
    cell = None
    group = None
    for line in lines:
        match = GROUP.match(line)
        if match:
            kind, name = match.group(1), match.group(2).strip().strip('"')
            if kind == "cell" and depth == 1:
                cell = {"name": name, "pins": {}, "ff": None, "other": False}
            elif cell is not None and depth == 2:
                if kind == "pin":
                    group = cell["pins"].setdefault(name, {})
                elif kind == "ff":
                    group = cell["ff"] = {"names": [part.strip() for part in name.split(",")]}
                elif kind in ("latch", "statetable", "ff_bank", "latch_bank", "bus", "bundle"):
                    cell["other"] = True
                    group = None
                else:
                    group = None
        else:
            attribute = ATTRIBUTE.match(line)
            if attribute and group is not None and depth == 3:
                group.setdefault(attribute.group(1), attribute.group(2))
        depth += line.count("{") - line.count("}")
        if cell is not None and depth == 1:
            yield cell
            cell = None
            group = None
        if depth == 2:
            group = None


def model(cell):
    pins = [(name, entry) for name, entry in cell["pins"].items() if entry.get("direction") in ("input", "output")]
    flop = cell["ff"]
    if cell["other"] or (flop and ("clear" in flop or "preset" in flop)):
        return None
    lines = [f"module {cell['name']} ({', '.join(name for name, _ in pins)});"]
    for name, entry in pins:
        lines.append(f"  {entry['direction']} {name};")
    if flop:
        state, complement = flop["names"]
        clock = flop["clocked_on"].strip()
        edge = "negedge" if clock.startswith("!") else "posedge"
        lines.append(f"  reg {state};")
        lines.append(f"  wire {complement} = ~{state};")
        lines.append(f"  always @({edge} {clock.lstrip('!')}) {state} <= {expression(flop['next_state'])};")
    for name, entry in pins:
        if entry["direction"] == "output":
            if "function" not in entry:
                return None
            lines.append(f"  assign {name} = {expression(entry['function'])};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    if len(sys.argv) < 3:
        print("usage: gen_cell_models.py OUT LIBERTY...")
        return 1
    written = 0
    skipped = []
    with open(sys.argv[1], "w") as out:
        for path in sys.argv[2:]:
            for cell in cells(path):
                text = model(cell)
                if text is None:
                    skipped.append(cell["name"])
                    continue
                out.write(text + "\n\n")
                written += 1
    families = sorted({re.sub(r"x\w*$", "", name) for name in skipped})
    print(f"{written} cell models written, {len(skipped)} left out ({', '.join(families)})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
