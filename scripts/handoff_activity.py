# Virus activity file

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--root", type=Path, required=True, help="the repository")
parser.add_argument("--work", type=Path, required=True, help="build folder of the simulation")
parser.add_argument("--out", type=Path, required=True, help="folder of the activity files")
parser.add_argument("--from-ns", type=float, required=True, help="start of the window that sign-off reads")
parser.add_argument("--to-ns", type=float, required=True, help="end of that window")
parser.add_argument("--jobs", type=int, default=3)
args = parser.parse_args()


def fail(text):
    print(f"FAIL activity: {text}")
    sys.exit(1)


def run(command, log):
    with open(log, "w") as stream:
        done = subprocess.run(command, cwd=args.root, stdout=stream, stderr=subprocess.STDOUT)
    if done.returncode:
        fail(f"{command[0]} stopped with {done.returncode}, see {log}")
    return log.read_text()


# Build the bench with the dump module beside it, from the design's own file list. Verilator's SAIF writer
# needs its optimiser at -O0, since the bench's fork at start stops it at -O3 with an internal error.
args.work.mkdir(parents=True, exist_ok=True)
args.out.mkdir(parents=True, exist_ok=True)
design = json.loads((args.root / "designs/zae_top.json").read_text())
scripts = args.root / "scripts"
sources = [scripts / "handoff_icg.sv", args.root / "tb/models/fakeram_256x128.sv", *design["files"][:1],
           *design["bench"]["files"][:1], *design["files"][1:], *design["bench"]["files"][1:],
           scripts / "handoff_activity.sv"]
print(f"activity: building the bench with {len(sources)} sources in {args.work}")
run(["verilator", "--cc", "--main", "--exe", "--build", "--build-jobs", str(args.jobs), "--timing",
     "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
     "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-Wno-MULTITOP", "--trace-saif", "-O0", "--Mdir", str(args.work / "obj"),
     "-o", "bench", "-Itb", "-Irtl", *map(str, sources)], args.work / "build.log")
bench = args.work / "obj/bench"


def simulate(name, *extra):
    saif = args.out / f"{name}.saif"
    print(f"activity: running the virus test for {saif.name}")
    text = run([str(bench), "+verilator+seed+1", "+test=virus", "+period_ns=1", f"+activity={saif}",
                f"+from_ns={args.from_ns:g}", f"+to_ns={args.to_ns:g}", *extra], args.work / f"{name}.log")
    if not saif.is_file():
        fail(f"the run left no {saif}")
    return saif, text


# Whole run, as the virus configuration reads it
whole, text = simulate("virus")
if "BENCH PASS" not in text:
    fail("the virus run did not pass")
window = re.search(r"^activity: window .*$", text, re.M)
if not window:
    fail("the run printed no window counts")
print(window[0])

# The window by difference of two runs cut at its ends
first, _ = simulate("virus_to_start", f"+stop_ns={args.from_ns:g}")
last, _ = simulate("virus_to_end", f"+stop_ns={args.to_ns:g}")
pattern = re.compile(r"\((T0|T1|TZ|TX|TB|TC) (\d+)\)")
duration = re.compile(r"^\(DURATION (\d+)\)$")
early = first.read_text().splitlines()
late = last.read_text().splitlines()
if len(early) != len(late):
    fail(f"{first.name} and {last.name} differ in their nets")
lines = []
for number, (a, b) in enumerate(zip(early, late), 1):
    if (match := duration.match(b)) and duration.match(a):
        lines.append(f"(DURATION {int(match[1]) - int(duration.match(a)[1])})")
        continue
    counts_a = dict(pattern.findall(a))
    counts_b = dict(pattern.findall(b))
    if pattern.sub("", a) != pattern.sub("", b) or counts_a.keys() != counts_b.keys():
        fail(f"line {number} of {first.name} and {last.name} name different nets")
    if not counts_b:
        lines.append(b)
        continue
    values = {key: int(counts_b[key]) - int(counts_a[key]) for key in counts_b}
    if any(value < 0 for value in values.values()):
        fail(f"line {number}: the later run counts less than the earlier one")
    lines.append(pattern.sub(lambda m: f"({m[1]} {values[m[1]]})", b))
target = args.out / "virus_window.saif"
target.write_text("\n".join(lines) + "\n")
first.unlink()
last.unlink()
print(f"activity: wrote {whole} (0 to the end of the run) and {target} ({args.from_ns:g} to {args.to_ns:g} ns)")
