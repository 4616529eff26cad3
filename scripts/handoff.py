import argparse
import csv
import datetime
import fnmatch
import hashlib
import io
import json
import os
import re
import shutil
import subprocess
import sys
import tomllib

parser = argparse.ArgumentParser(description="copy the hand-off views and reports of both levels into one folder with a manifest")
parser.add_argument("--out", required=True)
parser.add_argument("--from", dest="runs", action="append", nargs="+", default=[], metavar="RUN NAME=SOURCE",
                    help="RUN, then the files that it wrote, each copied to NAME under the hand-off folder")
parser.add_argument("--after", action="append", default=[], metavar="NAME=INPUT",
                    help="every file whose NAME matches (a shell pattern) must be written after INPUT, from which it derives")
parser.add_argument("--judged", action="append", default=[], metavar="NAME=INPUT",
                    help="the sign-off report NAME must have judged INPUT as it stands now")
parser.add_argument("--budgets", action="append", default=[], metavar="NAME=CONFIG",
                    help="write the port budgets of the level that the sign-off configuration CONFIG describes to NAME")
parser.add_argument("--note", action="append", default=[], help="a line for the manifest's head")
arguments = parser.parse_args()


def split_pair(text, option):
    if "=" not in text:
        sys.exit(f"handoff FAIL: {option} {text} is not NAME=PATH")
    return text.split("=", 1)


