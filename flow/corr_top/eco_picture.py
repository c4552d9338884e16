import os

import pya

# the wires that a metal-only change moved, in blue over the change's routing in grey, framed on the area that it touched
signal = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
          "Via1": 19, "Via2": 29, "Via3": 49, "Via4": 66}


def wiring(layout, number):
    cell = layout.cell("corr_top")
    shapes = cell.begin_shapes_rec(layout.layer(number, 0))
    shapes.unselect_all_cells()
    shapes.select_cells([cell.cell_index()] + [other.cell_index() for other in layout.each_cell()
                                               if other.name.startswith("VIA_")])
    return pya.Region(shapes)


start = pya.Layout()
start.read(before)
view = pya.LayoutView()
index = view.load_layout(gds, False)
view.load_layer_props(os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "sg13g2.lyp"))
layout = view.cellview(index).layout()
top = layout.cell("corr_top")

changed = pya.Region()
for number in signal.values():
    changed += wiring(start, number) ^ wiring(layout, number)
if changed.is_empty():
    raise SystemExit("eco_picture: the two layouts have the same wiring")
marks = layout.layer(2000, 0)
top.shapes(marks).insert(changed.sized(400))

layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current()
    properties.visible = properties.source_layer in signal.values() and properties.source_datatype == 0
    # the wiring around the change in grey, so that the change stands out
    properties.frame_color = 0xc8c8c8
    properties.fill_color = 0xc8c8c8
    properties.dither_pattern = 1
    view.set_layer_properties(layers, properties)
    layers.next()
properties = pya.LayerPropertiesNode()
properties.source = f"2000/0@{index + 1}"
properties.frame_color = 0x0030c0
properties.fill_color = 0x0030c0
properties.dither_pattern = 0
properties.width = 2
view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.min_hier_levels = 0
view.max_hier_levels = 1
box = changed.bbox().enlarged(40000, 40000)
view.zoom_box(pya.DBox(box.left / 1000, box.bottom / 1000, box.right / 1000, box.top / 1000))
view.save_image(image, 1400, 700)
print(f"changed wiring: {changed.count()} shapes in {changed.bbox().to_dtype(layout.dbu)}")
