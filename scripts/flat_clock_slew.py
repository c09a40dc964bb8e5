# Clock slew against the SDC's clock-path limit

import argparse
import csv
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--sdc", nargs="+", type=Path, required=True, help="every constraint file of every level")
parser.add_argument("--sessions", nargs="*", type=Path, default=[], help="folders of the flat timing sessions")
args = parser.parse_args()
failures = []


def fail(text):
    print(f"FAIL slew: {text}")
    failures.append(text)


# Collect the clock-path limits, joining continued lines first.
limits = {}
command = re.compile(r"^\s*set_max_transition\s+(.*)$")
clocks_of = re.compile(r"\[\s*(get_clocks|all_clocks)\s*([^\]]*)\]")
for path in args.sdc:
    if not path.is_file():
        fail(f"no constraint file at {path}")
        continue
    for number, line in enumerate(path.read_text().replace("\\\n", " ").splitlines(), 1):
        match = command.match(line)
        if not match or "-clock_path" not in match.group(1):
            continue
        words = clocks_of.sub("", match.group(1)).split()
        values = [word for word in words if not word.startswith("-")]
        found = clocks_of.search(match.group(1))
        if len(values) != 1 or not re.fullmatch(r"\d+(\.\d*)?", values[0]) or not found:
            fail(f"{path}:{number}: cannot read the limit or its clocks in '{line.strip()}'")
            continue
        names = ["*"] if found.group(1) == "all_clocks" else found.group(2).replace("{", " ").replace("}", " ").split()
        # A limit read from any level and mode binds every session, so the tightest one is kept.
        for name in names:
            limits[name] = min(float(values[0]), limits.get(name, float("inf")))
        print(f"slew: {path}:{number} limits the clock paths of {' '.join(names)} to {values[0]} ps")

if not limits and not failures:
    print(f"slew: no set_max_transition -clock_path in the {len(args.sdc)} constraint files, so there is no clock slew limit to meet")
    sys.exit(0)
if not args.sessions:
    fail("no flat timing session was given")

# Compare every pin of each clock's network in each session.
for session in args.sessions:
    table = session / "clock_slews.tsv"
    if not table.is_file():
        fail(f"{session} lacks clock_slews.tsv; run the flat timing session first")
        continue
    with open(table, newline="") as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    if not rows:
        fail(f"{table} holds no clock pin")
        continue
    over = []
    worst = None
    for row in rows:
        try:
            slew = float(row["slew_ps"])
            clocks = row["clock"].split(",")
        except (KeyError, ValueError, AttributeError):
            fail(f"unreadable row in {table}: {row}")
            break
        bounds = [limits[name] for name in clocks + ["*"] if name in limits]
        if not bounds:
            continue
        limit = min(bounds)
        if worst is None or slew - limit > worst[0] - worst[1]:
            worst = (slew, limit, row["pin"])
        if slew > limit:
            over.append(row["pin"])
    if worst is None:
        fail(f"{session.name}: no pin of a limited clock in {table}")
        continue
    print(f"slew {session.name}: {len(rows)} clock pins, closest to its limit {worst[2]} at {worst[0]:.1f} ps "
          f"against {worst[1]:g} ps, {len(over)} over")
    if over:
        fail(f"{session.name}: {len(over)} clock pins over the limit, the worst {worst[2]} at {worst[0]:.1f} ps")

if failures:
    print(f"slew: FAIL, {len(failures)} misses")
    sys.exit(1)
print("slew: PASS")
