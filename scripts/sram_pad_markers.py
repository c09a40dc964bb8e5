# SRAM grid pad markers

import argparse
import collections
import re
import sys

import klayout.db as db

TOLERANCE = 0.0015


def fail(message):
    sys.exit(f"sram_pad_markers: {message}")


def read_markers(path, rule):
    boxes = []
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if len(fields) != 5:
            fail(f"{path}:{number} is not 'RULE x1 y1 x2 y2': {line.strip()}")
        if fields[0] == rule:
            boxes.append(db.DBox(*map(float, fields[1:])))
    return boxes


def read_macro(path, macro):
    """(width, height, {pin: [(layer, box)]}) of the supply pins of one LEF macro."""
    inside = False
    size, pin, use, layer, pins, kinds = None, None, None, None, collections.defaultdict(list), {}
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == macro
        elif not inside:
            continue
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin, layer = words[1], None
        elif words[0] == "USE" and pin:
            kinds[pin] = words[1]
        elif words[0] == "OBS":
            pin = None
        elif words[0] == "LAYER" and pin:
            layer = words[1]
        elif words[0] == "RECT" and pin:
            pins[pin].append((layer, db.DBox(*map(float, words[1:5]))))
        elif words[0] == "END" and len(words) > 1 and words[1] == macro:
            break
    if size is None:
        fail(f"{path} has no macro {macro}")
    supplies = {name: shapes for name, shapes in pins.items() if kinds.get(name) in ("POWER", "GROUND")}
    if not supplies:
        fail(f"{macro} in {path} has no supply pin")
    return size, supplies


def read_def(path, macro):
    """(units, [(instance, x, y, orientation)], {net: [(via, x, y)]}, {pin: net}) from a block's DEF."""
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        fail(f"{path} has no UNITS line")
    units = int(units.group(1))
    places = [(name, int(x), int(y), orientation) for name, x, y, orientation in re.findall(
        rf"-\s+(\S+)\s+{re.escape(macro)}\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", text)]
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not special:
        fail(f"{path} has no SPECIALNETS section")
    vias, nets = collections.defaultdict(list), {}
    net = None
    for line in special.group(1).splitlines():
        header = re.match(r"\s*-\s+(\S+)(.*)", line)
        if header:
            net = header.group(1)
            for pin in re.findall(r"\(\s*\*\s+(\S+)\s*\)", header.group(2)):
                nets[pin] = net
            continue
        for x, y, via in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)\s*$", line):
            vias[net].append((via, int(x), int(y)))
    return units, places, vias, nets


def placed(box, x, y, orientation, width, height):
    """A macro-relative box in block coordinates, for the DEF orientations without rotation."""
    if orientation == "N":
        left, right, bottom, top = box.left, box.right, box.bottom, box.top
    elif orientation == "FN":
        left, right, bottom, top = width - box.right, width - box.left, box.bottom, box.top
    elif orientation == "S":
        left, right, bottom, top = width - box.right, width - box.left, height - box.top, height - box.bottom
    elif orientation == "FS":
        left, right, bottom, top = box.left, box.right, height - box.top, height - box.bottom
    else:
        fail(f"orientation {orientation} is not handled")
    return db.DBox(x + left, y + bottom, x + right, y + top)


