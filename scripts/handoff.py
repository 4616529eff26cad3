import argparse
import ast
import csv
import datetime
import fnmatch
import hashlib
import io
import json
import operator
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
# The reader knows each command that sets or bears on a port budget and skips only those that bear on none, so a
# command or value that it can't read fails rather than leave a budget out.
NUMBER = r"-?\d+(?:\.\d+)?"
VALUE = r"(\[[^\[\]]*\]|\S+)"
UNRELATED = {"set_clock_uncertainty", "set_timing_derate", "set_case_analysis", "set_propagated_clock", "source"}
GUARD = re.compile(r'if \{!\[info exists ::env\(\w+\)\]\} \{\s*error "[^"]*"\s*\}')
OPERATORS = {ast.Add: operator.add, ast.Sub: operator.sub, ast.Mult: operator.mul}


def number(text):
    return float(text) if "." in text else int(text)


# arithmetic on numbers alone, as expr works it out
# Tcl divides integers rounding down, as Python's // does.
def arithmetic(text):
    def value(node):
        if isinstance(node, ast.Constant) and type(node.value) in (int, float):
            return node.value
        if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.USub):
            return -value(node.operand)
        if isinstance(node, ast.BinOp) and isinstance(node.op, ast.Div):
            left, right = value(node.left), value(node.right)
            return left // right if isinstance(left, int) and isinstance(right, int) else left / right
        if isinstance(node, ast.BinOp) and type(node.op) in OPERATORS:
            return OPERATORS[type(node.op)](value(node.left), value(node.right))
        raise ValueError(ast.dump(node))
    return value(ast.parse(text, mode="eval").body)


def depth(text):
    level = 0
    escaped = False
    for character in text:
        if escaped:
            escaped = False
        elif character == "\\":
            escaped = True
        elif character in "{[":
            level += 1
        elif character in "}]":
            level -= 1
    return level


# words of a Tcl command or list, each braced word without its braces; None where a brace is left open
def words_of(text):
    words = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
        elif text[index] == "{":
            level = 0
            for end in range(index, len(text)):
                level += {"{": 1, "}": -1}.get(text[end], 0)
                if not level:
                    break
            if level:
                return None
            words.append(text[index + 1:end])
            index = end + 1
        else:
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            words.append(text[index:end])
            index = end
    return words


def commands_of(path):
    with open(path) as stream:
        text = re.sub(r"\\\n\s*", " ", stream.read())
    commands = []
    pending = ""
    for line in text.split("\n"):
        if not pending and (not line.strip() or line.lstrip().startswith("#")):
            continue
        pending = f"{pending}\n{line}" if pending else line
        if not depth(pending):
            commands.append(pending.strip())
            pending = ""
    if pending:
        failures.append(f"{path}: a command never ends: {pending.splitlines()[0]}")
    return commands


# {variable: number} that the speed grade block sets for the mode's environment
def grade_values(command, environment, path):
    words = words_of(command) or []
    variable = None
    if len(words) == 4 and words[:2] == ["switch", "--"]:
        variable = re.fullmatch(r"\$::env\((\w+)\)", words[2])
    arms = words_of(words[3]) if variable else None
    if not variable or arms is None or len(arms) % 2:
        failures.append(f"{path}: can't read the speed grade block: {command.splitlines()[0]}")
        return {}
    name = variable.group(1)
    if name not in environment:
        failures.append(f"{path} reads {name}, which the mode's vars don't set")
        return {}
    chosen = None
    for pattern, script in zip(arms[::2], arms[1::2]):
        steps = [step.strip() for step in script.splitlines() if step.strip()]
        if pattern == "default":
            if len(steps) != 1 or not steps[0].startswith("error "):
                failures.append(f"{path}: the speed grade block's default arm does more than fail")
            continue
        values = {}
        for step in steps:
            match = re.fullmatch(rf"set (\w+) ({NUMBER})", step)
            if not match:
                failures.append(f"{path}: can't resolve the speed grade block: {name} {pattern} holds {step}")
                return {}
            values[match.group(1)] = number(match.group(2))
        if pattern == environment[name] and chosen is None:
            chosen = values
    if chosen is None:
        failures.append(f"{path} has no arm for {name} {environment[name]}")
        return {}
    return chosen


