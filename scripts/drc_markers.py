# DRC marker owners

import argparse
import collections
import sys

import klayout.db as db

LAYERS = {"GATE": 7, "LIG": 16, "LISD": 17, "V0": 18, "M1": 19, "M2": 20, "V1": 21, "V2": 25}
LAYERS |= {f"M{n}": 10 * n for n in range(3, 10)} | {f"V{n}": 10 * n + 5 for n in range(3, 10)}


def read_markers(path, wanted, least):
    markers = collections.defaultdict(list)
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if len(fields) != 5:
            sys.exit(f"drc_markers: {path}:{number} is not 'RULE x1 y1 x2 y2': {line.strip()}")
        markers[fields[0]].append(tuple(map(float, fields[1:])))
    rules = [rule for rule in sorted(markers, key=lambda rule: -len(markers[rule]))
             if (rule in wanted if wanted else len(markers[rule]) >= least)]
    missing = set(wanted) - set(markers)
    if missing:
        sys.exit(f"drc_markers: no markers of {', '.join(sorted(missing))} in {path}")
    return {rule: markers[rule] for rule in rules}


def owner(iterator, top, block):
    """Name a shape by the level that draws it and the cell that holds it."""
    path = iterator.path()
    level = "top"
    if path and path[0].inst().cell.name == block:
        level = block
    holder = iterator.cell().name
    return f"{level}: {'wire' if holder in (top, block) else holder}"


def main():
    parser = argparse.ArgumentParser(description="Name the layout shapes under each DRC marker")
    parser.add_argument("gds")
    parser.add_argument("violations")
    parser.add_argument("--rule", action="append", default=[])
    parser.add_argument("--least", type=int, default=100)
    parser.add_argument("--cell", default="zae_channel")
    parser.add_argument("--examples", type=int, default=3)
    arguments = parser.parse_args()

    # Read the layout and the copies of the block
    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()
    copies = [instance.dcplx_trans for instance in top.each_inst() if instance.cell.name == arguments.cell]
    outlines = [layout.cell(arguments.cell).dbbox().transformed(place) for place in copies]
    print(f"drc_markers: {arguments.gds}, top {top.name}, {len(copies)} copies of {arguments.cell}", flush=True)

    markers = read_markers(arguments.violations, arguments.rule, arguments.least)
    for rule, boxes in markers.items():
        prefix = rule.split(".")[0]
        if prefix not in LAYERS:
            print(f"{rule}: {len(boxes)} markers, layer {prefix} unknown here, skipped")
            continue
        index = layout.find_layer(LAYERS[prefix], 0)
        if index is None:
            sys.exit(f"drc_markers: the GDS has no layer {LAYERS[prefix]}/0 for {rule}")

        # Name the shapes under each marker
        kinds, sites, inside, relative = collections.Counter(), collections.defaultdict(set), 0, collections.Counter()
        examples = collections.defaultdict(list)
        for box in boxes:
            marker = db.DBox(*box).enlarged(0.001)
            found = set()
            iterator = top.begin_shapes_rec_touching(index, marker.to_itype(layout.dbu))
            while not iterator.at_end():
                name = owner(iterator, top.name, arguments.cell)
                found.add(name)
                origin = iterator.trans().disp
                sites[name].add((origin.x, origin.y))
                iterator.next()
            kind = " + ".join(sorted(found)) or "no shape"
            kinds[kind] += 1
            for outline, place in zip(outlines, copies):
                if outline.contains(marker.center()):
                    inside += 1
                    local = db.DBox(*box).transformed(place.inverted())
                    relative[(round(local.left, 3), round(local.bottom, 3), round(local.right, 3), round(local.top, 3))] += 1
                    if len(examples[kind]) < arguments.examples:
                        examples[kind].append(f"({box[0]:.3f}, {box[1]:.3f}) at ({local.left:.3f}, {local.bottom:.3f}) in the copy")
                    break
            else:
                if len(examples[kind]) < arguments.examples:
                    examples[kind].append(f"({box[0]:.3f}, {box[1]:.3f})")

        # Report the rule
        print(f"{rule}: {len(boxes)} markers, {inside} over copies of {arguments.cell} "
              f"at {len(relative)} places of the block")
        for kind, count in kinds.most_common():
            shown = [name for name in kind.split(" + ") if name in sites]
            placed = ", ".join(f"{len(sites[name])} placed" for name in shown)
            print(f"  {count:8d}  {kind}  ({placed or 'none'}); e.g. {'; '.join(examples[kind])}")
        sys.stdout.flush()


if __name__ == "__main__":
    main()