def main():
    parser = argparse.ArgumentParser(description="Check that each marker of a rule is the edge of an SRAM grid pad "
                                                 "that lies wholly on a supply pin of its own net")
    parser.add_argument("gds")
    parser.add_argument("violations")
    parser.add_argument("block_def")
    parser.add_argument("macro_lef")
    parser.add_argument("--rule", default="M4.W.3")
    parser.add_argument("--layer", default="M4")
    parser.add_argument("--gds-layer", type=int, default=40)
    parser.add_argument("--cell", default="zae_channel")
    parser.add_argument("--macro", default="fakeram_256x128")
    arguments = parser.parse_args()

    # Read the markers
    markers = read_markers(arguments.violations, arguments.rule)
    print(f"sram_pad_markers: {len(markers)} markers of {arguments.rule} in {arguments.violations}", flush=True)

    # Read the layout's copies of the block and its via cells
    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()
    copies = [instance.dcplx_trans for instance in top.each_inst() if instance.cell.name == arguments.cell]
    if not copies:
        fail(f"{arguments.gds} places no {arguments.cell}")
    outline = layout.cell(arguments.cell).dbbox()
    layer = layout.find_layer(arguments.gds_layer, 0)
    if layer is None:
        fail(f"{arguments.gds} has no layer {arguments.gds_layer}/0")

    # Read the SRAMs' supply pins in block coordinates
    (width, height), supplies = read_macro(arguments.macro_lef, arguments.macro)
    units, places, vias, nets = read_def(arguments.block_def, arguments.macro)
    if not places:
        fail(f"{arguments.block_def} places no {arguments.macro}")
    stripes = collections.defaultdict(list)
    for _, x, y, orientation in places:
        for pin, shapes in supplies.items():
            if pin not in nets:
                fail(f"no special net connects pin {pin} of {arguments.macro}")
            for pin_layer, box in shapes:
                if pin_layer == arguments.layer:
                    stripes[nets[pin]].append(placed(box, x / units, y / units, orientation, width, height))
    print(f"sram_pad_markers: {len(places)} copies of {arguments.macro} in the block, "
          f"{sum(map(len, stripes.values()))} supply pin shapes on {arguments.layer}", flush=True)

    # Find every grid pad on the layer and its SRAM pin
    pad_of = {}
    for name in {via for each in vias.values() for via, *_ in each}:
        cell = layout.cell(f"VIA_{name}")
        if cell is not None and not cell.shapes(layer).is_empty():
            pad_of[name] = cell.dbbox_per_layer(layer)
    edges, pads, on_pin = collections.defaultdict(list), 0, 0
    for net, each in vias.items():
        for name, x, y in each:
            if name not in pad_of:
                continue
            pad = pad_of[name].moved(x / units, y / units)
            held = any(pad.inside(stripe.enlarged(TOLERANCE)) for stripe in stripes.get(net, ()))
            pads += 1
            on_pin += held
            for side in (pad.left, pad.right):
                edges[round(side, 3)].append((pad, net, held))
    print(f"sram_pad_markers: {pads} grid pads on {arguments.layer}, {on_pin} of them wholly on an SRAM supply pin "
          f"of their own net", flush=True)

    # Hold each marker to a pad on a pin
    misses = collections.Counter()
    examples = collections.defaultdict(list)
    for marker in markers:
        local = None
        for place in copies:
            candidate = marker.transformed(place.inverted())
            if outline.contains(candidate.center()):
                local = candidate
                break
        if local is None:
            verdict = "not over a copy of the block"
        else:
            found = [entry for key in (round(local.left, 3), round(local.right, 3))
                     for offset in (-0.001, 0.0, 0.001)
                     for entry in edges.get(round(key + offset, 3), ())
                     if entry[0].bottom - TOLERANCE <= local.bottom and local.top <= entry[0].top + TOLERANCE]
            if not found:
                verdict = "not on the edge of a grid pad"
            elif not any(held for _, _, held in found):
                verdict = "on a grid pad that no SRAM supply pin of its net holds"
            else:
                continue
        misses[verdict] += 1
        if len(examples[verdict]) < 3:
            examples[verdict].append(f"({marker.left:.3f}, {marker.bottom:.3f})")

    # Report
    for verdict, count in misses.most_common():
        print(f"sram_pad_markers: {count} markers {verdict}, e.g. {', '.join(examples[verdict])}")
    held = len(markers) - sum(misses.values())
    print(f"sram_pad_markers: {held} of {len(markers)} markers are edges of grid pads on SRAM supply pins")
    if misses:
        print("sram_pad_markers: FAIL")
        sys.exit(1)
    print("sram_pad_markers: PASS")


if __name__ == "__main__":
    main()
