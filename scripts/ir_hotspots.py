# IR drop hot spots of one level

import argparse
import csv
import math
import sys
from pathlib import Path

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--odb", type=Path, required=True)
parser.add_argument("--maps", type=Path, required=True, help="folder of NET.voltage.csv files")
parser.add_argument("--source", required=True, help="what made the maps, for the report")
parser.add_argument("--vdd", type=float, required=True, help="supply of the power nets in volts")
parser.add_argument("--tile", type=float, default=10.0, help="um; one spot is listed for each tile")
parser.add_argument("--count", type=int, default=20, help="spots listed for each net")
parser.add_argument("--over", type=float, help="percent of the supply; every tile over it is listed too")
parser.add_argument("--out", type=Path, required=True, help="table of the spots")
args = parser.parse_args()
COLUMNS = ["Instance", "X location", "Y location", "Voltage"]


def fail(text):
    print(f"FAIL ir {args.level}: {text}")
    sys.exit(1)


maps = sorted(args.maps.glob("*.voltage.csv")) if args.maps.is_dir() else []
if not maps:
    fail(f"no NET.voltage.csv in {args.maps}")

# Read every map before the database, so that a broken map stops the list.
voltages = {}
for path in maps:
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        if not reader.fieldnames or any(column not in reader.fieldnames for column in COLUMNS):
            fail(f"{path} lacks the columns {', '.join(COLUMNS)}")
        nodes = []
        for number, row in enumerate(reader, 2):
            try:
                x, y, volts = float(row["X location"]), float(row["Y location"]), float(row["Voltage"])
            except (TypeError, ValueError):
                fail(f"{path}:{number} is unreadable: {row}")
            if not math.isfinite(volts):
                fail(f"{path}:{number} has no voltage: {row}")
            nodes.append((volts, x, y, row["Instance"].replace("\\", "")))
    if not nodes:
        fail(f"{path} holds no node")
    voltages[path.name[: -len(".voltage.csv")]] = nodes

if not args.odb.is_file():
    fail(f"no database at {args.odb}")
print(f"ir {args.level}: reading {args.odb}")
block = odb.read_db(odb.dbDatabase.create(), str(args.odb)).getChip().getBlock()
units = block.getDbUnitsPerMicron()


def straps(net):
    """The net's wires above the rails, as (layer, x0, y0, x1, y1) in um."""
    found = []
    for wire in net.getSWires():
        for box in wire.getWires():
            if box.isVia() or box.getTechLayer().getRoutingLevel() <= 2:
                continue
            found.append((box.getTechLayer().getName(), box.xMin() / units, box.yMin() / units,
                          box.xMax() / units, box.yMax() / units))
    return found


# Macros and blocks, to tell over which one a spot lies
areas = [(inst.getName().replace("\\", ""), [value / units for value in
          (inst.getBBox().xMin(), inst.getBBox().yMin(), inst.getBBox().xMax(), inst.getBBox().yMax())])
         for inst in block.getInsts() if inst.getMaster().isBlock()]


def place(point):
    for name, (x0, y0, x1, y1) in areas:
        if x0 <= point[0] <= x1 and y0 <= point[1] <= y1:
            return f"over {name}"
    return "between the macros"


def nearest(point, shapes):
    def distance(shape):
        _, x0, y0, x1, y1 = shape
        return math.hypot(max(x0 - point[0], 0, point[0] - x1), max(y0 - point[1], 0, point[1] - y1))

    shape = min(shapes, key=distance)
    layer, x0, y0, x1, y1 = shape
    where = f"x {(x0 + x1) / 2:.2f}" if y1 - y0 > x1 - x0 else f"y {(y0 + y1) / 2:.2f}"
    return f"{layer} strap at {where}, {distance(shape):.2f} um away"


rows_out = []
for name, readings in voltages.items():
    net = block.findNet(name)
    if net is None or net.getSigType() not in ("POWER", "GROUND"):
        fail(f"{name}.voltage.csv names no supply net of the database")
    nominal = args.vdd if net.getSigType() == "POWER" else 0.0
    nodes = [(abs(volts - nominal), x, y, instance) for volts, x, y, instance in readings]

    # Keep the worst node of each tile, then the worst tiles.
    tiles = {}
    for node in nodes:
        key = (int(node[1] // args.tile), int(node[2] // args.tile))
        if key not in tiles or node[0] > tiles[key][0]:
            tiles[key] = node
    ranked = sorted(tiles.values(), reverse=True)
    spots = ranked[: args.count]
    over = [] if args.over is None else [spot for spot in ranked[args.count:] if 100 * spot[0] / args.vdd > args.over]
    shapes = straps(net)
    beyond = "" if args.over is None else f", and {len(over)} more over {args.over:g}%"
    print(f"ir {args.level} {name}: {len(nodes)} nodes from {args.source}, worst {1e3 * spots[0][0]:.2f} mV "
          f"({100 * spots[0][0] / args.vdd:.3f}% of {args.vdd:g} V), the {len(spots)} worst {args.tile:g} um tiles{beyond}:")
    spots += over
    for rank, (drop, x, y, instance) in enumerate(spots, 1):
        strap = nearest((x, y), shapes) if shapes else "no strap above the rails"
        where = place((x, y))
        rows_out.append([args.level, name, rank, f"{x:.2f}", f"{y:.2f}", f"{1e3 * drop:.3f}",
                         f"{100 * drop / args.vdd:.4f}", instance, where, strap])
        print(f"  {rank:2d}  ({x:8.2f}, {y:8.2f}) um  {1e3 * drop:7.3f} mV  {100 * drop / args.vdd:6.3f}%  {instance}  {where}  {strap}")

# table
args.out.parent.mkdir(parents=True, exist_ok=True)
with open(args.out, "w", newline="") as stream:
    writer = csv.writer(stream, delimiter="\t")
    writer.writerow(["level", "net", "rank", "x_um", "y_um", "drop_mv", "drop_pct_vdd", "instance", "place", "nearest_strap"])
    writer.writerows(rows_out)
print(f"ir {args.level}: wrote {args.out}; maps from {args.source}; the limit is judged by the sign-off command, not here")
