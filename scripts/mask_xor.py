#!/usr/bin/env python3
import argparse
import re
import sys
import time
from collections import Counter

try:
    import klayout.db as db
except ImportError:
    sys.exit("mask-xor: ERROR: the klayout Python module is missing")

from layout_digest import layer_names

METAL_ONLY = re.compile(r"^(M[1-5]|V[1-4])$")


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        sys.exit(f"mask-xor: ERROR: {path} can't be read: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"mask-xor: ERROR: {path} has {len(tops)} top cells, expected one")
    return layout


def layer_labels(layout, index):
    found = Counter()
    if not any(cell.shapes(index).each(db.Shapes.STexts) for cell in layout.each_cell()):
        return found
    shapes = layout.top_cell().begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found[(text.string, text.x, text.y)] += 1
        shapes.next()
    return found


def main():
    parser = argparse.ArgumentParser(description="Layer by layer XOR of two GDS files of one top.")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--lyp", help="KLayout layer properties, for the layers' names")
    parser.add_argument("--lyt", help="KLayout technology, for names that the layer properties lack")
    parser.add_argument("--out", help="list of the layers that differ")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    start = time.time()
    names = layer_names(args.lyp, args.lyt)
    before = read(args.before)
    after = read(args.after)
    if abs(before.dbu - after.dbu) > 1e-12:
        sys.exit(f"mask-xor: ERROR: database units differ, {before.dbu} and {after.dbu} um")
    if before.top_cell().name != after.top_cell().name:
        sys.exit(f"mask-xor: ERROR: top cells differ, {before.top_cell().name} and {after.top_cell().name}")

    # one deep store for both files
    # Deep regions keep the hierarchy, so a cell is compared once, not at each of its placements. Flat
    # regions took 10 minutes on the 2.0 top. The XOR reads both sides merged, since regions keep merged
    # semantics, and an explicit merge is left out because it took a minute on V0 alone.
    store = db.DeepShapeStore()
    store.threads = args.threads
    layers = sorted({(info.layer, info.datatype) for layout in (before, after)
                     for info in map(layout.get_info, layout.layer_indexes())})

    rows = []
    for layer, datatype in layers:
        sides = []
        for layout in (before, after):
            index = layout.find_layer(layer, datatype)
            region = db.Region() if index is None else db.Region(layout.top_cell().begin_shapes_rec(index), store)
            region.merged_semantics = True
            sides.append((region, Counter() if index is None else layer_labels(layout, index)))
        area = (sides[0][0] ^ sides[1][0]).area() * before.dbu ** 2
        changed_labels = sum(((sides[0][1] - sides[1][1]) + (sides[1][1] - sides[0][1])).values())
        if area == 0 and changed_labels == 0:
            continue
        name = names.get((layer, datatype), "unnamed")
        allowed = bool(METAL_ONLY.match(name.split()[0]))
        rows.append((f"{layer}/{datatype}", name, area, changed_labels, allowed))

    lines = [f"# {args.before} against {args.after}",
             f"{'layer':8} {'name':16} {'area um2':>14} {'labels':>7}  allowed"]
    for layer, name, area, changed_labels, allowed in rows:
        lines.append(f"{layer:8} {name:16} {area:14.6f} {changed_labels:7d}  {'yes' if allowed else 'NO'}")
    outside = [f"{layer} {name}" for layer, name, _, _, allowed in rows if not allowed]
    seconds = time.time() - start
    if outside:
        verdict = (f"mask-xor FAIL: layers outside M1 to M5 and V1 to V4 differ: {', '.join(outside)}"
                   f" ({seconds:.0f} s)")
    else:
        verdict = (f"mask-xor PASS: {len(rows)} of {len(layers)} layers differ, none outside M1 to M5 and V1 to V4"
                   f" ({seconds:.0f} s)")
    lines.append(verdict)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[1:]))
    sys.exit(1 if outside else 0)


if __name__ == "__main__":
    main()
