import argparse
import sys

FIGURES = ("cells", "slvt_cells", "hold_cells", "cell_area", "slvt_area", "hold_area", "tap_area", "spare_cells",
           "spare_area", "decap_cells", "decap_area", "fill_cells", "fill_area", "macro_area", "core_area")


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
    missing = [key for key in FIGURES if not isinstance(figures.get(key), float)]
    if missing:
        print(f"share-check FAIL: {path} has no {', '.join(missing)}; run the layout step of the share check again")
        sys.exit(1)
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
total = {key: top[key] + arguments.copies * partition[key] for key in FIGURES}

failures = []

# partition utilization: cells, spares, taps and macros over the core, never fill
used = partition["cell_area"] + partition["spare_area"] + partition["tap_area"] + partition["macro_area"]
utilization = 100 * used / partition["core_area"]
low = arguments.utilization - arguments.tolerance
high = arguments.utilization + arguments.tolerance
if not low <= utilization <= high:
    failures.append(f"partition utilization {utilization:.1f}% outside {low:g} to {high:g}%")

# shares by level and over the die, each partition counted once a copy
rows = []
apart = []
for name, level in (("top", top), ("partition", partition), ("total", total)):
    if level["cells"] == 0 or level["cell_area"] == 0:
        failures.append(f"{name} has no functional cells")
        continue
    slvt = 100 * level["slvt_cells"] / level["cells"]
    hold = 100 * level["hold_area"] / level["cell_area"]
    rows.append(f"{name} SLVT {slvt:.1f}% of {int(level['cells'])} cells, "
                f"hold buffers {hold:.1f}% of {level['cell_area']:.0f} um2 ({int(level['hold_cells'])} cells)")
    apart.append(f"{name} spares {int(level['spare_cells'])} ({level['spare_area']:.1f} um2), "
                 f"fill {int(level['fill_cells'])} ({level['fill_area']:.1f} um2, of which decoupling "
                 f"{int(level['decap_cells'])} cells, {level['decap_area']:.1f} um2)")
    if slvt > arguments.slvt:
        failures.append(f"{name} SLVT share {slvt:.1f}% over {arguments.slvt:g}%")
    if hold >= arguments.hold:
        failures.append(f"{name} hold buffer area {hold:.1f}% not under {arguments.hold:g}%")

print(f"share-check: partition utilization {utilization:.1f}% (target {arguments.utilization:g} "
      f"+- {arguments.tolerance:g}); " + "; ".join(rows))
print("share-check: apart from the cells, " + "; ".join(apart))
if failures:
    print("share-check FAIL: " + "; ".join(failures))
    sys.exit(1)
print("share-check PASS")