def digest_of(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


# a fresh folder, so that no file of an earlier hand-off stays behind
shutil.rmtree(arguments.out, ignore_errors=True)

views = {}
for run in arguments.runs:
    if len(run) < 2:
        sys.exit(f"handoff FAIL: --from {run[0]} names no file")
    for pair in run[1:]:
        name, source = split_pair(pair, "--from")
        if name in views:
            sys.exit(f"handoff FAIL: {name} is named twice")
        views[name] = (source, run[0])

failures = []
missing = [source for source, _ in views.values() if not os.path.isfile(source)]
if missing:
    failures.append("missing " + ", ".join(missing))


# files older than the layout they describe
def matching(pattern, option):
    names = [name for name in views if fnmatch.fnmatchcase(name, pattern)]
    if not names:
        failures.append(f"{option} {pattern} matches no file of the hand-off")
    return names


stale = {}
for rule in arguments.after:
    pattern, input_path = split_pair(rule, "--after")
    names = matching(pattern, "--after")
    if not os.path.isfile(input_path):
        failures.append(f"missing {input_path}, which {pattern} derives from")
        continue
    for name in names:
        source = views[name][0]
        if os.path.isfile(source) and os.path.getmtime(source) < os.path.getmtime(input_path):
            stale.setdefault(input_path, []).append(source)
for input_path, sources in stale.items():
    failures.append(f"stale: older than {input_path}: {', '.join(sources)}")

# sign-off reports that judged another file than the one handed off
verdicts = {}
for rule in arguments.judged:
    name, input_path = split_pair(rule, "--judged")
    if name not in views:
        failures.append(f"--judged {name} is no file of the hand-off")
        continue
    report_path = views[name][0]
    if not os.path.isfile(report_path) or not os.path.isfile(input_path):
        continue
    with open(report_path) as stream:
        report = json.load(stream)
    verdicts[report_path] = (report.get("verdict"), report.get("version"), report.get("release"))
    judged = report.get("inputs", {}).get(input_path)
    if judged is None:
        failures.append(f"not judged: {report_path} names no {input_path}")
    elif judged != digest_of(input_path):
        failures.append(f"not judged: {report_path} judged another {input_path} than the one there now")


# port budgets from a level's sign-off configuration and the SDC of each of its modes
def read_sdc(path):
    with open(path) as stream:
        text = re.sub(r"\\\n\s*", " ", stream.read())
    groups = {}
    references = {}
    rows = []
    period = None
    drivers = {}
    loads = {}

    # {group: port patterns} of a command's target, a group being the SDC's variable or the port list itself
    def ports_of(words, line):
        words = words.strip()
        if words.startswith("[concat ") and words.endswith("]"):
            found = {}
            for part in re.findall(r"\$\w+|\[get_ports [^\]]+\]", words[len("[concat "):-1]):
                found.update(ports_of(part, line))
            return found
        if words.startswith("$") and words[1:] in groups:
            return {words[1:]: groups[words[1:]]}
        match = re.fullmatch(r"\[get_ports (?:\{([^}]*)\}|(\S+))\]", words)
        if match:
            patterns = (match.group(1) or match.group(2)).split()
            return {" ".join(patterns): patterns}
        failures.append(f"{path}: can't read the ports of: {line.strip()}")
        return {}

    for line in text.split("\n"):
        words = line.split("#", 1)[0].strip()
        if not words:
            continue
        match = re.fullmatch(r"set (\w+) \[get_ports (?:\{([^}]*)\}|(\S+))\]", words)
        if match:
            groups[match.group(1)] = (match.group(2) or match.group(3)).split()
            continue
        match = re.fullmatch(r"set (\w+) \[at_mean_arrival (\w+)\]", words)
        if match:
            references[match.group(1)] = f"mean arrival of {match.group(2)}"
            continue
        match = re.match(r"create_clock .*-period (\S+) \[get_ports (\w+)\]", words)
        if match:
            period = (match.group(2), float(match.group(1)))
            continue
        match = re.fullmatch(r"set_(input|output)_delay \{\*\}\$(\w+) -(max|min) (\S+) (.+)", words)
        if match:
            direction, reference, side, value, targets = match.groups()
            if reference not in references:
                failures.append(f"{path}: no clock reference ${reference} in: {words}")
                continue
            for group, ports in ports_of(targets, words).items():
                rows.append((direction, reference, side, float(value), group, ports))
            continue
        if re.match(r"set_(input|output)_delay\b", words):
            failures.append(f"{path}: can't read: {words}")
            continue
        match = re.fullmatch(r"set_driving_cell -lib_cell (\S+) -pin \S+ (.+)", words)
        if match:
            for group in ports_of(match.group(2), words):
                drivers[group] = match.group(1)
            continue
        match = re.fullmatch(r"set_load (\S+) (.+)", words)
        if match:
            for group in ports_of(match.group(2), words):
                loads[group] = match.group(1)
            continue
        match = re.fullmatch(r"set_max_delay -ignore_clock_latency (\S+) -from (.+)", words)
        if match:
            for group, ports in ports_of(match.group(2), words).items():
                rows.append(("input", None, "max_delay", float(match.group(1)), group, ports))
            continue
        match = re.fullmatch(r"set_false_path -hold -from (.+)", words)
        if match:
            for group, ports in ports_of(match.group(1), words).items():
                rows.append(("input", None, "no_hold", None, group, ports))
    if period is None:
        failures.append(f"{path}: no create_clock on a port")
    return period, references, rows, drivers, loads


def budget_rows(config_path):
    with open(config_path, "rb") as stream:
        config = tomllib.load(stream)
    entries = list(config.get("timing", {}).get("port", []))
    if "include" in config:
        with open(config["include"], "rb") as stream:
            entries += tomllib.load(stream).get("timing", {}).get("port", [])
    if not config.get("mode"):
        failures.append(f"{config_path}: no [[mode]]")
    table = []
    for mode in config.get("mode", []):
        for sdc in mode["sdc"]:
            period, references, rows, drivers, loads = read_sdc(sdc)
            if not any(side == "max" for _, _, side, _, _, _ in rows):
                failures.append(f"{sdc}: no -max port delay")
            if period:
                table.append([mode["name"], "clock", "", "input", period[0], "period", "", f"{period[1]:g}", "", "",
                              drivers.get(period[0], ""), "", sdc])
            merged = {}
            for direction, reference, side, value, group, ports in rows:
                if side == "max_delay":
                    table.append([mode["name"], "max_delay", group, direction, " ".join(ports), "clock latency left out",
                                  "", f"{value:g}", "", "", "", "", sdc])
                    continue
                if side == "no_hold":
                    table.append([mode["name"], "no_hold", group, direction, " ".join(ports), "", "", "", "", "", "", "", sdc])
                    continue
                row = merged.setdefault((direction, group), {"ports": ports, "reference": references[reference]})
                row[side] = value

            # the first entry of the configuration that names the ports in this mode binds
            for (direction, group), row in merged.items():
                limit = ("", "")
                for entry in entries:
                    names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
                    modes = entry.get("modes", [mode["name"]])
                    bound = entry.get(f"{direction}_ns")
                    if bound and mode["name"] in modes and any(fnmatch.fnmatchcase(row["ports"][0], name) for name in names):
                        limit = tuple(f"{1000 * value:g}" for value in bound)
                        break
                table.append([mode["name"], "delay", group, direction, " ".join(row["ports"]), row["reference"],
                              f"{row['min']:g}" if "min" in row else "", f"{row['max']:g}" if "max" in row else "",
                              *limit, drivers.get(group, ""), loads.get(group, ""), sdc])
    return table


budgets = {}
for rule in arguments.budgets:
    name, config_path = split_pair(rule, "--budgets")
    if not os.path.isfile(config_path):
        failures.append(f"missing {config_path}")
        continue
    text = io.StringIO()
    text.write(f"# generated by scripts/handoff.py from {config_path} and the SDC of each of its modes; "
               "a new hand-off writes it again\n")
    text.write("# times in ps; delays count from the reference at the partition's registers, limits are the configuration's\n")
    writer = csv.writer(text, lineterminator="\n")
    writer.writerow(["mode", "kind", "group", "direction", "ports", "reference", "min_ps", "max_ps",
                     "limit_min_ps", "limit_max_ps", "driver", "load_ff", "sdc"])
    writer.writerows(budget_rows(config_path))
    budgets[name] = (text.getvalue(), config_path)

if failures:
    print("handoff FAIL:")
    for failure in failures:
        print("  " + failure)
    sys.exit(1)

# the commit, and whether tracked files differ from it
head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True)
status = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True)
if head.returncode or status.returncode:
    print("handoff FAIL: git can't name the commit: " + (head.stderr or status.stderr).strip())
    sys.exit(1)
