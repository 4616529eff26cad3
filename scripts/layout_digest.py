#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import sys
import xml.etree.ElementTree as tree

try:
    import klayout.db as db
except ImportError:
    sys.exit("layout-digest: ERROR: the klayout Python module is missing")

FILES = ("final.def", "final.gds")


def layer_names(lyp=None, lyt=None):
    """Names by (layer, datatype): the layer properties first, the technology's layer map for the rest."""
    names = {}
    if lyt:
        text = open(lyt).read()
        for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
            names.setdefault((int(layer), int(datatype)), name)
    if lyp:
        for entry in tree.parse(lyp).iter("properties"):
            source = entry.findtext("source") or ""
            match = re.match(r"(\d+)/(\d+)", source)
            if not match:
                continue
            name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").strip()
            if name:
                names[(int(match.group(1)), int(match.group(2)))] = name
    return names


def def_digests(path):
    # The DEF writer puts no date, host or tool version into the file, so the whole file is hashed.
    with open(path, "rb") as handle:
        return {"sha256": hashlib.sha256(handle.read()).hexdigest()}


def properties(item):
    if not item.prop_id:
        return ""
    return " props " + repr(sorted((str(key), str(value)) for key, value in item.properties().items()))


def shape_text(shape):
    if shape.is_box():
        text = f"box {shape.box}"
    elif shape.is_polygon() or shape.is_simple_polygon():
        text = f"polygon {shape.polygon}"
    elif shape.is_path():
        text = f"path {shape.path}"
    elif shape.is_text():
        label = shape.text
        text = f"text {label.string!r} {label.trans} {label.size} {label.font} {label.halign} {label.valign}"
    else:
        text = str(shape)
    return text + properties(shape)


def digest(lines):
    lines.sort()
    return hashlib.sha256("\n".join(lines).encode()).hexdigest()


def gds_digests(path):
    # Only geometry, names and placements are hashed. The library's dates and name and the order of
    # cells and shapes in the stream are left out, since a rebuild changes them and nothing on the masks.
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise RuntimeError(f"{path} can't be read: {error}")
    digests = {}

    hierarchy = [f"dbu {layout.dbu:.9g}"] + [f"top {cell.name}" for cell in layout.top_cells()]
    for cell in layout.each_cell():
        hierarchy.append(f"cell {cell.name}")
        for inst in cell.each_inst():
            child = layout.cell(inst.cell_index).name
            placement = f"{cell.name} > {child} {inst.cplx_trans}"
            if inst.is_regular_array():
                placement += f" array {inst.a} {inst.b} {inst.na} {inst.nb}"
            hierarchy.append(placement + properties(inst))
    digests["hierarchy"] = digest(hierarchy)

    for index in layout.layer_indexes():
        info = layout.get_info(index)
        lines = []
        for cell in layout.each_cell():
            lines.extend(f"{cell.name}\t{shape_text(shape)}" for shape in cell.shapes(index).each())
        if lines:
            digests[f"{info.layer}/{info.datatype}"] = digest(lines)
    return digests


def order(key):
    level, name, item = key
    if "/" in item:
        layer, datatype = item.split("/")
        return (level, name, 1, int(layer), int(datatype))
    return (level, name, 0, 0, 0)


def compute(levels):
    digests = {}
    errors = []
    for level, folder in levels:
        for name in FILES:
            path = os.path.join(folder, name)
            if not os.path.isfile(path):
                errors.append(f"{level} {name}: {path} is missing")
                continue
            try:
                found = def_digests(path) if name.endswith(".def") else gds_digests(path)
            except RuntimeError as error:
                errors.append(f"{level} {name}: {error}")
                continue
            for item, value in found.items():
                digests[(level, name, item)] = value
    return digests, errors


def read_reference(path):
    reference = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f"layout-digest: ERROR: {path}:{number}: unparsed line: {line.strip()}")
            reference[tuple(fields[:3])] = fields[3]
    if not reference:
        sys.exit(f"layout-digest: ERROR: {path} holds no digest")
    return reference


def main():
    parser = argparse.ArgumentParser(description="Digests of the routed layouts, DEF and GDS, by level.")
    parser.add_argument("levels", nargs="+", metavar="LEVEL=FOLDER",
                        help="a level and the folder that holds its final.def and final.gds")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--write", metavar="FILE", help="write the digests to FILE")
    action.add_argument("--check", metavar="FILE", help="compare the digests with FILE")
    parser.add_argument("--source", default="", help="what the written digests were made from")
    parser.add_argument("--lyp", help="KLayout layer properties, for the layers' names in messages")
    parser.add_argument("--lyt", help="KLayout technology, for names that the layer properties lack")
    args = parser.parse_args()

    levels = []
    for entry in args.levels:
        level, _, folder = entry.partition("=")
        if not level or not folder:
            sys.exit(f"layout-digest: ERROR: {entry} is not LEVEL=FOLDER")
        levels.append((level, folder))

    digests, errors = compute(levels)
    for error in errors:
        print(f"layout-digest: ERROR: {error}")
    if errors:
        sys.exit(1)

    if args.write:
        with open(args.write, "w") as handle:
            handle.write(f"# generated by scripts/layout_digest.py from {args.source}\n")
            for key in sorted(digests, key=order):
                handle.write(" ".join(key) + f" {digests[key]}\n")
        print(f"layout-digest: wrote {len(digests)} digests of {2 * len(levels)} files to {args.write}")
        return

    reference = read_reference(args.check)
    names = layer_names(args.lyp, args.lyt)
    wanted = {level for level, _ in levels}
    reference = {key: value for key, value in reference.items() if key[0] in wanted}
    differ = []
    for key in sorted(set(reference) | set(digests), key=order):
        level, name, item = key
        if reference.get(key) == digests.get(key):
            continue
        label = f"{level} {name}"
        if "/" in item:
            layer, datatype = map(int, item.split("/"))
            label += f" layer {item} ({names.get((layer, datatype), 'unnamed')})"
        elif item == "hierarchy":
            label += " hierarchy"
        if key not in digests:
            label += " is missing from the build"
        elif key not in reference:
            label += " is new in the build"
        else:
            label += " differs"
        differ.append(label)
        print(f"layout-digest: {label}")

    files = sorted({" ".join(key[:2]) for key in reference})
    if differ:
        print(f"layout-digest FAIL: {len(differ)} of {len(reference)} digests differ from {args.check}")
        sys.exit(1)
    print(f"layout-digest PASS: {len(reference)} digests of {len(files)} files equal {args.check}")


if __name__ == "__main__":
    main()
