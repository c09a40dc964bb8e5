# Picture of the top

import re
import struct
import sys
import zlib

import odb

SCALE = 2.0  # pixels per um
COLOURS = {
    "background": (250, 250, 247),
    "die": (60, 60, 60),
    "partition": (205, 210, 220),
    "partition_edge": (110, 120, 140),
    "cells": (30, 70, 160),
    "west": (20, 140, 60),
    "east": (140, 40, 150),
    "north": (220, 120, 0),
    "south": (0, 0, 0),
    "VDD": (200, 40, 40),
    "VSS": (40, 90, 200),
    "clock": (230, 0, 120),
}

# Fill, tap and decap cells carry no logic and would cover the whole core
PHYSICAL = ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP")


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    source, target = sys.argv[1], sys.argv[2]
    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width = int((die.xMax() - die.xMin()) / dbu * SCALE) + 1
    height = int((die.yMax() - die.yMin()) / dbu * SCALE) + 1
    pixels = bytearray(COLOURS["background"] * (width * height))

    def to_pixel(x, y):
        return (int((x - die.xMin()) / dbu * SCALE), height - 1 - int((y - die.yMin()) / dbu * SCALE))

    def fill(x0, y0, x1, y1, colour):
        px0, py1 = to_pixel(x0, y0)
        px1, py0 = to_pixel(x1, y1)
        for py in range(max(0, py0), min(height, py1 + 1)):
            for px in range(max(0, px0), min(width, px1 + 1)):
                pixels[(py * width + px) * 3:(py * width + px) * 3 + 3] = bytes(colour)

    # Draw the partitions with their outlines
    for inst in block.getInsts():
        if inst.getMaster().getType() == "BLOCK":
            box = inst.getBBox()
            fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), COLOURS["partition_edge"])
            inset = round(1.5 * dbu / SCALE)
            fill(box.xMin() + inset, box.yMin() + inset, box.xMax() - inset, box.yMax() - inset, COLOURS["partition"])

    # Shade the standard cells by the area they cover in each pixel
    cover = [0.0] * (width * height)
    pixel_area = (dbu / SCALE) ** 2
    for inst in block.getInsts():
        if inst.getMaster().getType() in ("BLOCK",) + PHYSICAL or not inst.isPlaced():
            continue
        box = inst.getBBox()
        px, py = to_pixel((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
        if 0 <= px < width and 0 <= py < height:
            cover[py * width + px] += (box.xMax() - box.xMin()) * (box.yMax() - box.yMin()) / pixel_area
    for index, share in enumerate(cover):
        if share > 0:
            share = min(1.0, 0.25 + share)
            base = COLOURS["background"]
            pixels[index * 3:index * 3 + 3] = bytes(int(b + (c - b) * share) for b, c in zip(base, COLOURS["cells"]))

    # Mark the clock trunk buffers
    for inst in block.getInsts():
        if re.fullmatch(r"(ring_)?clk_(root|centre|west|east|tap_\d|registers_\d|gates_\d)", inst.getName()):
            box = inst.getBBox()
            x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
            fill(x - 2 * dbu, y - 2 * dbu, x + 2 * dbu, y + 2 * dbu, COLOURS["clock"])

    # Mark the bumps and the pins by interface
    for net in ("VDD", "VSS"):
        port = block.findBTerm(net)
        for pin in port.getBPins() if port else []:
            for box in pin.getBoxes():
                x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
                fill(x - 2 * dbu, y - 2 * dbu, x + 2 * dbu, y + 2 * dbu, COLOURS[net])
    for port in block.getBTerms():
        if port.getSigType() in ("POWER", "GROUND"):
            continue
        name = port.getName()
        side = ("west" if re.match(r"(host|cpl)_", name) else "east" if name.startswith("dram_")
                else "north" if name.startswith("pgm_") else "south")
        for pin in port.getBPins():
            for box in pin.getBoxes():
                x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
                along, across = (3 * dbu, dbu) if side in ("west", "east") else (dbu, 3 * dbu)
                fill(x - along, y - across, x + along, y + across, COLOURS[side])

    # Outline the die
    fill(die.xMin(), die.yMin(), die.xMax(), die.yMin() + dbu // 2, COLOURS["die"])
    fill(die.xMin(), die.yMax() - dbu // 2, die.xMax(), die.yMax(), COLOURS["die"])
    fill(die.xMin(), die.yMin(), die.xMin() + dbu // 2, die.yMax(), COLOURS["die"])
    fill(die.xMax() - dbu // 2, die.yMin(), die.xMax(), die.yMax(), COLOURS["die"])

    write_png(target, width, height, pixels)
    print(f"picture: {target}, {width} x {height} pixels")


main()
