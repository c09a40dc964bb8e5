# IR hot spots before and after, as a table

import argparse
import csv
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--spots", nargs="+", required=True, metavar="NAME=TABLE",
                    help="hot spot tables of make ir-hotspots before the fixes; a tile listed twice is shown once")
parser.add_argument("--maps", nargs="+", required=True, metavar="NAME=FOLDER",
                    help="folders of NET.voltage.csv files, each a column of the table")
parser.add_argument("--vdd", type=float, required=True)
parser.add_argument("--tile", type=float, default=10.0, help="um, as the hot spot list used")
args = parser.parse_args()


def fail(text):
    print(f"FAIL ir table: {text}")
    sys.exit(1)


def worst_tiles(path):
    """Worst drop in volts of each tile of one map."""
    tiles = {}
    with open(path, newline="") as stream:
        readings = [(float(row["X location"]), float(row["Y location"]), float(row["Voltage"]))
                    for row in csv.DictReader(stream)]
    if not readings:
        fail(f"{path} holds no node")
    nominal = args.vdd if sorted(volts for _, _, volts in readings)[len(readings) // 2] > args.vdd / 2 else 0.0
    for x, y, volts in readings:
        key = (int(x // args.tile), int(y // args.tile))
        tiles[key] = max(tiles.get(key, 0.0), abs(volts - nominal))
    return tiles


columns = []
for entry in args.maps:
    name, _, folder = entry.partition("=")
    columns.append((name, Path(folder)))
spots = []
listed = set()
for entry in args.spots:
    name, _, table = entry.partition("=")
    with open(table, newline="") as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    if not rows:
        fail(f"{table} lists no spot")
    for row in rows:
        key = (row["net"], int(float(row["x_um"]) // args.tile), int(float(row["y_um"]) // args.tile))
        if key not in listed:
            listed.add(key)
            spots.append(row | {"rank": f"{name} {row['rank']}"})
spots.sort(key=lambda row: row["net"])

# One row a spot: its place, instance and the drop of its tile in every map
rows = []
cache = {}
for spot in spots:
    x, y = float(spot["x_um"]), float(spot["y_um"])
    key = (int(x // args.tile), int(y // args.tile))
    cells = [spot["net"], spot["rank"], f"({x:.1f}, {y:.1f})", spot["instance"], spot["place"].replace("over ", "")]
    for name, folder in columns:
        path = folder / f"{spot['net']}.voltage.csv"
        if path not in cache:
            if not path.is_file():
                fail(f"no map {path}")
            cache[path] = worst_tiles(path)
        drop = cache[path].get(key)
        cells.append("no node" if drop is None else f"{100 * drop / args.vdd:.3f}")
    rows.append(cells)

# Print a simple table, in percent of the supply
header = ["rail", "rank", "place (um)", "instance", "over", *(name for name, _ in columns)]
widths = [max(len(str(row[i])) for row in [header, *rows]) for i in range(len(header))]
rule = " ".join("=" * width for width in widths)
print(rule)
print(" ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
print(rule)
for row in rows:
    print(" ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
print(rule)
