#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as kdb

handoff = os.environ.get("HANDOFF", "build/handoff")
parser = argparse.ArgumentParser()
parser.add_argument("--lef", default=os.environ.get("HANDOFF_LEF", os.path.join(handoff, "corr_top.lef")))
parser.add_argument("--gds", default=os.environ.get("HANDOFF_GDS", os.path.join(handoff, "corr_top.gds")))
parser.add_argument("--netlist", default=os.environ.get("HANDOFF_NETLIST", os.path.join(handoff, "corr_top.v")))
parser.add_argument("--top", default="corr_top")
args = parser.parse_args()

layer_map = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map")
faults = []


def fault(text):
    faults.append(text)


def read_layer_map():
    pin_layers = {}
    label_layers = {}
    boundary = None
    with open(layer_map) as lines:
        for line in lines:
            fields = line.split()
            if len(fields) != 4 or fields[0].startswith("#"):
                continue
            if fields[1] == "PIN,LEFPIN":
                pin_layers[fields[0]] = (int(fields[2]), int(fields[3]))
            elif fields[0] == "NAME" and fields[1].endswith("/PIN"):
                label_layers[fields[1][:-4]] = (int(fields[2]), int(fields[3]))
            elif fields[0] == "DIEAREA":
                boundary = (int(fields[2]), int(fields[3]))
    if not pin_layers or set(pin_layers) != set(label_layers) or boundary is None:
        raise RuntimeError(f"{layer_map}: no die area layer, or no pin and label layer for every metal")
    return pin_layers, label_layers, boundary


def read_lef(dbu):
    # every line of the file must be one of these statements, so that a construct the check can't follow fails it
    number = r"-?[0-9.]+"
    header = re.compile(r"(VERSION \S+|BUSBITCHARS \S+|DIVIDERCHAR \S+|UNITS|DATABASE MICRONS \d+|END UNITS|END LIBRARY)(\s+;)?$")
    macro = None
    size = None
    origin = (0, 0)
    foreign = None
    pins = {}
    pin = None
    section = None
    layer = None
    with open(args.lef) as lines:
        for count, line in enumerate(lines, 1):
            text = line.strip()
            words = text.split()
            if not words or text.startswith("#"):
                continue
            if macro is None:
                if words[0] == "MACRO" and len(words) == 2:
                    macro = words[1]
                elif not header.match(text):
                    raise RuntimeError(f"{args.lef}:{count}: unparsed line: {text}")
                continue
            if words[0] == "END" and len(words) == 2 and words[1] == macro:
                section = "done"
            elif section == "done":
                if not header.match(text):
                    raise RuntimeError(f"{args.lef}:{count}: unparsed line: {text}")
            elif words[0] == "PIN" and len(words) == 2 and section is None:
                pin = words[1]
                pins[pin] = {"direction": None, "use": "SIGNAL", "rects": []}
                section = "pin"
            elif words[0] == "OBS" and len(words) == 1 and section is None:
                section = "obs"
            elif words[0] == "END" and section == "pin" and words[1:] == [pin]:
                section = None
            elif words[0] == "END" and len(words) == 1 and section in ("port", "obs"):
                section = "pin" if section == "port" else None
            elif section == "pin" and words[0] == "PORT" and len(words) == 1:
                section = "port"
            elif section == "pin" and words[0] in ("DIRECTION", "USE", "SHAPE") and len(words) == 3 and words[2] == ";":
                pins[pin][words[0].lower()] = words[1]
            elif section in ("port", "obs") and words[0] == "LAYER" and len(words) == 3 and words[2] == ";":
                layer = words[1]
            elif section in ("port", "obs") and re.fullmatch(rf"RECT\s+({number})\s+({number})\s+({number})\s+({number})\s+;", text):
                values = [round(float(value) / dbu) for value in words[1:5]]
                if section == "port":
                    pins[pin]["rects"].append((layer, tuple(values)))
            elif section is None and words[0] == "SIZE" and len(words) == 5 and words[2] == "BY" and words[4] == ";":
                size = (round(float(words[1]) / dbu), round(float(words[3]) / dbu))
            elif section is None and words[0] == "ORIGIN" and len(words) == 4:
                origin = (round(float(words[1]) / dbu), round(float(words[2]) / dbu))
            elif section is None and words[0] == "FOREIGN" and len(words) == 5:
                foreign = (words[1], round(float(words[2]) / dbu), round(float(words[3]) / dbu))
            elif section is None and words[0] in ("CLASS", "SYMMETRY", "SITE") and words[-1] == ";":
                pass
            else:
                raise RuntimeError(f"{args.lef}:{count}: unparsed line: {text}")
    if macro != args.top or size is None or section != "done":
        raise RuntimeError(f"{args.lef}: no complete MACRO {args.top} with a SIZE")
    return size, origin, foreign, pins


