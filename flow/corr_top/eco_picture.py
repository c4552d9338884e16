import os
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from picture_view import add_layer, kit_view, plain, show_drawn  # noqa: E402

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
view, index = kit_view(gds)
layout = view.cellview(index).layout()
top = layout.cell("corr_top")

changed = pya.Region()
for number in signal.values():
    changed += wiring(start, number) ^ wiring(layout, number)
if changed.is_empty():
    raise SystemExit("eco_picture: the two layouts have the same wiring")
marks = layout.layer(2000, 0)
top.shapes(marks).insert(changed.sized(400))

# the wiring around the change in grey, so that the change stands out
show_drawn(view, signal.values(), 0xc8c8c8)
add_layer(view, f"2000/0@{index + 1}", 0x0030c0, 0x0030c0, 0, 2)

plain(view, "text")
view.min_hier_levels = 0
view.max_hier_levels = 1
box = changed.bbox().enlarged(40000, 40000)
view.zoom_box(pya.DBox(box.left / 1000, box.bottom / 1000, box.right / 1000, box.top / 1000))
view.save_image(image, 1400, 700)
print(f"changed wiring: {changed.count()} shapes in {changed.bbox().to_dtype(layout.dbu)}")
