# Top floorplan numbers

import argparse
import json
import math

# Lengths are in database units (1 nm), so every grid test is exact.
UM = 1000

# Place every partition on a 0.576 um grid, the common pitch of the M3, M5, M6
# and M7 tracks, so that its pins on those layers meet the top's tracks
GRID = 576
M6_PITCH = 64
M6_OFFSET = 16
M7_PITCH = 64
M7_OFFSET = 16
ROW = 270
SITE = 54

# Floorplan targets
STRIP = 6000
CHANNEL = 10000
CHANNEL_MIN = 9500
CHANNEL_MAX = 12000
SPINE_MAX = 33000
CORE_MARGIN = 540
COLUMNS = 4
ROWS = 2

# Power grid
M7_STRAP_AIM = 12000
M7_STRAP_RANGE = (10000, 14000)
M7_WIDTH = 544
M8_WIDTH = 2000
M8_PITCH = 6000
M9_WIDTH = 1600
# Two VDD and VSS pairs under each bump column, 4 um apart, all under a 16 um pad
M9_PAIRS = (-6000, 2000)
M9_GAP = 4000
BUMP_PITCH = 50000
PAD = 16000

# Pins
SIDE_SPAN = 120000


def round_up(value, step):
    return -(-value // step) * step


def column_pitch(width):
    """Column pitch on the grid with the channel nearest its target that holds a
    whole number of M7 strap pitches, and that strap pitch."""
    first = round_up(width + CHANNEL_MIN, GRID)
    pitches = sorted(range(first, width + CHANNEL_MAX + 1, GRID), key=lambda p: abs(p - width - CHANNEL))
    for pitch in pitches:
        tracks = pitch // M7_PITCH
        fits = [pitch // n for n in range(1, tracks + 1)
                if tracks % n == 0 and M7_STRAP_RANGE[0] <= pitch // n <= M7_STRAP_RANGE[1]]
        if fits:
            return pitch, min(fits, key=lambda strap: abs(strap - M7_STRAP_AIM))
    raise SystemExit(f"no column pitch for a partition {width} nm wide keeps the channel "
                     f"between {CHANNEL_MIN} and {CHANNEL_MAX} nm")


def plan(width, height):
    """Every number of the top floorplan, from the partition outline in nm."""
    pitch, strap = column_pitch(width)
    west = round_up(STRIP, GRID)
    die_width = round_up(west + (COLUMNS - 1) * pitch + width + STRIP, GRID)

    # Keep the south row on the M6 grid; choose the north row (MX) so that its
    # mirrored M6 tracks land on the top's: y + height - 2 * offset on the pitch.
    # Make the spine as tall as the floorplan allows, since every top net
    # between the columns crosses it on M2, M4 and M6.
    south = round_up(STRIP, GRID)
    north = south + height + SPINE_MAX
    while (north + height - 2 * M6_OFFSET) % M6_PITCH:
        north -= 1
    die_height = round_up(north + height + STRIP, GRID)

    partitions = []
    for index in range(COLUMNS * ROWS):
        column, row = index % COLUMNS, index // COLUMNS
        partitions.append({
            "name": f"u_channel_{index}",
            "column": column,
            "row": row,
            "x": west + column * pitch,
            "y": south if row == 0 else north,
            "orient": "R0" if row == 0 else "MX",
        })

    core = [CORE_MARGIN, CORE_MARGIN,
            (die_width - CORE_MARGIN) // SITE * SITE,
            CORE_MARGIN + (die_height - 2 * CORE_MARGIN) // ROW * ROW]
    spine = [0, south + height, die_width, north]
    channels = [[west + c * pitch + width, south, west + (c + 1) * pitch, north + height]
                for c in range(COLUMNS - 1)]

    # Straps: M7 centres on tracks, VDD at a quarter and VSS at three quarters of the pitch
    m7_vdd = M7_OFFSET + (strap // 4 - M7_OFFSET) // M7_PITCH * M7_PITCH
    m7 = {"pitch": strap, "width": M7_WIDTH, "VDD": m7_vdd, "VSS": m7_vdd + strap // 2}

    # Bumps: a checkerboard at the bump pitch, centred on the die
    columns = max(1, round(die_width / BUMP_PITCH))
    rows = max(1, round(die_height / BUMP_PITCH))
    x0 = die_width // 2 - (columns - 1) * BUMP_PITCH // 2
    y0 = die_height // 2 - (rows - 1) * BUMP_PITCH // 2
    bumps = [{"x": x0 + i * BUMP_PITCH, "y": y0 + j * BUMP_PITCH,
              "net": "VDD" if (i + j) % 2 == 0 else "VSS"}
             for j in range(rows) for i in range(columns)]
    m9 = {"width": M9_WIDTH, "pitch": BUMP_PITCH, "gap": M9_GAP, "first": [x0 + pair for pair in M9_PAIRS],
          "straps": [{"net": net, "x": x0 + i * BUMP_PITCH + pair + shift}
                     for i in range(columns) for pair in M9_PAIRS
                     for net, shift in (("VDD", 0), ("VSS", M9_GAP))]}
    m8 = {"width": M8_WIDTH, "pitch": M8_PITCH, "VDD": M8_PITCH // 4, "VSS": 3 * M8_PITCH // 4}

    centre_y = (spine[1] + spine[3]) // 2
    return {
        "unit": "nm",
        "partition": [width, height],
        "die": [0, 0, die_width, die_height],
        "core": core,
        "column_pitch": pitch,
        "channel": pitch - width,
        "strip": {"west": west, "east": die_width - (west + (COLUMNS - 1) * pitch + width),
                  "south": south, "north": die_height - north - height},
        "spine": spine,
        "channels": channels,
        "partitions": partitions,
        "pins": {"side_span": [centre_y - SIDE_SPAN // 2, centre_y + SIDE_SPAN // 2],
                 "middle": die_width // 2},
        "m7": m7,
        "m8": m8,
        "m9": m9,
        "bumps": bumps,
        "pad": PAD,
    }


def tcl(numbers):
    """The numbers as Tcl 'set' lines in um, for the flow's hooks."""
    def um(value):
        return f"{value / UM:.3f}"
    lines = [
        f"set fp_die {{{' '.join(um(v) for v in numbers['die'])}}}",
        f"set fp_core {{{' '.join(um(v) for v in numbers['core'])}}}",
        f"set fp_spine {{{' '.join(um(v) for v in numbers['spine'])}}}",
        f"set fp_channels {{{' '.join('{' + ' '.join(um(v) for v in c) + '}' for c in numbers['channels'])}}}",
        f"set fp_side_span {{{' '.join(um(v) for v in numbers['pins']['side_span'])}}}",
        f"set fp_middle {um(numbers['pins']['middle'])}",
        f"set fp_column_pitch {um(numbers['column_pitch'])}",
        f"set fp_m7 {{pitch {um(numbers['m7']['pitch'])} width {um(numbers['m7']['width'])} "
        f"VDD {um(numbers['m7']['VDD'])} VSS {um(numbers['m7']['VSS'])}}}",
        f"set fp_m8 {{pitch {um(numbers['m8']['pitch'])} width {um(numbers['m8']['width'])} "
        f"VDD {um(numbers['m8']['VDD'])} VSS {um(numbers['m8']['VSS'])}}}",
        f"set fp_m9 {{width {um(numbers['m9']['width'])} pitch {um(numbers['m9']['pitch'])} "
        f"gap {um(numbers['m9']['gap'])} first {{{' '.join(um(x) for x in numbers['m9']['first'])}}}}}",
        f"set fp_pad {um(numbers['pad'])}",
        "set fp_bumps {" + " ".join(f"{{{b['net']} {um(b['x'])} {um(b['y'])}}}" for b in numbers['bumps']) + "}",
        "set fp_partitions {"
        + " ".join(f"{{{p['name']} {p['column']} {p['row']} {um(p['x'])} {um(p['y'])} {p['orient']}}}"
                   for p in numbers['partitions']) + "}",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="top floorplan numbers from the partition outline")
    parser.add_argument("--partition", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"), required=True,
                        help="partition outline in um")
    parser.add_argument("--format", choices=("json", "tcl"), default="json")
    args = parser.parse_args()
    numbers = plan(round(args.partition[0] * UM), round(args.partition[1] * UM))
    print(tcl(numbers) if args.format == "tcl" else json.dumps(numbers, indent=1), end="")


if __name__ == "__main__":
    main()
