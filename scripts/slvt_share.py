# SLVT share of the standard cells

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "NETLIST", "COPIES"),
                    help="a level's netlist and how many copies of it the hierarchy holds")
parser.add_argument("--limit", type=float, required=True, help="largest SLVT share in percent")
args = parser.parse_args()

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
instance = re.compile(r"^\s*(\\?\S+)\s+(\\\S+\s|\S+)\s*\(")
standard = re.compile(r"_ASAP7_75t_(R|L|SL)$")
failures = []


def fail(text):
    print(f"FAIL slvt: {text}")
    failures.append(text)


def count(path):
    """Standard cells of a netlist by flavour, with the physical-only cells apart."""
    flavours = Counter()
    physical = 0
    others = Counter()
    module = None
    for line in path.read_text().splitlines():
        if line.startswith("module "):
            if module is not None:
                raise ValueError(f"{path} holds more than one module")
            module = line.split()[1]
            continue
        match = instance.match(line)
        if not match or match.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        cell = match.group(1)
        kind = standard.search(cell)
        if not kind:
            others[cell] += 1
        elif cell.startswith(PHYSICAL):
            physical += 1
        else:
            flavours[FLAVOURS[kind.group(1)]] += 1
    if module is None:
        raise ValueError(f"{path} holds no module")
    return flavours, physical, others


def judge(name, flavours):
    total = sum(flavours.values())
    if not total:
        fail(f"{name}: no standard cells")
        return
    share = 100 * flavours["SLVT"] / total
    parts = ", ".join(f"{flavour} {flavours[flavour]}" for flavour in FLAVOURS.values())
    print(f"slvt {name}: {total} standard cells ({parts}), SLVT {share:.2f}%")
    if share > args.limit:
        fail(f"{name}: SLVT {share:.2f}% over the {args.limit:g}% limit")


hierarchy = Counter()
for name, netlist, copies in args.level:
    path = Path(netlist)
    if not path.is_file():
        fail(f"{name}: no netlist at {path}")
        continue
    try:
        flavours, physical, others = count(path)
        copies = int(copies)
    except ValueError as error:
        fail(f"{name}: {error}")
        continue
    print(f"slvt {name}: read {path}, {physical} physical-only cells left out, "
          f"other cells {dict(others) if others else 'none'}")
    judge(name, flavours)
    for flavour, number in flavours.items():
        hierarchy[flavour] += copies * number

if len(args.level) > 1 and not failures:
    judge("all levels", hierarchy)
if failures:
    print(f"slvt: FAIL, {len(failures)} misses")
    sys.exit(1)
print("slvt: PASS")
