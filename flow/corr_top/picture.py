import os
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from picture_view import add_layer, plain  # noqa: E402

# kind: fill, frame, drawn filled
styles = {
    "die": ("#ffffff", "#000000", False),
    "tile": ("#f2dcb3", "#9c7030", True),
    "sram": ("#b9d7ee", "#3f78a8", True),
    "keep_out": ("#e8e8e8", "#a0a0a0", True),
    "TopMetal1": ("#f0d0d0", "#f0d0d0", True),
    "TopMetal2": ("#d0d8f0", "#d0d8f0", True),
    "cell": ("#5a9a5a", "#5a9a5a", True),
    "flop": ("#2f5f2f", "#2f5f2f", True),
    "pin": ("#d00000", "#d00000", True),
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("corr_top")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(styles, 1)}
for line in open(boxes):
    kind, *corners = line.split()
    x1, y1, x2, y2 = (float(value) for value in corners)
    top.shapes(layers[kind]).insert(pya.DBox(x1, y1, x2, y2))

view = pya.LayoutView()
view.show_layout(layout, False)
for kind, (fill, frame, filled) in styles.items():
    add_layer(view, f"{layers[kind] + 1}/0", int(fill[1:], 16), int(frame[1:], 16), 0 if filled else 1)

plain(view)
view.max_hier()
view.zoom_fit()
view.save_image(image, 1400, 1600)
