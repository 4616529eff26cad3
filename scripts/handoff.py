import argparse
import datetime
import hashlib
import os
import shutil
import subprocess
import sys

parser = argparse.ArgumentParser(description="copy the hand-off views into one folder with a manifest")
parser.add_argument("--out", required=True)
parser.add_argument("--after", action="append", default=[], metavar="NAME=INPUT",
                    help="the view NAME must be written after INPUT, from which it derives")
parser.add_argument("views", nargs="+", help="NAME=SOURCE")
arguments = parser.parse_args()

# a fresh folder, so that no view of an earlier hand-off stays behind
shutil.rmtree(arguments.out, ignore_errors=True)

pairs = [view.split("=", 1) for view in arguments.views]
missing = [source for name, source in pairs if not os.path.isfile(source)]
if missing:
    print("handoff FAIL: missing " + ", ".join(missing))
    sys.exit(1)

# views older than the layout they describe
sources = dict(pairs)
stale = []
for rule in arguments.after:
    name, input_path = rule.split("=", 1)
    if not os.path.isfile(input_path) or os.path.getmtime(sources[name]) < os.path.getmtime(input_path):
        stale.append(f"{sources[name]} is older than {input_path}")
if stale:
    print("handoff FAIL: stale views: " + "; ".join(stale))
    sys.exit(1)

os.makedirs(arguments.out)

commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True).stdout
rows = []
for name, source in pairs:
    target = os.path.join(arguments.out, name)
    shutil.copyfile(source, target)
    digest = hashlib.sha256()
    with open(target, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            digest.update(chunk)
    stamp = datetime.datetime.fromtimestamp(os.path.getmtime(source), datetime.timezone.utc)
    rows.append((name, source, os.path.getsize(target), stamp.strftime("%Y-%m-%d %H:%M UTC"), digest.hexdigest()))

with open(os.path.join(arguments.out, "MANIFEST"), "w") as stream:
    stream.write(f"hand-off of dd_tracker from commit {commit}{' with uncommitted changes' if changed else ''}\n")
    stream.write(f"{'file':<24} {'source':<44} {'bytes':>10}  {'source written':<20} sha256\n")
    for row in rows:
        stream.write("{:<24} {:<44} {:>10}  {:<20} {}\n".format(*row))
print(f"handoff: {len(rows)} files in {arguments.out}, {sum(row[2] for row in rows) / 1e6:.1f} MB, commit {commit}")
