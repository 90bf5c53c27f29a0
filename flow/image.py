import pya

# registers coloured by the unit that holds them; combinational cells carry no unit name and stay grey
units = [
    ("u_lane", 0x2f9e44), ("u_rx_reset", 0x2f9e44), ("u_win", 0x1971c2), ("g_engine", 0xe8590c),
    ("u_window", 0x1971c2), ("u_bin_power", 0xf08c00), ("u_beam", 0xc2255c), ("u_hybrid", 0xc2255c),
    ("u_weight", 0xc2255c), ("u_dac", 0xc2255c), ("u_null", 0x9c36b5), ("u_dither", 0x9c36b5),
    ("u_update", 0x9c36b5), ("u_log", 0x9c36b5), ("u_axi", 0x0c8599), ("u_cfg", 0x0c8599),
]
other = 0x868e96

layout = pya.Layout()
layout.dbu = 0.01
top = layout.create_cell("rutile_mpa")
layers = {}

def layer(name, color, fill):
    if name not in layers:
        number = len(layers) + 1
        layers[name] = (layout.layer(pya.LayerInfo(number, 0, name)), number, color, fill)
    return layers[name][0]

with open(dump_file) as dump:
    for line in dump:
        kind, name, x1, y1, x2, y2 = line.split()
        box = pya.DBox(float(x1), float(y1), float(x2), float(y2))
        if kind == "cell":
            color = next((value for prefix, value in units if name.startswith(prefix)), other)
            index = layer("cells_%06x" % color, color, True)
        elif kind == "macro":
            index = layer("macros", 0x343a40, True)
        elif kind == "keepout":
            index = layer("keepouts", 0xadb5bd, False)
        elif kind == "pin":
            index = layer("pins", 0xf03e3e, True)
        else:
            index = layer(kind, 0x000000, False)
        top.shapes(index).insert(box)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.show_layout(layout, True)
view.max_hier()
styles = {number: (color, fill) for index, number, color, fill in layers.values()}
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    color, fill = styles[properties.source_layer]
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0 if fill else 1
    iterator.next()
view.zoom_fit()
view.save_image(out_file, int(width), int(height))
