import argparse
import re
import sys

parser = argparse.ArgumentParser(description="compare the port slacks of the routed database with those of a plain timer session")
parser.add_argument("--pair", action="append", nargs="+", required=True, metavar="REPORT",
                    help="the routed database's report of one level and mode, then the plain session's, in one or more parts")
parser.add_argument("--tolerance", type=float, default=2.0, help="largest difference in ps")
parser.add_argument("--paths-only", action="store_true",
                    help="compare only whether each port has a timed path on both sides, whatever its slack")
parser.add_argument("--out", help="file for the table of port groups")
arguments = parser.parse_args()

HEAD = re.compile(r"# port slacks of (\S+) in (\S+), (.+)")
ANNOTATION = re.compile(r"# annotation (\d+) unannotated, (\d+) partially annotated drivers")
CLOCKS = re.compile(r"# clocks((?: \S+ \d+\.\d+)*)")
COLUMNS = "port direction corner setup_ps hold_ps"
VALUE = r"(-?\d+\.\d+|none|clock)"
ROW = re.compile(rf"(\S+) (input|output) (SS|FF) {VALUE} {VALUE}")
END = re.compile(r"end (\d+)")


class Unreadable(Exception):
    pass


# {(port, corner): (direction, setup, hold)} of one report, with its level, mode, annotation and clock periods
def read_report(path):
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    if len(lines) < 5:
        raise Unreadable(f"{path}: {len(lines)} lines, too few for a report")
    head = HEAD.fullmatch(lines[0])
    annotation = ANNOTATION.fullmatch(lines[1])
    clocks = CLOCKS.fullmatch(lines[2])
    if not head or not annotation or not clocks or lines[3] != COLUMNS:
        raise Unreadable(f"{path}: the head is not that of a port slack report")
    end = END.fullmatch(lines[-1])
    if not end:
        raise Unreadable(f"{path}: no end line, so the report is cut short")
    rows = {}
    for number, line in enumerate(lines[4:-1], start=5):
        match = ROW.fullmatch(line)
        if not match:
            raise Unreadable(f"{path} line {number}: can't read: {line}")
        port, direction, corner, setup, hold = match.groups()
        if (setup == "clock") != (hold == "clock"):
            raise Unreadable(f"{path} line {number}: a clock on one side only: {line}")
        if (port, corner) in rows:
            raise Unreadable(f"{path} line {number}: {port} at {corner} is listed twice")
        rows[(port, corner)] = (direction, setup, hold)
    if int(end.group(1)) != len(rows):
        raise Unreadable(f"{path}: the end line counts {end.group(1)} rows, the report has {len(rows)}")
    return head.group(1), head.group(2), annotation.groups(), clocks.group(1).strip(), rows


def group_of(port):
    base = port.split("[")[0]
    return base.split("_")[0] if "_" in base else base


def difference(routed, plain):
    if routed in ("none", "clock") or plain in ("none", "clock"):
        return None if routed == plain else float("inf")
    return abs(float(routed) - float(plain))


def worst(values):
    numbers = [float(value) for value in values if value not in ("none", "clock")]
    return f"{min(numbers):.2f}" if numbers else "none"


