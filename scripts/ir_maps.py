# IR drop maps

import argparse
import csv
import math
import sys
from pathlib import Path

import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as plt
import numpy

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--maps", type=Path, required=True, help="folder of sign-off's NET.voltage.csv files")
parser.add_argument("--hotspots", type=Path, required=True, help="table of make ir-hotspots for the same maps")
parser.add_argument("--run", required=True, help="the run that made the maps, for the title")
parser.add_argument("--vdd", type=float, required=True, help="supply in volts")
parser.add_argument("--share", type=float, required=True, help="the level's share of the drop, in percent")
parser.add_argument("--bin", type=float, default=1.0, help="um; each pixel shows the worst node inside it")
parser.add_argument("--marked", type=int, default=5, help="worst tiles marked on each map")
parser.add_argument("--out", type=Path, required=True, help="folder of the pictures")
args = parser.parse_args()


def fail(text):
    print(f"FAIL ir maps {args.level}: {text}")
    sys.exit(1)


# Read the hot spots that the list found in these maps
spots = {}
if not args.hotspots.is_file():
    fail(f"no hot spot table at {args.hotspots}")
with open(args.hotspots, newline="") as stream:
    for row in csv.DictReader(stream, delimiter="\t"):
        spots.setdefault(row["net"], []).append((int(row["rank"]), float(row["x_um"]), float(row["y_um"])))

args.out.mkdir(parents=True, exist_ok=True)
maps = sorted(args.maps.glob("*.voltage.csv"))
if not maps:
    fail(f"no NET.voltage.csv in {args.maps}")
for path in maps:
    net = path.name[: -len(".voltage.csv")]
    xs, ys, drops = [], [], []
    with open(path, newline="") as stream:
        for number, row in enumerate(csv.DictReader(stream), 2):
            try:
                x, y, volts = float(row["X location"]), float(row["Y location"]), float(row["Voltage"])
            except (KeyError, TypeError, ValueError):
                fail(f"{path}:{number} is unreadable")
            xs.append(x)
            ys.append(y)
            drops.append(volts)
    if not drops:
        fail(f"{path} holds no node")

    # A supply net sits near the supply, a ground net near zero
    volts = numpy.array(drops)
    nominal = args.vdd if numpy.median(volts) > args.vdd / 2 else 0.0
    xs, ys, drops = numpy.array(xs), numpy.array(ys), 1e3 * numpy.abs(volts - nominal)

    # Rasterise: the worst node of each bin, blank where no cell pin lies
    width = math.ceil(xs.max() / args.bin) + 1
    height = math.ceil(ys.max() / args.bin) + 1
    image = numpy.full((height, width), numpy.nan)
    columns = (xs / args.bin).astype(int)
    rows = (ys / args.bin).astype(int)
    order = numpy.argsort(drops)
    image[rows[order], columns[order]] = drops[order]

    # Draw the map with its scale in mV and in percent of the supply
    aspect = height / width
    figure, axes = plt.subplots(figsize=(6.4, max(2.6, 6.4 * aspect * 0.9)), dpi=100)
    shown = axes.imshow(image, origin="lower", cmap="inferno_r", interpolation="nearest",
                        extent=(0, width * args.bin, 0, height * args.bin), vmin=0, vmax=drops.max())
    bar = figure.colorbar(shown, ax=axes, fraction=0.035, pad=0.12)
    bar.set_label("drop (mV)")
    percent = bar.ax.secondary_yaxis("left", functions=(lambda mv: 100 * mv / (1e3 * args.vdd),
                                                        lambda pct: pct * 1e3 * args.vdd / 100))
    percent.set_ylabel("% of supply")

    # Mark the worst tiles with their rank
    for rank, x, y in sorted(spots.get(net, []))[: args.marked]:
        axes.plot(x, y, marker="o", markersize=11, markerfacecolor="none", markeredgecolor="cyan", markeredgewidth=1.5)
        axes.annotate(str(rank), (x, y), xytext=(6, 6), textcoords="offset points", color="cyan", fontsize=8,
                      fontweight="bold")
    worst = drops.max()
    axes.set_title(f"{args.level} {net}: worst {worst:.2f} mV ({100 * worst / (1e3 * args.vdd):.3f}%), "
                   f"share {args.share:g}%\n{args.run}; estimate, typical-only SRAM view", fontsize=8)
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    axes.tick_params(labelsize=7)
    figure.tight_layout()
    picture = args.out / f"{args.level}_{net}.png"
    figure.savefig(picture)
    plt.close(figure)
    print(f"ir maps {args.level} {net}: worst {worst:.3f} mV, {len(drops)} nodes, wrote {picture}")
