import argparse
import os
import sys

parser = argparse.ArgumentParser(description="flat timing figures of every mode and corner against the limits")
parser.add_argument("folder")
parser.add_argument("--modes", nargs="+", default=["func", "shift"])
parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
parser.add_argument("--groups", nargs="*", default=[], metavar="NAME",
                    help="register groups that must keep --group-margin of setup in func at SS")
parser.add_argument("--group-margin", type=float, default=0.0, help="least setup slack of each group, in ps")
arguments = parser.parse_args()

failures = []
worst_cross = None
for mode in arguments.modes:
    for corner in arguments.corners:
        path = os.path.join(arguments.folder, f"{mode}_{corner}", "figures.txt")
        if not os.path.exists(path):
            failures.append(f"{mode} {corner}: no figures ({path})")
            continue
        figures = {}
        crossings = []
        groups = {}
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if words[0] == "cross_hold":
                    crossings.append((float(words[3]), words[1], int(words[2])))
                elif words[0] == "group_setup":
                    groups[words[1]] = (int(words[2]), float(words[3]))
                else:
                    figures[words[0]] = words[1]
        setup = float(figures["setup_wns_ps"])
        hold = float(figures["hold_wns_ps"])
        cross = min(crossings) if crossings else None
        summary = (f"flat {mode} {corner}: setup WNS {setup:+.1f} ps TNS {float(figures['setup_tns_ps']):.1f} ps, "
                   f"hold WNS {hold:+.1f} ps TNS {float(figures['hold_tns_ps']):.1f} ps")
        if cross:
            # partitions to each other through the channels and the centre, and to and from the top
            kinds = {}
            for slack, pair, count in crossings:
                source, sink = pair.split(">")
                kind = "partition-top" if sink == "top" else "top-partition" if source == "top" else "partition-partition"
                kinds[kind] = min(slack, kinds.get(kind, slack))
            count = sum(entry[2] for entry in crossings)
            summary += (", cross-level hold " + ", ".join(f"{kind} {slack:+.1f}" for kind, slack in sorted(kinds.items()))
                        + f" ps over {count} endpoints, worst {cross[1]}")
        print(summary)

        if setup < 0:
            failures.append(f"{mode} {corner}: setup WNS {setup:.1f} ps")
        if hold < 0:
            failures.append(f"{mode} {corner}: hold WNS {hold:.1f} ps")
        for slack, pair, count in crossings:
            if slack < 0:
                failures.append(f"{mode} {corner}: cross-level hold {slack:.1f} ps, {pair}")
        if not crossings:
            failures.append(f"{mode} {corner}: no path found between the levels")
        elif worst_cross is None or cross[0] < worst_cross[0]:
            worst_cross = (cross[0], cross[1], mode, corner)

        # register groups held to a margin of their own
        if mode == "func" and corner == "SS":
            for name in arguments.groups:
                if name not in groups:
                    failures.append(f"func SS: no setup figure of register group {name}")
                    continue
                count, slack = groups[name]
                print(f"flat func SS: group {name} setup {slack:+.1f} ps over {count} endpoints"
                      f" (least {arguments.group_margin:.1f} ps)")
                if slack < arguments.group_margin:
                    failures.append(f"func SS: group {name} setup {slack:.1f} ps, under {arguments.group_margin:.1f} ps")

        # parasitics that failed to land on a driven net
        loaded = int(figures["unannotated_loaded_drivers"])
        partial = int(figures["partially_annotated_drivers"])
        if loaded or partial:
            failures.append(f"{mode} {corner}: {loaded} loaded drivers without parasitics, {partial} in part")

if worst_cross:
    print(f"flat worst cross-level hold {worst_cross[0]:+.1f} ps ({worst_cross[1]}, {worst_cross[2]} {worst_cross[3]})")
if failures:
    print("flat-timing FAIL: " + "; ".join(failures))
    sys.exit(1)
print("flat-timing PASS")
