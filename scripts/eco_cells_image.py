import pya

# the cells that the ECO added in red, release 1.0's cells in grey and the macros dark
with open(start_file) as start:
    kept = set(line.strip() for line in start)

layout = pya.Layout()
layout.dbu = 0.01
top = layout.create_cell("rutile_mpa")
styles = {}
layers = {}

def layer(name, color):
    if name not in layers:
        number = len(layers) + 1
        layers[name] = layout.layer(pya.LayerInfo(number, 0, name))
        styles[number] = color
    return layers[name]

added = 0
with open(dump_file) as dump:
    for line in dump:
        kind, name, x1, y1, x2, y2 = line.split()
        box = pya.DBox(float(x1), float(y1), float(x2), float(y2))
        if kind == "macro":
            index = layer("macros", 0x343a40)
        elif kind == "cell" and name not in kept:
            if name.startswith("FILLER") or name.startswith("TAP"):
                continue
            index = layer("added", 0xe03131)
            box = box.enlarged(4.0, 4.0)
            added += 1
        elif kind == "cell":
            index = layer("kept", 0xced4da)
        else:
            continue
        top.shapes(index).insert(box)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.show_layout(layout, True)
view.max_hier()
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    properties.fill_color = styles[properties.source_layer]
    properties.frame_color = styles[properties.source_layer]
    properties.dither_pattern = 0
    iterator.next()
view.zoom_fit()
view.save_image(out_file, int(width), int(height))
print("eco_cells_image: %d added cells drawn" % added)