def read_sdc(path, environment):
    groups = {}
    references = {}
    values = {}
    rows = []
    period = None
    drivers = {}
    loads = {}

    # {group: port patterns} of a command's target, a group being the SDC's variable or the port list itself
    def ports_of(words, command):
        words = words.strip()
        if words.startswith("[concat ") and words.endswith("]"):
            inner = words[len("[concat "):-1]
            parts = re.findall(r"\$\w+|\[get_ports [^\]]+\]", inner)
            if re.sub(r"\$\w+|\[get_ports [^\]]+\]", "", inner).strip():
                failures.append(f"{path}: can't read the ports of: {command}")
                return {}
            found = {}
            for part in parts:
                found.update(ports_of(part, command))
            return found
        if words.startswith("$") and words[1:] in groups:
            return {words[1:]: groups[words[1:]]}
        match = re.fullmatch(r"\[get_ports (?:\{([^}]*)\}|(\S+))\]", words)
        if match:
            patterns = (match.group(1) or match.group(2)).split()
            return {" ".join(patterns): patterns}
        failures.append(f"{path}: can't read the ports of: {command}")
        return {}

    # a number, a variable that holds one, or arithmetic on them
    def value_of(word, command):
        if re.fullmatch(NUMBER, word):
            return number(word)
        match = re.fullmatch(r"\$(\w+)", word)
        if match and match.group(1) in values:
            return values[match.group(1)]
        match = re.fullmatch(r"\[expr \{([^{}]*)\}\]", word)
        if match:
            expression = re.sub(r"\$(\w+)", lambda found: str(values.get(found.group(1), found.group(0))), match.group(1))
            try:
                return arithmetic(expression)
            except (SyntaxError, ValueError, ZeroDivisionError):
                pass
        failures.append(f"{path}: can't work out {word} in: {command}")
        return None

    for command in commands_of(path):
        if "env(" in command:
            if GUARD.fullmatch(command):
                continue
            if command.startswith("switch "):
                values.update(grade_values(command, environment, path))
                continue
            failures.append(f"{path}: can't read this reading of the environment: {command.splitlines()[0]}")
            continue
        words = " ".join(command.split())
        match = re.fullmatch(r"set (\w+) \[get_ports (?:\{([^}]*)\}|(\S+))\]", words)
        if match:
            groups[match.group(1)] = (match.group(2) or match.group(3)).split()
            continue
        match = re.fullmatch(r"set (\w+) \[at_mean_arrival (\w+)\]", words)
        if match:
            references[match.group(1)] = f"mean arrival of {match.group(2)}"
            continue
        match = re.fullmatch(rf"set (\w+) ({NUMBER})", words)
        if match:
            values[match.group(1)] = number(match.group(2))
            continue
        match = re.fullmatch(rf"create_clock (?:-name \S+ )?-period {VALUE} \[get_ports (\w+)\]", words)
        if match:
            value = value_of(match.group(1), words)
            if value is not None:
                period = (match.group(2), value)
            continue
        match = re.fullmatch(rf"set_(input|output)_delay \{{\*\}}\$(\w+) -(max|min) {VALUE} (.+)", words)
        if match:
            direction, reference, side, value, targets = match.groups()
            value = value_of(value, words)
            if reference not in references:
                failures.append(f"{path}: no clock reference ${reference} in: {words}")
                continue
            for group, ports in ports_of(targets, words).items():
                rows.append((direction, reference, side, value, group, ports))
            continue
        match = re.fullmatch(r"set_driving_cell -lib_cell (\S+) -pin \S+ (.+)", words)
        if match:
            for group in ports_of(match.group(2), words):
                drivers[group] = match.group(1)
            continue
        match = re.fullmatch(rf"set_load {VALUE} (.+)", words)
        if match:
            load = value_of(match.group(1), words)
            for group in ports_of(match.group(2), words):
                loads[group] = "" if load is None else f"{load:g}"
            continue
        match = re.fullmatch(rf"set_max_delay -ignore_clock_latency {VALUE} -from (.+)", words)
        if match:
            value = value_of(match.group(1), words)
            for group, ports in ports_of(match.group(2), words).items():
                rows.append(("input", None, "max_delay", value, group, ports))
            continue
        match = re.fullmatch(r"set_false_path -hold -from (.+)", words)
        if match:
            for group, ports in ports_of(match.group(1), words).items():
                rows.append(("input", None, "no_hold", None, group, ports))
            continue
        if words.split()[0] not in UNRELATED:
            failures.append(f"{path}: can't read: {words}")
    if period is None:
        failures.append(f"{path}: no create_clock on a port")
    return period, references, rows, drivers, loads


