#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
SPARE = re.compile(r"^spare_(\d\d)_(clk|axi_clk)_(\w+)$")


def cut(text, name):
    match = re.search(r"^%s \d+ ;\n(.*?)^END %s\n" % (name, name), text, re.S | re.M)
    statements = [statement.strip() for statement in match.group(1).split(";") if statement.strip()]
    return text[:match.start()], statements, text[match.end():]


def paste(head, name, statements, tail):
    body = "".join("    %s ;\n" % statement for statement in statements)
    return "%s%s %d ;\n%sEND %s\n%s" % (head, name, len(statements), body, name, tail)


class Layout:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.head, self.components, rest = cut(text, "COMPONENTS")
        self.middle, self.nets, self.tail = cut(rest, "NETS")
        self.index()

    def index(self):
        self.component = {statement.split()[1]: number for number, statement in enumerate(self.components)}
        self.net = {statement.split()[1]: number for number, statement in enumerate(self.nets)}
        self.net_of = {}
        for number, statement in enumerate(self.nets):
            connections = re.split(r"\s\+\s", statement, 1)[0]
            for instance, pin in re.findall(r"\( (\S+) (\S+) \)", connections):
                self.net_of[(instance, pin)] = statement.split()[1]

    def write(self, path):
        text = paste(self.head, "COMPONENTS", self.components, self.middle)
        with open(path, "w") as handle:
            handle.write(text + paste("", "NETS", self.nets, self.tail))

    def place(self, instance):
        words = self.components[self.component[instance]].split()
        index = next(index for index, word in enumerate(words) if word in ("PLACED", "FIXED"))
        return words[index], int(words[index + 2]), int(words[index + 3])

    def edit_component(self, instance, old, new):
        number = self.component[instance]
        self.components[number] = re.sub(old, new, self.components[number], 1)

    def disconnect(self, instance, pin):
        net = self.net_of.pop((instance, pin), None)
        if net:
            number = self.net[net]
            self.nets[number] = re.sub(r"\( %s %s \) ?" % (re.escape(instance), re.escape(pin)), "", self.nets[number], 1)
        return net

    def connect(self, instance, pin, net):
        self.disconnect(instance, pin)
        if net not in self.net:
            self.net[net] = len(self.nets)
            self.nets.append("- %s + USE SIGNAL" % net)
        number = self.net[net]
        self.nets[number] = re.sub(r"^(- \S+)", lambda match: "%s ( %s %s )" % (match.group(1), instance, pin), self.nets[number], 1)
        self.net_of[(instance, pin)] = net

    def loads(self, net):
        connections = re.split(r"\s\+\s", self.nets[self.net[net]], 1)[0]
        return re.findall(r"\( (\S+) (\S+) \)", connections)


def clusters_of(layout):
    clusters = {}
    for name in layout.component:
        match = SPARE.match(name)
        if match:
            clusters.setdefault("%s_%s" % match.groups()[:2], {})[match.group(3)] = name
    return clusters


def functional_pin(layout):
    # a logic gate's input, clear of the clock, scan enable and chain links that the check follows
    for name, number in sorted(layout.component.items()):
        master = layout.components[number].split()[2]
        if master.startswith(("AO2", "OA2")) and not name.startswith("spare_") and (name, "A1") in layout.net_of and (name, "Y") in layout.net_of:
            return name
    sys.exit("spare faults: no AO2*/OA2* gate with A1 and Y connected in the layout")


def run_check(arguments, def_file, reference, log):
    command = [sys.executable, os.path.join(HERE, "spare_check.py"), "--def", def_file, "--reference", reference]
    command += [word for lef in arguments.lef for word in ("--lef", lef)] + arguments.check
    result = subprocess.run(command, capture_output=True, text=True)
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    return result.returncode, [line for line in result.stdout.splitlines() if line.startswith("FAIL ")]


