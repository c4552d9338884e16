import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from picture_view import add_layer, kit_view, plain, show_drawn  # noqa: E402

# the top's own wires and straps over the outlines of its macros, nothing inside a cell drawn
view, index = kit_view(gds)

# drawn shapes of the routing stack only: the metal and Activ fill (datatype 22) would cover the strip and the macros
# alike at this scale
shown = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
show_drawn(view, shown.values())

# macro outlines on layers of their own, under the wires
layout = view.cellview(index).layout()
top = layout.top_cell()
outlines = {"corr_tile": 0x2050b0, "RM_IHPSG13_2P_256x32_c2_bm_bist": 0x208040}
for number, (name, color) in enumerate(outlines.items()):
    layer = layout.layer(1000 + number, 0)
    for instance in top.each_inst():
        if instance.cell.name == name:
            top.shapes(layer).insert(instance.bbox())
    add_layer(view, f"{1000 + number}/0@{index + 1}", color, color, 5, 3)

plain(view, "text", "inst")
view.min_hier_levels = 0
view.max_hier_levels = 1
view.zoom_fit()
view.save_image(image, 1100, 1270)
