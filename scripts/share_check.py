import argparse
import sys


def read_figures(path):
    figures = {}
    with open(path) as stream:
        for line in stream:
            key, value = line.split(None, 1)
            value = value.strip()
            try:
                figures[key] = float(value)
            except ValueError:
                figures[key] = value
    return figures


parser = argparse.ArgumentParser(description="utilization, SLVT and hold buffer shares of both levels")
parser.add_argument("partition")
parser.add_argument("top")
parser.add_argument("--copies", type=int, default=4)
parser.add_argument("--utilization", type=float, default=54.0)
parser.add_argument("--tolerance", type=float, default=3.0)
parser.add_argument("--slvt", type=float, default=25.0)
parser.add_argument("--hold", type=float, default=10.0)
arguments = parser.parse_args()

partition = read_figures(arguments.partition)
top = read_figures(arguments.top)
total = {key: top[key] + arguments.copies * partition[key]
         for key in ("cells", "slvt_cells", "cell_area", "hold_area", "hold_cells")}

failures = []

# partition utilization: cells, taps and macros over the core
used = partition["cell_area"] + partition["tap_area"] + partition["macro_area"]
utilization = 100 * used / partition["core_area"]
low = arguments.utilization - arguments.tolerance
high = arguments.utilization + arguments.tolerance
if not low <= utilization <= high:
    failures.append(f"partition utilization {utilization:.1f}% outside {low:g} to {high:g}%")

# shares by level and over the die, each partition counted once a copy
rows = []
for name, level in (("top", top), ("partition", partition), ("total", total)):
    slvt = 100 * level["slvt_cells"] / level["cells"]
    hold = 100 * level["hold_area"] / level["cell_area"]
    rows.append(f"{name} SLVT {slvt:.1f}% of {int(level['cells'])} cells, "
                f"hold buffers {hold:.1f}% of {level['cell_area']:.0f} um2 ({int(level['hold_cells'])} cells)")
    if slvt > arguments.slvt:
        failures.append(f"{name} SLVT share {slvt:.1f}% over {arguments.slvt:g}%")
    if hold >= arguments.hold:
        failures.append(f"{name} hold buffer area {hold:.1f}% not under {arguments.hold:g}%")

print(f"share-check: partition utilization {utilization:.1f}% (target {arguments.utilization:g} "
      f"+- {arguments.tolerance:g}); " + "; ".join(rows))
if failures:
    print("share-check FAIL: " + "; ".join(failures))
    sys.exit(1)
print("share-check PASS")
