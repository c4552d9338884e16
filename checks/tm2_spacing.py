#!/usr/bin/env python3
import argparse
import json
import os
import subprocess
import sys

import klayout.db as kdb

parser = argparse.ArgumentParser()
parser.add_argument("--gds", default=os.environ.get("TOP_GDS", "build/corr_top/final.gds"))
parser.add_argument("--odb", default=os.environ.get("TOP_ODB", "build/corr_top/final.odb"))
parser.add_argument("--top", default="corr_top")
parser.add_argument("--work", default="build/checks/tm2_spacing")
parser.add_argument("--wide", type=float, default=os.environ.get("TM2_WIDE"), help="um, else the kit's TM2_bR_w")
parser.add_argument("--space", type=float, default=os.environ.get("TM2_SPACE"), help="um, else the kit's TM2_bR")
parser.add_argument("--run", type=float, default=os.environ.get("TM2_RUN"), help="um, else the kit's TM2_bR_cr")
args = parser.parse_args()

tech = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech")
layer_map = os.path.join(tech, "sg13g2.map")


def topmetal2_layer():
    with open(layer_map) as lines:
        for line in lines:
            fields = line.split()
            if len(fields) >= 4 and fields[0] == "TopMetal2" and "NET" in fields[1].split(","):
                return int(fields[2]), int(fields[3])
    raise RuntimeError(f"no TopMetal2 drawing layer in {layer_map}")


def load_layout():
    layout = kdb.Layout()
    if os.path.exists(args.gds):
        print(f"source: {args.gds}")
        layout.read(args.gds)
        return layout

    # before the gds exists, the special wires of the database stand in for it
    if not os.path.exists(args.odb):
        raise RuntimeError(f"neither {args.gds} nor {args.odb} exists")
    os.makedirs(args.work, exist_ok=True)
    def_file = os.path.join(args.work, "special_wires.def")
    script = os.path.join(args.work, "write_def.tcl")
    with open(script, "w") as tcl:
        tcl.write(f"read_db {args.odb}\nwrite_def {def_file}\n")
    subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", script],
                   check=True, stdout=subprocess.DEVNULL)

    # cells, signal nets and blockages are dropped, since the reader would want every cell's lef
    kept = []
    skipping = None
    with open(def_file) as lines:
        for line in lines:
            words = line.split()
            if skipping is None and words and words[0] in ("COMPONENTS", "NETS", "BLOCKAGES"):
                skipping = words[0]
            elif skipping is not None and words[:2] == ["END", skipping]:
                skipping = None
            elif skipping is None:
                kept.append(line)
    with open(def_file, "w") as lines:
        lines.writelines(kept)
    options = kdb.LoadLayoutOptions()
    options.lefdef_config.map_file = layer_map
    options.lefdef_config.lef_files = [os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lef/sg13g2_tech.lef")]
    options.lefdef_config.read_lef_with_def = False
    print(f"source: {args.odb}, special wires only, by way of {def_file}")
    layout.read(def_file, options)
    return layout


def measure():
    rules = json.load(open(os.path.join(tech, "drc/rule_decks/sg13g2_tech_default.json")))["drc_rules"]
    wide = args.wide if args.wide is not None else rules["TM2_bR_w"]
    space = args.space if args.space is not None else rules["TM2_bR"]
    run = args.run if args.run is not None else rules["TM2_bR_cr"]
    print(f"rule: where a TopMetal2 line is wider than {wide} um and the run is over {run} um, space at least {space} um")

    layout = load_layout()
    layer, datatype = topmetal2_layer()
    index = layout.find_layer(layer, datatype)
    top = layout.cell(args.top)
    if top is None:
        raise RuntimeError(f"no cell {args.top} in the layout")
    dbu = layout.dbu
    metal = kdb.Region() if index is None else kdb.Region(top.begin_shapes_rec(index))
    metal.merge()
    if metal.is_empty():
        raise RuntimeError(f"no TopMetal2 ({layer}/{datatype}) in {args.top}")

    # spaces with a long run, where one side is part of a wide line
    # the kit's deck separates the metal from its own wide parts, and two wide lines side by side then shield each
    # other and go unreported, so the spaces are taken on the merged metal and kept where they touch a wide part
    half = round(wide / 2 / dbu)
    wide_parts = metal.sized(-half).sized(half)
    least_run = round((run + 0.001) / dbu)
    close = metal.space_check(round(space / dbu), min_projection=least_run).interacting(wide_parts)
    print(f"TopMetal2 {layer}/{datatype}: {metal.count()} merged shapes, {wide_parts.count()} wider than {wide} um")

    nearby = metal.space_check(round(10 * space / dbu), min_projection=least_run).interacting(wide_parts)
    if nearby.is_empty():
        print(f"no wide line runs beside another within {10 * space} um")
    else:
        pair = min(nearby.each(), key=lambda pair: pair.distance())
        box = pair.bbox()
        print(f"closest pair with a long run: {pair.distance() * dbu:.2f} um apart at ({box.left * dbu:.2f}, {box.bottom * dbu:.2f})")

    for pair in list(close.each())[:20]:
        box = pair.bbox()
        print(f"too close: {pair.distance() * dbu:.2f} um, ({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) to ({box.right * dbu:.2f}, {box.top * dbu:.2f})")
    return close.count()


try:
    violations = measure()
except Exception as error:
    print(f"Error: {error}")
    print("CHECK tm2_spacing FAIL none 0")
    sys.exit(1)

print(f"CHECK tm2_spacing {'FAIL' if violations else 'PASS'} {violations} 0")
sys.exit(1 if violations else 0)
