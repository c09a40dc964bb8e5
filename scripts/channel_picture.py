# Picture of the channel partition, run by klayout -zz

import pya

# colours of the units, by the first name of an instance's path
UNITS = [
    ("u_ingress", "#e6194b"),
    ("u_aligner", "#f58231"),
    ("u_zone_state", "#ffe119"),
    ("u_page_bank", "#3cb44b"),
    ("u_flush_reader", "#4363d8"),
    ("u_commit_tracker", "#911eb4"),
    ("u_mbist", "#42d4f4"),
    ("u_ring_node", "#f032e6"),
]
OTHER = "#a9a9a9"
SRAM = "#505050"
STRAP = "#c8c8c8"
PIN = "#000000"

# Signal wires by layer, drawn over the cells when the picture is of a routed partition (-rd wires=1)
WIRES = [("M2", "#9e9e9e"), ("M3", "#00897b"), ("M4", "#c62828"), ("M5", "#1565c0"), ("M6", "#6a1b9a")]
routed = globals().get("wires", "0") == "1"

# Read the cells' sizes from the LEFs and their places from the DEF's components, and the DEF itself for the
# supply straps and pins.
sizes = {}
for path in lefs.split():
    macro = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.special_routing_suffix = ".SPNET"
options.lefdef_config.special_routing_datatype = 10
source = pya.Layout()
source.read(def_file, options)
top = source.top_cell()
print(f"picture: {def_file}, {top.name}")

# draw each cell into the layer of its unit, SRAMs and supply straps apart
picture = pya.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell(top.name)
layers = {name: picture.layer(index, 0) for index, (name, _) in enumerate(UNITS)}
other = picture.layer(20, 0)
srams = picture.layer(21, 0)
straps = picture.layer(22, 0)
pins = picture.layer(23, 0)
counts = {}
units = 1000
in_components = False
for line in open(def_file):
    words = line.split()
    if words[:1] == ["UNITS"]:
        units = int(words[3])
    elif words[:1] == ["COMPONENTS"]:
        in_components = True
    elif words[:2] == ["END", "COMPONENTS"]:
        break
    elif in_components and words[:1] == ["-"] and "(" in words:
        name, master = words[1], words[2]
        x, y = int(words[words.index("(") + 1]), int(words[words.index("(") + 2])
        orient = words[words.index(")") + 1]
        width, height = sizes.get(master, (0.0, 0.0))
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = pya.Box(x, y, x + round(width * units), y + round(height * units))
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        if master.startswith("fakeram"):
            canvas.shapes(srams).insert(box)
            continue
        unit = name.replace("\\", "").split("/")[0]
        unit = unit if unit in layers else "other"
        canvas.shapes(layers.get(unit, other)).insert(box)
        counts[unit] = counts.get(unit, 0) + 1
wire_layers = {name: picture.layer(30 + index, 0) for index, (name, _) in enumerate(WIRES)}
for layer_info in source.layer_infos():
    index = source.layer(layer_info)
    if layer_info.name == "M6.SPNET":
        canvas.shapes(straps).insert(top.shapes(index))
    elif routed and layer_info.name in wire_layers:
        canvas.shapes(wire_layers[layer_info.name]).insert(top.shapes(index))
    elif layer_info.name.endswith(".PIN") and layer_info.name[:2] in ("M3", "M5"):
        for shape in top.shapes(index).each():
            canvas.shapes(pins).insert(shape.bbox().enlarged(150, 300))
print("picture: cells by unit " + ", ".join(f"{unit} {count}" for unit, count in sorted(counts.items())))

# render, straps under the cells, the die outline on top
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(picture, False)
view.clear_layers()


def show(layer, colour, frame=None, pattern=0):
    props = pya.LayerPropertiesNode()
    props.source = f"{picture.get_info(layer).layer}/0"
    props.fill_color = int(colour[1:], 16)
    props.frame_color = int((frame or colour)[1:], 16)
    props.dither_pattern = pattern
    view.insert_layer(view.end_layers(), props)


show(straps, STRAP, pattern=5)
for name, colour in UNITS:
    show(layers[name], colour)
show(other, OTHER)
show(srams, SRAM, frame="#000000")
if routed:
    for name, colour in WIRES:
        show(wire_layers[name], colour, pattern=1)
show(pins, PIN)
view.max_hier()
view.zoom_box(top.bbox().to_dtype(source.dbu).enlarged(2, 2))
view.save_image(out_file, 760, 720)
print(f"picture: wrote {out_file}")
