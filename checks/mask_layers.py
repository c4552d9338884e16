"""Which mask layers of the top differ between two GDS files: a released layout and a metal-only change of it.

Each layer is compared by XOR of the top cell's own shapes and of its via cells, which the router's vias are
written as; the tiles, SRAMs and standard cells below the top cell are compared by master, place and orientation.
"""

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True)
parser.add_argument("--after", required=True)
parser.add_argument("--top", default="corr_top")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

layouts = []
for path in (arguments.before, arguments.after):
    layout = db.Layout()
    layout.read(path)
    if not layout.has_cell(arguments.top):
        sys.exit(f"mask_layers: no cell {arguments.top} in {path}")
    layouts.append(layout)
before, after = layouts
top_before = before.cell(arguments.top)
top_after = after.cell(arguments.top)


def is_via(layout, instance):
    return layout.cell(instance.cell_index).name.startswith("VIA_")


def placements(layout, cell):
    found = []
    for instance in cell.each_inst():
        if not is_via(layout, instance):
            found.append(f"{layout.cell(instance.cell_index).name} {instance.cplx_trans} {instance.size()}")
    return sorted(found)


def layer_region(layout, cell, index):
    shapes = cell.begin_shapes_rec(index)
    shapes.unselect_all_cells()
    shapes.select_cells([cell.cell_index()] + [other.cell_index() for other in layout.each_cell()
                                               if other.name.startswith("VIA_")])
    return db.Region(shapes)


# layer and datatype numbers from the kit's layer table, for the report
names = {
    (1, 0): "Activ", (1, 22): "Activ fill", (5, 0): "GatPoly", (5, 22): "GatPoly fill", (6, 0): "Cont",
    (8, 0): "Metal1", (8, 22): "Metal1 fill", (8, 2): "Metal1 pin", (8, 25): "Metal1 text", (19, 0): "Via1",
    (10, 0): "Metal2", (10, 22): "Metal2 fill", (10, 2): "Metal2 pin", (10, 25): "Metal2 text", (29, 0): "Via2",
    (30, 0): "Metal3", (30, 22): "Metal3 fill", (30, 2): "Metal3 pin", (30, 25): "Metal3 text", (49, 0): "Via3",
    (50, 0): "Metal4", (50, 22): "Metal4 fill", (50, 2): "Metal4 pin", (50, 25): "Metal4 text", (66, 0): "Via4",
    (67, 0): "Metal5", (67, 22): "Metal5 fill", (67, 2): "Metal5 pin", (67, 25): "Metal5 text", (125, 0): "TopVia1",
    (126, 0): "TopMetal1", (126, 22): "TopMetal1 fill", (126, 2): "TopMetal1 pin", (133, 0): "TopVia2",
    (134, 0): "TopMetal2", (134, 22): "TopMetal2 fill", (134, 2): "TopMetal2 pin", (189, 0): "prBoundary",
}

keys = set()
for layout in layouts:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys.add((info.layer, info.datatype))

rows = []
changed = []
for key in sorted(keys):
    counts = []
    regions = []
    for layout, cell in ((before, top_before), (after, top_after)):
        index = layout.find_layer(db.LayerInfo(*key))
        region = layer_region(layout, cell, index) if index is not None else db.Region()
        counts.append(region.count())
        regions.append(region)
    difference = regions[0] ^ regions[1]
    area = difference.area() / 1e6 if not difference.is_empty() else 0.0
    name = names.get(key, "")
    state = "changed" if not difference.is_empty() else "same"
    if state == "changed":
        changed.append(f"{key[0]}/{key[1]} {name}".strip())
    rows.append(f"{key[0]:>4}/{key[1]:<3} {name:<16} {counts[0]:>9} {counts[1]:>9} {area:>12.3f}  {state}")

instances = "same" if placements(before, top_before) == placements(after, top_after) else "changed"

with open(arguments.out, "w") as report:
    report.write(f"before {arguments.before}\nafter  {arguments.after}\n\n")
    report.write(f"cells placed in {arguments.top}, vias aside: {instances}\n\n")
    report.write(f"{'layer':>8} {'name':<16} {'before':>9} {'after':>9} {'xor um2':>12}\n")
    report.write("\n".join(rows) + "\n\n")
    report.write(f"layers changed: {len(changed)} ({', '.join(changed)})\n")
print(open(arguments.out).read())