failures = []
periods = []
table = []
compared = 0
largest = (0.0, "")
for reports in arguments.pair:
    if len(reports) < 2:
        failures.append(f"--pair {reports[0]} names no report of the plain session")
        continue
    routed_path, plain_paths = reports[0], reports[1:]
    try:
        design, mode, routed_annotation, routed_clocks, routed = read_report(routed_path)
        plain = {}
        for path in plain_paths:
            part_design, part_mode, part_annotation, part_clocks, part = read_report(path)
            if (part_design, part_mode) != (design, mode):
                raise Unreadable(f"{routed_path} is of {design} in {mode}, {path} of {part_design} in {part_mode}")
            if part_clocks != routed_clocks:
                failures.append(f"{design} {mode}: clock periods {routed_clocks or 'none'} in {routed_path}, "
                                f"{part_clocks or 'none'} in {path}")
            if part_annotation != routed_annotation:
                failures.append(f"{design} {mode}: {'/'.join(routed_annotation)} unannotated/partial drivers in "
                                f"{routed_path}, {'/'.join(part_annotation)} in {path}")
            if set(part) & set(plain):
                raise Unreadable(f"{path}: a port and corner of another part is listed again")
            plain.update(part)
    except Unreadable as error:
        failures.append(str(error))
        continue
    periods.append(f"# {design} {mode} clock periods: {routed_clocks or 'none'}")
    for port, corner in sorted(set(routed) - set(plain)):
        failures.append(f"{design} {mode} {corner}: {port} is missing from {' '.join(plain_paths)}")
    for port, corner in sorted(set(plain) - set(routed)):
        failures.append(f"{design} {mode} {corner}: {port} is missing from {routed_path}")

    # worst slack of each port group on both sides, and their largest difference
    groups = {}
    for port, corner in sorted(set(routed) & set(plain)):
        direction, routed_setup, routed_hold = routed[(port, corner)]
        plain_direction, plain_setup, plain_hold = plain[(port, corner)]
        if direction != plain_direction:
            failures.append(f"{design} {mode} {corner}: {port} is an {direction} on the routed database, "
                            f"an {plain_direction} in the plain session")
            continue
        compared += 1
        entry = groups.setdefault((corner, group_of(port), direction), {"ports": 0, "values": [], "gap": None})
        entry["ports"] += 1
        entry["values"].append((routed_setup, plain_setup, routed_hold, plain_hold))
        for side, one, other in (("setup", routed_setup, plain_setup), ("hold", routed_hold, plain_hold)):
            gap = difference(one, other)
            if gap is None:
                continue
            if gap == float("inf"):
                failures.append(f"{design} {mode} {corner}: {port} {side} {one} on the routed database, "
                                f"{other} in the plain session")
            elif gap > arguments.tolerance and not arguments.paths_only:
                failures.append(f"{design} {mode} {corner}: {port} {side} {one} ps on the routed database, "
                                f"{other} ps in the plain session")
            entry["gap"] = gap if entry["gap"] is None else max(gap, entry["gap"])
            if gap > largest[0]:
                largest = (gap, f"{design} {mode} {corner} {port} {side}")
    for (corner, group, direction), entry in sorted(groups.items(), key=lambda item: (item[0][0] != "SS", item[0][1:])):
        gap = "" if entry["gap"] is None else f"{entry['gap']:.2f}"
        table.append([design, mode, corner, group, direction, str(entry["ports"]),
                      *(worst(column) for column in zip(*entry["values"])), gap])

header = ["level", "mode", "corner", "group", "direction", "ports",
          "setup_routed", "setup_plain", "hold_routed", "hold_plain", "largest_gap"]
widths = [max(len(row[index]) for row in [header] + table) for index in range(len(header))]
text = "\n".join(periods + ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()
                             for row in [header] + table])
if arguments.out:
    with open(arguments.out, "w") as stream:
        stream.write(text + "\n")
print(text)

if failures:
    print(f"port-slacks FAIL: {len(failures)} differences or faults")
    for failure in failures[:40]:
        print("  " + failure)
    if len(failures) > 40:
        print(f"  and {len(failures) - 40} more")
    sys.exit(1)
if not compared:
    sys.exit("port-slacks FAIL: no port was compared")
where = f" ({largest[1]})" if largest[1] else ""
if arguments.paths_only:
    print(f"port-slacks PASS: {compared} ports and corners with a timed path on both sides or on neither, "
          f"largest difference {largest[0]:.2f} ps{where}")
    sys.exit(0)
print(f"port-slacks PASS: {compared} ports and corners within {arguments.tolerance:g} ps, "
      f"largest difference {largest[0]:.2f} ps{where}")