def read_ports():
    ports = {}
    declaration = re.compile(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_$]*)\s*;$")
    in_module = False
    with open(args.netlist) as lines:
        for count, line in enumerate(lines, 1):
            text = line.strip()
            if text.startswith("module "):
                in_module = text.split()[1].split("(")[0] == args.top
                continue
            if not in_module or not text.split() or text.split()[0] not in ("input", "output", "inout"):
                continue
            match = declaration.match(text)
            if match is None:
                raise RuntimeError(f"{args.netlist}:{count}: unparsed line: {text}")
            direction, left, right, name = match.groups()
            if left is None:
                ports[name] = direction
            else:
                low, high = sorted((int(left), int(right)))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = direction
    if not ports:
        raise RuntimeError(f"{args.netlist}: no ports of module {args.top}")
    return ports


def show(box, dbu):
    return "(" + " ".join(f"{value * dbu:.3f}" for value in box) + ")"


def compare():
    pin_layers, label_layers, boundary = read_layer_map()
    layout = kdb.Layout()
    layout.read(args.gds)
    dbu = layout.dbu
    top = layout.cell(args.top)
    if top is None:
        raise RuntimeError(f"{args.gds} has no cell {args.top}")
    others = [cell.name for cell in layout.top_cells() if cell.name != args.top]
    if others:
        fault(f"gds has top cells besides {args.top}: {' '.join(others[:5])}")
    size, origin, foreign, pins = read_lef(dbu)
    ports = read_ports()

    # outline: the die area that the stream writes as the place-and-route boundary
    if origin != (0, 0) or foreign != (args.top, 0, 0):
        fault(f"lef ORIGIN {origin} and FOREIGN {foreign}: the check expects both at 0 0 on cell {args.top}")
    boundary_layer = layout.find_layer(*boundary)
    boundaries = [] if boundary_layer is None else [shape.box for shape in top.shapes(boundary_layer).each()]
    outline = (0, 0, size[0], size[1])
    print(f"lef SIZE {size[0] * dbu:.3f} x {size[1] * dbu:.3f} um")
    if len(boundaries) != 1:
        fault(f"gds: {len(boundaries)} boundary shapes on {boundary[0]}/{boundary[1]} in {args.top}, expected one")
    else:
        box = boundaries[0]
        found = (box.left, box.bottom, box.right, box.top)
        print(f"gds boundary {show(found, dbu)} um")
        if found != outline:
            fault(f"gds boundary {show(found, dbu)} differs from the lef outline {show(outline, dbu)}")
    extent = top.bbox()
    if not kdb.Box(*outline).contains(extent.p1) or not kdb.Box(*outline).contains(extent.p2):
        fault(f"gds shapes reach {show((extent.left, extent.bottom, extent.right, extent.top), dbu)}, outside the lef outline")

    # pin shapes and labels of the top cell, on each metal's pin and label purpose
    gds_pins = {}
    labels = {}
    for layer, (number, datatype) in pin_layers.items():
        index = layout.find_layer(number, datatype)
        if index is not None:
            for shape in top.shapes(index).each():
                if not shape.is_box():
                    fault(f"gds pin shape on {layer} is not a rectangle: {shape}")
                    continue
                box = shape.box
                gds_pins[(layer, (box.left, box.bottom, box.right, box.top))] = None
        number, datatype = label_layers[layer]
        index = layout.find_layer(number, datatype)
        if index is not None:
            for shape in top.shapes(index).each():
                if shape.is_text():
                    labels.setdefault(shape.text.string, []).append((layer, shape.text.x, shape.text.y))

    # every lef rectangle is a gds pin shape that no other pin claims, and the pin's label lies on one of them
    for name, pin in sorted(pins.items()):
        if not pin["rects"]:
            fault(f"lef pin {name} has no shape")
        for layer, rect in pin["rects"]:
            if layer not in pin_layers:
                fault(f"lef pin {name} on {layer}, which has no pin layer in the kit's map")
            elif (layer, rect) not in gds_pins:
                fault(f"lef pin {name} {layer} {show(rect, dbu)} has no gds pin shape")
            elif gds_pins[(layer, rect)] is not None:
                fault(f"lef pin {name} {layer} {show(rect, dbu)} is also lef pin {gds_pins[(layer, rect)]}")
            else:
                gds_pins[(layer, rect)] = name
        found = labels.get(name, [])
        if len(found) != 1:
            fault(f"lef pin {name} has {len(found)} gds labels, expected one")
        for layer, x, y in found:
            if not any(layer == rect_layer and rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]
                       for rect_layer, rect in pin["rects"]):
                fault(f"gds label {name} at ({x * dbu:.3f}, {y * dbu:.3f}) on {layer} lies on no lef shape of {name}")

    # the gds pin shape must lie on drawn metal, or the pin connects to nothing
    for (layer, rect), name in gds_pins.items():
        if name is None:
            fault(f"gds pin shape {layer} {show(rect, dbu)} belongs to no lef pin")
            continue
        index = layout.find_layer(pin_layers[layer][0], 0)
        drawn = kdb.Region() if index is None else kdb.Region(top.begin_shapes_rec_touching(index, kdb.Box(*rect)))
        if not (kdb.Region(kdb.Box(*rect)) - drawn).is_empty():
            fault(f"gds pin shape of {name} {layer} {show(rect, dbu)} is not covered by drawn {layer}")

    for name in sorted(set(labels) - set(pins)):
        fault(f"gds label {name} names no lef pin")

    # counts and names: lef pins, netlist ports and gds labels
    signals = {name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    supplies = set(pins) - signals
    signal_labels = set(labels) - supplies
    print(f"signal pins: lef {len(signals)}, netlist {len(ports)}, gds labels {len(signal_labels)}")
    print(f"supply pins: lef {len(supplies)}, gds labels {len(set(labels) & supplies)}")
    print(f"gds pin shapes: {len(gds_pins)}, lef rectangles: {sum(len(pin['rects']) for pin in pins.values())}")
    for name in sorted(set(ports) ^ signals):
        fault(f"port {name} is {'only in the netlist' if name in ports else 'only in the lef'}")
    for name in sorted(set(ports) & signals):
        if pins[name]["direction"] != ports[name].upper():
            fault(f"pin {name} is {pins[name]['direction']} in the lef and {ports[name]} in the netlist")


try:
    compare()
except Exception as error:
    print(f"Error: {error}")
    print("CHECK handoff_lef FAIL none 0")
    sys.exit(1)

for text in faults[:30]:
    print(text)
if len(faults) > 30:
    print(f"{len(faults) - 30} more")
print(f"CHECK handoff_lef {'FAIL' if faults else 'PASS'} {len(faults)} 0")
sys.exit(1 if faults else 0)