# the configuration's port entries with those of the files it includes, and the table of its modes
def budget_rows(config_path):
    with open(config_path, "rb") as stream:
        config = tomllib.load(stream)
    entries = list(config.get("timing", {}).get("port", []))
    includes = config.get("include", [])
    includes = [includes] if isinstance(includes, str) else includes
    if not isinstance(includes, list) or not all(isinstance(include, str) for include in includes):
        failures.append(f"{config_path}: can't read include = {includes!r}")
        includes = []
    for include in includes:
        if re.search(r"[$*]", include):
            failures.append(f"{config_path}: can't resolve the include {include}")
            continue
        if not os.path.isfile(include):
            failures.append(f"{config_path}: missing {include}, which it includes")
            continue
        with open(include, "rb") as stream:
            included = tomllib.load(stream)
        if "include" in included:
            failures.append(f"{include}: an include within an include is not read")
        entries += included.get("timing", {}).get("port", [])
    if not config.get("mode"):
        failures.append(f"{config_path}: no [[mode]]")
    table = []
    settings = []
    for mode in config.get("mode", []):
        environment = mode.get("vars", {})
        if not isinstance(environment, dict):
            failures.append(f"{config_path}: can't read the vars of mode {mode['name']}")
            environment = {}
        environment = {name: str(value) for name, value in environment.items()}
        settings += [f"{mode['name']} with {name}={value}" for name, value in environment.items()]
        for sdc in mode["sdc"]:
            if re.search(r"[$*]", sdc) or not os.path.isfile(sdc):
                failures.append(f"{config_path}: can't read the SDC {sdc} of mode {mode['name']}")
                continue
            period, references, rows, drivers, loads = read_sdc(sdc, environment)
            if not any(side == "max" for _, _, side, _, _, _ in rows):
                failures.append(f"{sdc}: no -max port delay")
            if period:
                table.append([mode["name"], "clock", "", "input", period[0], "period", "", f"{period[1]:g}", "", "",
                              drivers.get(period[0], ""), "", sdc])
            merged = {}
            for direction, reference, side, value, group, ports in rows:
                if side == "max_delay":
                    table.append([mode["name"], "max_delay", group, direction, " ".join(ports), "clock latency left out",
                                  "", "" if value is None else f"{value:g}", "", "", "", "", sdc])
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
                              *(f"{row[side]:g}" if row.get(side) is not None else "" for side in ("min", "max")),
                              *limit, drivers.get(group, ""), loads.get(group, ""), sdc])
    return table, settings


budgets = {}
for rule in arguments.budgets:
    name, config_path = split_pair(rule, "--budgets")
    if not os.path.isfile(config_path):
        failures.append(f"missing {config_path}")
        continue
    rows, settings = budget_rows(config_path)
    text = io.StringIO()
    text.write(f"# generated by scripts/handoff.py from {config_path} and the SDC of each of its modes"
               f"{', ' + ', '.join(settings) if settings else ''}; a new hand-off writes it again\n")
    text.write("# times in ps; delays count from the reference at the partition's registers, limits are the configuration's\n")
    writer = csv.writer(text, lineterminator="\n")
    writer.writerow(["mode", "kind", "group", "direction", "ports", "reference", "min_ps", "max_ps",
                     "limit_min_ps", "limit_max_ps", "driver", "load_ff", "sdc"])
    writer.writerows(rows)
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
