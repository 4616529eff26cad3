"""Put the layout of hardened blocks into the empty cells of their name in a streamed GDS."""

import sys

import pya


def same_layout(layout, first, second):
    for index in layout.layer_indexes():
        difference = pya.Region(first.begin_shapes_rec(index)) ^ pya.Region(second.begin_shapes_rec(index))
        if not difference.is_empty():
            return False
    return True


def main():
    layout = pya.Layout()
    layout.read(top_gds)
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
main()
