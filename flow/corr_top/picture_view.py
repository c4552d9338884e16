import os

import pya


def kit_view(gds):
    view = pya.LayoutView()
    index = view.load_layout(gds, False)
    view.load_layer_props(os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "sg13g2.lyp"))
    return view, index


# drawn shapes (datatype 0) of the given layers only, in one flat color if one is given
def show_drawn(view, numbers, color=None):
    layers = view.begin_layers()
    while not layers.at_end():
        properties = layers.current()
        properties.visible = properties.source_layer in numbers and properties.source_datatype == 0
        if color is not None:
            properties.frame_color = color
            properties.fill_color = color
            properties.dither_pattern = 1
        view.set_layer_properties(layers, properties)
        layers.next()


def add_layer(view, source, fill, frame, dither, width=None):
    properties = pya.LayerPropertiesNode()
    properties.source = source
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    if width is not None:
        properties.width = width
    view.insert_layer(view.end_layers(), properties)


# white background without grid, and whatever else is named (text, inst) hidden
def plain(view, *hidden):
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    for name in hidden:
        view.set_config(f"{name}-visible", "false")