def main():
    parser = argparse.ArgumentParser(description="the spare check on bad copies of a layout")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("check", nargs="*", help="further options of the spare check, after --")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    # Where the layout itself fails, the faults still run, each judged on what it adds to the layout's own misses, so
    # that the check is seen to work, but the target fails.
    good, baseline = run_check(arguments, arguments.def_file, arguments.reference, os.path.join(arguments.out, "good.log"))
    print("good copy %s: %s" % (arguments.def_file, "passes" if good == 0 else "fails"))
    for line in baseline:
        print("    " + line)

    layout = Layout(arguments.def_file)
    clusters = clusters_of(layout)
    names = sorted(clusters)
    if not names:
        print("spare-check-faults: FAIL, %s holds no spare cluster to put faults into" % arguments.def_file)
        return 1
    cluster = clusters[names[len(names) // 2]]
    gate = functional_pin(layout)
    gate_net = layout.net_of[(gate, "Y")]
    faults = []

    # clusters near the middle of the core moved to its corner, in both layouts
    # Every cluster within 20 um of the middle goes, so that the cells there are beyond the limit at any grid pitch.
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", layout.head, re.M).group(1))
    rows = [tuple(int(value) for value in match.groups())
            for match in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY \d+ STEP (\S+)", layout.head, re.M)]
    corner = (min(row[0] for row in rows), min(row[1] for row in rows))
    middle = ((corner[0] + max(row[0] + row[2] * row[3] for row in rows)) / 2, (corner[1] + max(row[1] for row in rows)) / 2)
    central = [key for key in names if max(abs(layout.place(clusters[key]["tie"])[1] - middle[0]),
                                           abs(layout.place(clusters[key]["tie"])[2] - middle[1])) < 20 * units]
    reference = Layout(arguments.reference)
    for key in central:
        origin = layout.place(clusters[key]["tie"])
        for copy in (layout, reference):
            for name in clusters[key].values():
                _, x, y = copy.place(name)
                copy.edit_component(name, r"\( \S+ \S+ \)", "( %d %d )" % (x - origin[1] + corner[0], y - origin[2] + corner[1]))
    faults.append(("reach", "clusters %s moved to the corner of the core" % " ".join(central), "reach", "farther than"))
    layout.write(os.path.join(arguments.out, "reach.def"))
    reference.write(os.path.join(arguments.out, "reach_reference.def"))

    def fault(name, story, kind, message, *edits):
        copy = Layout(arguments.def_file)
        for edit in edits:
            edit(copy)
        copy.write(os.path.join(arguments.out, name + ".def"))
        faults.append((name, story, kind, message))

    # ties, loads, placement, chain and counts, each on the cluster in the middle of the list
    tie_net = layout.net_of[(cluster["tie"], "L")]
    flop = cluster["flop"]
    chain_in = layout.net_of[(flop, "SI")]
    chain_out = layout.net_of[(flop, "QN")]
    fault("tie_cut", "%s B cut from the tie" % cluster["nand0"], "tie", cluster["nand0"] + " B",
          lambda copy: copy.disconnect(cluster["nand0"], "B"))
    fault("tie_outside", "%s A1 moved onto the tie net %s" % (gate, tie_net), "tie", "%s drives %s A1" % (cluster["tie"], gate),
          lambda copy: copy.connect(gate, "A1", tie_net))
    fault("output_load", "%s A1 hung on %s Y" % (gate, cluster["nor1"]), "load", cluster["nor1"] + " Y",
          lambda copy: copy.connect(gate, "A1", layout.net_of.get((cluster["nor1"], "Y"), "spare_fault_load")),
          lambda copy: copy.connect(cluster["nor1"], "Y", copy.net_of[(gate, "A1")]))
    fault("flop_load", "%s A1 hung on the chain link of %s" % (gate, flop), "load", "%s drives %s A1" % (flop, gate),
          lambda copy: copy.connect(gate, "A1", chain_out))
    fault("unfixed", "%s placed, not fixed" % cluster["buf"], "placement", cluster["buf"],
          lambda copy: copy.edit_component(cluster["buf"], r"\+ FIXED", "+ PLACED"))
    fault("moved", "%s moved by four sites" % cluster["aoi21"], "placement", cluster["aoi21"],
          lambda copy: copy.edit_component(cluster["aoi21"], r"\( (\S+) (\S+) \)",
                                           lambda match: "( %d %s )" % (int(match.group(1)) + round(0.216 * units), match.group(2))))

    # an axi_clk flop onto the clock net of a clk one where the level has both, else a flop onto a logic output
    axi_clusters = [key for key in names if key.endswith("_axi_clk")]
    clk_clusters = [key for key in names if not key.endswith("_axi_clk")]
    if axi_clusters and clk_clusters:
        moved_flop = clusters[axi_clusters[0]]["flop"]
        clock_net = layout.net_of[(clusters[clk_clusters[0]]["flop"], "CLK")]
        story = "%s CLK moved onto %s, the clock net of %s" % (moved_flop, clock_net, clusters[clk_clusters[0]]["flop"])
    else:
        moved_flop, clock_net = flop, gate_net
        story = "%s CLK moved onto %s, the output of %s" % (flop, gate_net, gate)
    fault("clock", story, "clock", moved_flop, lambda copy: copy.connect(moved_flop, "CLK", clock_net))

    # an axi_clk cluster of the AXI region made a clk one, names and clock alike, in both layouts
    if axi_clusters and clk_clusters:
        renamed = axi_clusters[0]
        old_label = "spare_%s_" % renamed
        new_label = old_label.replace("_axi_clk_", "_clk_")
        copy = Layout(arguments.def_file)
        copy.connect(clusters[renamed]["flop"], "CLK", clock_net)
        for source, target in ((copy, "axi_region.def"), (Layout(arguments.reference), "axi_region_reference.def")):
            source.write(os.path.join(arguments.out, target))
            path = os.path.join(arguments.out, target)
            with open(path) as handle:
                text = handle.read()
            with open(path, "w") as handle:
                handle.write(text.replace(old_label, new_label))
        faults.append(("axi_region", "%s renamed %s and put on clk" % (old_label + "*", new_label + "*"), "clock",
                       "on axi_clk, fewer than every other one"))

    def bypass(copy):
        for instance, pin in copy.loads(chain_out):
            if (instance, pin) != (flop, "QN"):
                copy.connect(instance, pin, chain_in)
        copy.disconnect(flop, "SI")
    fault("chain", "%s bypassed in its chain" % flop, "scan", flop, bypass)
    fault("enable", "%s SE moved onto an open net" % flop, "scan", flop + " SE",
          lambda copy: copy.connect(flop, "SE", "spare_fault_enable"))

    def drop(copy):
        for pin in ("A", "B", "Y"):
            copy.disconnect(cluster["xor2"], pin)
        del copy.components[copy.component[cluster["xor2"]]]
        copy.index()
    fault("dropped", "%s removed" % cluster["xor2"], "count", "no xor2", drop)
    fault("master", "%s made a NAND2xp33" % cluster["nand1"], "count", cluster["nand1"] + " is NAND2xp33",
          lambda copy: copy.edit_component(cluster["nand1"], r"NAND2xp5_", "NAND2xp33_"))

    missed = []
    for name, story, kind, message in faults:
        reference_file = os.path.join(arguments.out, name + "_reference.def")
        if not os.path.exists(reference_file):
            reference_file = arguments.reference
        status, failures = run_check(arguments, os.path.join(arguments.out, name + ".def"), reference_file,
                                     os.path.join(arguments.out, name + ".log"))
        added = [line for line in failures if line not in baseline]
        kinds = {line.split()[1].rstrip(":") for line in added} - {line.split()[1].rstrip(":") for line in baseline}
        caught = status != 0 and kinds <= {kind} and any(line.startswith("FAIL %s:" % kind) and message in line for line in added)
        print("%-12s %s: %s" % (name, story, "caught" if caught else "MISSED"))
        for line in added:
            print("    " + line)
        if not caught:
            missed.append(name)
    if missed or good != 0:
        print("spare-check-faults: FAIL, %s" % ("missed " + " ".join(missed) if missed else "the layout itself fails the check"))
        return 1
    print("spare-check-faults: PASS, %d bad copies failed as expected and the good one passed" % len(faults))
    return 0


if __name__ == "__main__":
    sys.exit(main())
