# SRAM pin layout

import re
import sys

import klayout.db as db

LAYERS = {"M1": 19, "M2": 20} | {f"M{n}": 10 * n for n in range(3, 10)}
DBU = 0.00025


def pin_rectangles(path):
    """Every port rectangle of every pin, as (macro, pin, layer, box in um)."""
    macro = pin = layer = None
    found = []
    for number, line in enumerate(open(path), 1):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif words[0] == "PIN":
            pin = words[1]
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = layer = None
        elif words[0] == "OBS":
            pin = layer = None
        elif words[0] == "LAYER" and pin:
            layer = words[1]
        elif words[0] == "RECT" and pin:
            if layer not in LAYERS:
                sys.exit(f"sram_pin_gds: {path}:{number}: pin {pin} on layer {layer}, which has no GDS number here")
            numbers = [float(word) for word in words[1:5] if re.fullmatch(r"-?[\d.]+", word)]
            if len(numbers) != 4:
                sys.exit(f"sram_pin_gds: {path}:{number}: unreadable rectangle: {line.strip()}")
            found.append((macro, pin, layer, db.DBox(*numbers)))
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: sram_pin_gds.py MACRO.lef OUT.gds")
    source, target = sys.argv[1:]

    # Read the pins
    rectangles = pin_rectangles(source)
    macros = sorted({macro for macro, *_ in rectangles})
    if not rectangles:
        sys.exit(f"sram_pin_gds: {source} has no pin rectangle")

    # Draw each macro's pins in a cell of its name
    layout = db.Layout()
    layout.dbu = DBU
    for macro in macros:
        cell = layout.create_cell(macro)
        pins = set()
        for owner, pin, layer, box in rectangles:
            if owner == macro:
                cell.shapes(layout.layer(LAYERS[layer], 0)).insert(box)
                pins.add(pin)
        count = sum(1 for owner, *_ in rectangles if owner == macro)
        print(f"sram_pin_gds: {macro}: {len(pins)} pins, {count} rectangles")
    layout.write(target)
    print(f"sram_pin_gds: wrote {target}")


if __name__ == "__main__":
    main()