commit = head.stdout.strip()
changed = [line[3:] for line in status.stdout.splitlines()]

os.makedirs(arguments.out)
rows = []
for name, (source, run) in views.items():
    target = os.path.join(arguments.out, name)
    os.makedirs(os.path.dirname(target), exist_ok=True)
    shutil.copyfile(source, target)
    stamp = datetime.datetime.fromtimestamp(os.path.getmtime(source), datetime.timezone.utc)
    rows.append((name, run, source, os.path.getsize(target), stamp.strftime("%Y-%m-%d %H:%M:%S"), digest_of(target)))
now = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M:%S")
for name, (text, config_path) in budgets.items():
    target = os.path.join(arguments.out, name)
    os.makedirs(os.path.dirname(target), exist_ok=True)
    with open(target, "w") as stream:
        stream.write(text)
    rows.append((name, "scripts/handoff.py", config_path, os.path.getsize(target), now, digest_of(target)))

with open(os.path.join(arguments.out, "MANIFEST"), "w") as stream:
    stream.write("# hand-off of dd_tracker\n")
    stream.write(f"# commit {commit}\n")
    stream.write(f"# tree {'dirty: ' + ' '.join(changed) if changed else 'clean'}\n")
    stream.write(f"# written {now} UTC\n")
    for report_path, (verdict, version, release) in sorted(verdicts.items()):
        stream.write(f"# sign-off {report_path}: {verdict}, signoff {version}{', release' if release else ''}\n")
    for note in arguments.note:
        stream.write(f"# note {note}\n")
    stream.write("file\trun\tsource\tbytes\tsource written (UTC)\tsha256\n")
    for row in rows:
        stream.write("\t".join(str(value) for value in row) + "\n")
print(f"handoff: {len(rows)} files in {arguments.out}, {sum(row[3] for row in rows) / 1e6:.1f} MB, "
      f"commit {commit[:12]}{' with uncommitted changes' if changed else ''}")
