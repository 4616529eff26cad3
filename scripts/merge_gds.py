"""Put the layout of hardened blocks into the empty cells of their name in a streamed GDS."""

import re
import sys

import pya


def same_layout(layout, first, second):
    for index in layout.layer_indexes():
        difference = pya.Region(first.begin_shapes_rec(index)) ^ pya.Region(second.begin_shapes_rec(index))
        if not difference.is_empty():
            return False
    return True


def placements(def_file, master):
    """Lower-left corners of the placed outlines of a master's instances, in microns."""
    text = open(def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    found = []
    pattern = r"-\s+(\S+)\s+" + re.escape(master) + r"\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
    for name, x, y in re.findall(pattern, text):
        found.append((name, int(x) / units, int(y) / units))
    return found


def place_as_in_def(layout, top, block, def_file):
    """Move each instance of the block so that its outline starts where the DEF places it."""
    wanted = placements(def_file, block.name)
    grid = layout.dbu
    for inst in list(top.each_inst()):
        if inst.cell_index != block.cell_index():
            continue
        box = inst.bbox()
        corner = (box.left * grid, box.bottom * grid)
        origin = (inst.trans.disp.x * grid, inst.trans.disp.y * grid)
        match = [entry for entry in wanted if abs(entry[1] - corner[0]) < 1e-3 and abs(entry[2] - corner[1]) < 1e-3]
        if match:
            continue
        # The stream places a cell that was empty then by its origin alone, so a mirrored copy lies one width off.
        match = [entry for entry in wanted if abs(entry[1] - origin[0]) < 1e-3 and abs(entry[2] - origin[1]) < 1e-3]
        if not match:
            sys.exit(f"ERROR: a {block.name} at {origin} matches no placement in {def_file}")
        shift = pya.Vector(inst.trans.disp.x - box.left, inst.trans.disp.y - box.bottom)
        inst.transform(pya.Trans(shift))
        print(f"{match[0][0]} moved by {shift.x * grid:.3f} {shift.y * grid:.3f} um to its place in the DEF")


def main():
    layout = pya.Layout()
    layout.read(top_gds)
    top = layout.top_cell()
    names = {cell.name: cell.cell_index() for cell in layout.each_cell()}

    for path in blocks.split():
        source = pya.Layout()
        source.read(path)
        block = source.top_cell()
        if block.name not in names:
            sys.exit(f"ERROR: {path}: no cell {block.name} in {top_gds}")
        target = layout.cell(names[block.name])
        if not target.is_empty():
            sys.exit(f"ERROR: {block.name} already has a layout in {top_gds}")

        # Read alongside: every name already taken comes in with a suffix.
        options = pya.LoadLayoutOptions()
        options.cell_conflict_resolution = pya.LoadLayoutOptions.RenameCell
        layout.read(path, options)
        added = [cell for cell in layout.each_cell() if cell.name not in names]

        # Library cells come from the same files at both levels, so a copy is replaced by the cell of its
        # name and keeps that name. A via of the block stays a cell of its own unless it equals the top's.
        swap = {}
        for cell in added:
            base = cell.name.rsplit("$", 1)[0]
            if base == cell.name or base not in names or base == block.name:
                continue
            original = layout.cell(names[base])
            if base.startswith("VIA") and not same_layout(layout, cell, original):
                continue
            swap[cell.cell_index()] = original.cell_index()
        for parent in added:
            for inst in parent.each_inst():
                if inst.cell_index in swap:
                    inst.cell_index = swap[inst.cell_index]
        replaced = len(swap)

        # the block's own copy moves into the empty cell that the top's instances name
        copy = next(cell for cell in added if cell.name.rsplit("$", 1)[0] == block.name and cell.name != block.name)
        target.move_instances(copy)
        target.move_shapes(copy)
        for index in [cell.cell_index() for cell in added]:
            if layout.is_valid_cell_index(index) and layout.cell(index).parent_cells() == 0:
                layout.prune_cell(index, -1)
        print(f"{path}: {block.name} merged, {replaced} copies of named cells replaced")
        place_as_in_def(layout, top, target, def_file)

    errors = 0
    for cell in layout.each_cell():
        if cell.name.rsplit("$", 1)[0] != cell.name and not cell.name.startswith("VIA"):
            print(f"ERROR: {cell.name} differs from the cell of its name")
            errors += 1
    if errors:
        sys.exit(1)
    layout.write(out)
    print(f"wrote {out}: {sum(1 for _ in layout.each_cell())} cells")


top_gds = globals()["top"]
def_file = globals()["def"]
main()
