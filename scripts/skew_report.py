# Clock skew within the partitions and through the hierarchy

import argparse
import csv
import statistics
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--sessions", nargs="+", type=Path, required=True, help="folders of the flat timing sessions")
parser.add_argument("--partition-limit", type=float, required=True, help="ps")
parser.add_argument("--hierarchy-limit", type=float, required=True, help="ps")
parser.add_argument("--clocks", nargs="+", required=True)
parser.add_argument("--macros", nargs="*", default=[], help="cells whose clock pins are reported apart")
args = parser.parse_args()
failures = []


def fail(text):
    print(f"FAIL skew: {text}")
    failures.append(text)


def read_table(path):
    with open(path, newline="") as stream:
        return list(csv.DictReader(stream, delimiter="\t"))


def spread(rows):
    latencies = [row["late"] for row in rows]
    return max(latencies) - min(latencies), statistics.fmean(latencies)


for session in args.sessions:
    summary_path = session / "summary.tsv"
    arrivals_path = session / "arrivals.tsv"
    if not summary_path.is_file() or not arrivals_path.is_file():
        fail(f"{session} lacks summary.tsv or arrivals.tsv; run the flat timing session first")
        continue
    summary = dict(line.split("\t", 1) for line in summary_path.read_text().splitlines() if "\t" in line)
    label = f"{summary.get('mode', '?')} {summary.get('corner', '?')}"
    if summary.get("clocks") != "propagated":
        fail(f"{label}: the clocks are {summary.get('clocks', 'unknown')}, so there is no tree to measure")
        continue

    # Read every register's late arrival of its active edge.
    registers = []
    macros = []
    for row in read_table(arrivals_path):
        try:
            entry = {"pin": row["pin"], "level": row["level"], "clocks": row["clock"].split(","),
                     "cell": row["cell"], "late": float(row["late_ps"])}
        except (KeyError, ValueError, AttributeError):
            fail(f"{label}: unreadable row in {arrivals_path}: {row}")
            break
        (macros if entry["cell"] in args.macros else registers).append(entry)
    if not registers:
        fail(f"{label}: no register clock pins in {arrivals_path}")
        continue
    print(f"skew {label}: {len(registers)} registers, {len(macros)} macro clock pins")

    for clock in args.clocks:
        clocked = [entry for entry in registers if clock in entry["clocks"]]
        if not clocked:
            fail(f"{label}: no register is clocked by {clock}")
            continue
        levels = sorted({entry["level"] for entry in clocked}, key=lambda name: (name != "top", name))

        # Judge each partition alone.
        for level in levels:
            rows = [entry for entry in clocked if entry["level"] == level]
            width, mean = spread(rows)
            early = min(rows, key=lambda entry: entry["late"])
            late = max(rows, key=lambda entry: entry["late"])
            print(f"skew {label} {clock} {level}: {len(rows)} registers, mean insertion {mean:.1f} ps, "
                  f"spread {width:.1f} ps ({early['late']:.1f} at {early['pin']} to {late['late']:.1f} at {late['pin']})")
            if level != "top" and width > args.partition_limit:
                fail(f"{label} {clock} {level}: spread {width:.1f} ps over the {args.partition_limit:g} ps limit within a partition")

        # Judge the top and every partition together.
        width, mean = spread(clocked)
        print(f"skew {label} {clock} hierarchy: {len(clocked)} registers, mean insertion {mean:.1f} ps, spread {width:.1f} ps")
        if width > args.hierarchy_limit:
            fail(f"{label} {clock} hierarchy: spread {width:.1f} ps over the {args.hierarchy_limit:g} ps limit")

        # List the macros' clock pins beside the registers, without a limit.
        pins = [entry for entry in macros if clock in entry["clocks"]]
        if pins:
            print(f"skew {label} {clock} macros: {len(pins)} clock pins from {min(entry['late'] for entry in pins):.1f} "
                  f"to {max(entry['late'] for entry in pins):.1f} ps")

if failures:
    print(f"skew: FAIL, {len(failures)} misses")
    sys.exit(1)
print("skew: PASS")
