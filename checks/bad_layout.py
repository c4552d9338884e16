#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as kdb

parser = argparse.ArgumentParser()
parser.add_argument("fault", choices=["fill", "antenna"])
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--macros", nargs="*", default=["corr_tile", "RM_IHPSG13_2P_256x32_c2_bm_bist"])
parser.add_argument("--gap", type=float, default=2.0, help="um between the added fill piece and its neighbour")
parser.add_argument("--wire", type=float, default=800.0, help="um of Metal2 on the added gate's input")
args = parser.parse_args()

BOUNDARY = (189, 4)
FILL = (134, 22)
TOPMETAL2 = [(134, 0), (134, 2), (134, 22)]
METAL1_TEXT = (8, 25)
VIA1 = (19, 0)
METAL2 = (10, 0)


def outline_of(cell):
    index = cell.layout().find_layer(*BOUNDARY)
    if index is not None and not cell.bbox_per_layer(index).empty():
        return cell.bbox_per_layer(index)
    return cell.bbox()


def shapes_of(layout, top, layers):
    region = kdb.Region()
    for layer in layers:
        index = layout.find_layer(*layer)
        if index is not None:
            region.insert(top.begin_shapes_rec(index))
    return region


def add_fill(layout, top):
    dbu = layout.dbu
    outlines = []
    for instance in top.each_inst():
        if instance.cell.name.split("$")[0] in args.macros:
            for trans in instance.cell_inst.each_cplx_trans():
                outlines.append(outline_of(instance.cell).transformed(trans))
    if not outlines:
        outlines.append(outline_of(top))

    # a ring 10 um either side of each outline, where the windows' check must see the fault
    ring = kdb.Region()
    for box in outlines:
        ring += (kdb.Region(box.enlarged(round(10 / dbu), round(10 / dbu))) -
                 kdb.Region(box.enlarged(round(-10 / dbu), round(-10 / dbu))))
    ring.merge()

    pieces = shapes_of(layout, top, [FILL])
    pieces.merged_semantics = False
    metal = shapes_of(layout, top, TOPMETAL2).merged()
    inside = kdb.Region(outline_of(top).enlarged(round(-1 / dbu), round(-1 / dbu)))
    side = round(6 / dbu)
    gap = round(args.gap / dbu)
    clear = round(3.5 / dbu)

    for piece in pieces.interacting(ring).each():
        box = piece.bbox()
        for square in (kdb.Box(box.right + gap, box.bottom, box.right + gap + side, box.bottom + side),
                       kdb.Box(box.left - gap - side, box.bottom, box.left - gap, box.bottom + side),
                       kdb.Box(box.left, box.top + gap, box.left + side, box.top + gap + side),
                       kdb.Box(box.left, box.bottom - gap - side, box.left + side, box.bottom - gap)):
            candidate = kdb.Region(square)
            if not (candidate - inside).is_empty() or not (candidate - ring).is_empty():
                continue
            # nothing on TopMetal2 near it but the one piece it is too close to
            others = (metal & kdb.Region(square.enlarged(clear, clear))) - kdb.Region(box.enlarged(1, 1))
            if not others.is_empty():
                continue
            top.shapes(layout.layer(*FILL)).insert(square)
            print(f"TopMetal2 fill {square.to_dtype(dbu)} added {args.gap} um from the piece {box.to_dtype(dbu)}")
            return
    sys.exit("no TopMetal2 fill piece near an outline has room beside it")


def add_antenna(layout, top):
    dbu = layout.dbu
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
    cell = layout.cell("sg13g2_inv_1")
    if cell is None:
        library = kdb.Layout()
        library.read(kit)
        cell = layout.create_cell("sg13g2_inv_1")
        cell.copy_tree(library.cell("sg13g2_inv_1"))

    text_index = layout.find_layer(*METAL1_TEXT)
    pin = None
    if text_index is not None:
        for shape in cell.shapes(text_index).each():
            if shape.is_text() and shape.text_string == "A":
                pin = shape.text_pos
    if pin is None:
        sys.exit("sg13g2_inv_1 has no label A on Metal1")

    # the gate goes above the die, where its input joins nothing but the added wire, and so no diode
    die = outline_of(top)
    place = kdb.Vector(die.left + round(10 / dbu), die.top + round(20 / dbu))
    top.insert(kdb.CellInstArray(cell.cell_index(), kdb.Trans(place)))
    at = pin + place
    half_via = round(0.095 / dbu)
    top.shapes(layout.layer(*VIA1)).insert(kdb.Box(at.x - half_via, at.y - half_via, at.x + half_via, at.y + half_via))
    wire = kdb.Box(at.x - round(0.15 / dbu), at.y - round(0.5 / dbu), at.x + round(args.wire / dbu), at.y + round(0.5 / dbu))
    top.shapes(layout.layer(*METAL2)).insert(wire)
    print(f"sg13g2_inv_1 placed at {place.to_dtype(dbu)}, its input A on a Metal2 wire {wire.to_dtype(dbu)}, "
          f"{wire.area() * dbu * dbu:.0f} um2")


layout = kdb.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"no cell {args.top} in {args.gds}")
if args.fault == "fill":
    add_fill(layout, top)
else:
    add_antenna(layout, top)
os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
layout.write(args.out)
print(f"written {args.out}")
