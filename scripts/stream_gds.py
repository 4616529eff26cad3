"""Stream a routed DEF to GDS, with the cells' layout taken from their own GDS files."""

import re
import sys

import pya

PIN_DATATYPE = 251
DRAWN_DATATYPE = 0


def main():
    technology = pya.Technology()
    technology.load(tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lefs.split()
    options.lefdef_config.read_lef_with_def = False

    layout = pya.Layout()
    layout.read(def_file, options)
    top = layout.cell(design)

    # The DEF reader draws each cell from its LEF; the GDS files replace that with the real layout.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in gds.split():
        layout.read(path)

    # Pin shapes come in on the pin datatype only. The deck and the level above read drawn metal, so
    # each pin of the top cell is drawn as well.
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != PIN_DATATYPE:
            continue
        drawn = layout.layer(info.layer, DRAWN_DATATYPE)
        top.shapes(drawn).insert(top.shapes(index))

    result = pya.Layout()
    result.dbu = layout.dbu
    result.create_cell(design).copy_tree(top)

    allowed = re.compile(empty) if empty else None
    errors = 0
    for cell in result.each_cell():
        if cell.is_empty():
            if allowed and allowed.match(cell.name):
                print(f"empty cell allowed: {cell.name}")
            else:
                print(f"ERROR: cell {cell.name} has no layout in any GDS file")
                errors += 1
        elif cell.name != design and cell.parent_cells() == 0:
            print(f"ERROR: cell {cell.name} is placed nowhere")
            errors += 1
    if errors:
        sys.exit(1)
    result.write(out)
    print(f"wrote {out}: {sum(1 for _ in result.each_cell())} cells")


def_file = globals()["def"]
empty = globals().get("empty", "")
main()
