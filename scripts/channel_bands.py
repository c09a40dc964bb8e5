#!/usr/bin/env python3
# Free M6 band check

import argparse
import os
import sys

try:
    import odb
except ImportError:
    # Run again inside OpenROAD, whose Python has the database module
    os.execvp("openroad", ["openroad", "-python", "-no_init", "-exit", __file__, *sys.argv[1:]])

LAYER = "M6"


def overlaps(box, bands):
    x0, y0, x1, y1 = box
    return any(x0 < bx1 and bx0 < x1 and y0 < by1 and by0 < y1 for bx0, by0, bx1, by1 in bands)


def via_boxes(via, x, y):
    """The via's shapes on the checked layer, moved to the point."""
    found = []
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer is not None and layer.getName() == LAYER:
            found.append((x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))
    return found


def via_layers(via):
    return via.getTopLayer(), via.getBottomLayer()


def wire_boxes(wire):
    """Boxes of a routed signal wire on the checked layer."""
    boxes = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    previous = None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            return boxes
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                  odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
            previous = None
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint() if op == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
            x, y = point[0], point[1]
            if previous is not None and layer is not None and layer.getName() == LAYER:
                half = layer.getWidth() // 2
                boxes.append((min(x, previous[0]) - half, min(y, previous[1]) - half,
                              max(x, previous[0]) + half, max(y, previous[1]) + half))
            previous = (x, y)
        elif op in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            via = decoder.getTechVia() if op == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            if previous is not None:
                boxes.extend(via_boxes(via, *previous))
            top, bottom = via_layers(via)
            layer = bottom if layer is not None and top.getName() == layer.getName() else top
        elif op == odb.dbWireDecoder.RECT:
            # The Python binding cannot return a patch's offsets, so a patch counts as a wire's width
            # around the point it is drawn from.
            if previous is not None and layer is not None and layer.getName() == LAYER:
                half = layer.getWidth() // 2
                boxes.append((previous[0] - half, previous[1] - half, previous[0] + half, previous[1] + half))


def main():
    parser = argparse.ArgumentParser(description="no wire of the partition may enter its free M6 bands")
    parser.add_argument("odb", help="routed partition database")
    args = parser.parse_args()
    if not os.path.isfile(args.odb):
        sys.exit(f"bands: FAIL, {args.odb} is missing")

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()

    # the free bands are the routing obstructions on M6
    bands = [(box.xMin(), box.yMin(), box.xMax(), box.yMax())
             for box in (obstruction.getBBox() for obstruction in block.getObstructions())
             if box.getTechLayer().getName() == LAYER]
    if not bands:
        sys.exit("bands: FAIL, the database has no free M6 bands")
    print(f"bands: {len(bands)} free bands on {LAYER}", flush=True)

    # every signal wire and supply shape must keep out of them
    faults = []
    wires = 0
    for net in block.getNets():
        wire = net.getWire()
        if wire is not None:
            wires += 1
            for box in wire_boxes(wire):
                if overlaps(box, bands):
                    faults.append(f"{net.getName()} at ({box[0] / 1000:.3f} {box[1] / 1000:.3f})")
                    break
        for swire in net.getSWires():
            for box in swire.getWires():
                # A via counts by its whole outline when one of its layers is the checked one.
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    touches = via is not None and LAYER in [layer.getName() for layer in via_layers(via)]
                else:
                    touches = box.getTechLayer().getName() == LAYER
                if touches and overlaps((box.xMin(), box.yMin(), box.xMax(), box.yMax()), bands):
                    faults.append(f"supply {net.getName()} at ({box.xMin() / 1000:.3f} {box.yMin() / 1000:.3f})")
                    break
    if not wires:
        sys.exit("bands: FAIL, the database has no routed wires")
    for fault in faults[:10]:
        print(f"bands: FAIL {fault}")
    if faults:
        sys.exit(f"bands: FAIL, {len(faults)} nets reach into the free {LAYER} bands")
    print(f"bands: PASS, none of {wires} routed nets and no supply shape reaches into the free bands")


if __name__ == "__main__":
    main()
