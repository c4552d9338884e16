#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import subprocess
import sys
import time
from pathlib import Path

import klayout.db as kdb
import klayout.rdb as krdb

parser = argparse.ArgumentParser()
parser.add_argument("--gds", default=os.environ.get("TOP_GDS", "build/corr_top/final.gds"))
parser.add_argument("--top", default=os.environ.get("DRC_WINDOWS_TOP", "corr_top"))
parser.add_argument("--macros", nargs="*", default=["corr_tile=6", "RM_IHPSG13_2P_256x32_c2_bm_bist=6"],
                    help="NAME=COUNT: a macro's cell and how often the top places it, wherever the layout holds that cell")
parser.add_argument("--reach", type=float, default=float(os.environ.get("DRC_WINDOWS_REACH", 20.0)),
                    help="um from an outline within which every marker is counted")
parser.add_argument("--margin", type=float, default=float(os.environ.get("DRC_WINDOWS_MARGIN", 5.0)),
                    help="um from a window's cut edges within which markers are not counted")
parser.add_argument("--jobs", type=int, default=min(4, int(os.environ.get("THREADS", 4))))
parser.add_argument("--timeout", type=float, default=float(os.environ.get("DRC_WINDOWS_TIMEOUT", 14400)),
                    help="seconds for one deck run")
parser.add_argument("--work", default=os.environ.get("DRC_WINDOWS_WORK", "build/checks/drc_windows"))
parser.add_argument("--shown", type=int, default=5, help="locations listed for each rule")
parser.add_argument("--reuse", action="store_true", help="read the reports of an earlier run on the same windows")
args = parser.parse_args()

drc_dir = Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2/libs.tech/klayout/tech/drc"
main_deck = drc_dir / "ihp-sg13g2.drc"
maximal_deck = drc_dir / "rule_decks/sg13g2_maximal.drc"
rules_default = drc_dir / "rule_decks/sg13g2_tech_default.json"
rules_tech = drc_dir / "../../python/sg13g2_pycell_lib/sg13g2_tech_mod.json"
BOUNDARY = (189, 4)


def outline_of(cell):
    index = cell.layout().find_layer(*BOUNDARY)
    if index is not None and not cell.bbox_per_layer(index).empty():
        return cell.bbox_per_layer(index)
    return cell.bbox()


def find_outlines(layout, top):
    wanted = {}
    for entry in args.macros:
        name, _, count = entry.partition("=")
        wanted[name] = int(count) if count else None

    outlines = [("die", outline_of(top))]
    placed = {name: 0 for name in wanted}
    for instance in top.each_inst():
        name = instance.cell.name.split("$")[0]
        if name not in wanted:
            continue
        box = outline_of(instance.cell)
        for trans in instance.cell_inst.each_cplx_trans():
            outlines.append((f"{instance.cell.name} at ({trans.disp.x * layout.dbu:.2f}, {trans.disp.y * layout.dbu:.2f})",
                             box.transformed(trans)))
            placed[name] += 1

    # a macro that the layout holds must be placed as often as the top is built with
    for name, count in wanted.items():
        if name == args.top:
            print(f"macro {name}: the top cell itself")
            continue
        held = any(cell.name.split("$")[0] == name for cell in layout.each_cell())
        if held and count is not None and placed[name] != count:
            raise RuntimeError(f"{args.top} places {name} {placed[name]} times, not {count}")
        print(f"macro {name}: {placed[name]} placed" + ("" if held else ", not in the layout"))
    return outlines


def make_windows(layout, top, outlines, name, work, edges=range(4)):
    dbu = layout.dbu
    half = round((args.reach + args.margin) / dbu)
    strips = kdb.Region()
    for _, box in outlines:
        corners = [kdb.Point(box.left, box.bottom), kdb.Point(box.right, box.bottom),
                   kdb.Point(box.right, box.top), kdb.Point(box.left, box.top)]
        for i in edges:
            strips.insert(kdb.Box(corners[i], corners[(i + 1) % 4]).enlarged(half, half))
    strips.merge()

    # the strips reach past the die all round, so only cut edges inside it take the margin
    counted = strips.sized(-round(args.margin / dbu))
    clipped = strips & kdb.Region(top.bbox())

    # abutting pieces rebuild the windows' union without overlaps, and so without twice-drawn shapes
    boxes = []
    for polygon in clipped.each():
        for piece in polygon.decompose_trapezoids(kdb.Polygon.TD_htrapezoids):
            boxes.append(piece.bbox())
    if sum(box.area() for box in boxes) != clipped.area():
        raise RuntimeError("the windows do not decompose into rectangles")

    windows = kdb.Layout()
    windows.dbu = dbu
    for index in layout.layer_indexes():
        windows.insert_layer_at(index, layout.get_info(index))
    pieces = layout.multi_clip_into(top.cell_index(), windows, boxes)
    windows_top = windows.create_cell(f"{args.top}_windows")
    for piece in pieces:
        windows_top.insert(kdb.CellInstArray(piece, kdb.Trans()))
    if windows_top.bbox().empty():
        raise RuntimeError(f"the windows {name} hold no shapes")
    folder = work / name
    folder.mkdir(parents=True, exist_ok=True)
    gds = (folder / "windows.gds").resolve()
    windows.write(str(gds))
    print(f"windows {name}: {len(boxes)} rectangles, {clipped.area() * dbu * dbu:.0f} um2 "
          f"of {top.bbox().area() * dbu * dbu:.0f} um2")
    return {"name": name, "layout": windows, "top": windows_top, "counted": counted, "gds": gds, "folder": folder}


def main_tables():
    tables = []
    for group in ("feol", "beol", "forbidden", "geometry", "pin"):
        for deck in sorted((drc_dir / "rule_decks" / group).glob("*.drc")):
            parts = deck.stem.split("_")
            tables.append("_".join(parts[2:]) if len(parts) >= 3 else deck.stem)
    return tables


running = set()


def run_deck(name, deck, variables, windows):
    # the decks take a relative report path from the layout's folder, so every path is given in full
    work = windows["folder"]
    report = (work / f"{name}.lyrdb").resolve()
    log = work / f"{name}.log"
    deck_log = (work / f"{name}_deck.log").resolve()
    if args.reuse:
        if not report.exists():
            raise RuntimeError(f"no report {report} to reuse")
        return name, report, 0.0, windows
    report.unlink(missing_ok=True)
    deck_log.unlink(missing_ok=True)
    command = ["klayout", "-b", "-r", str(deck)]
    for key, value in {**variables, "report": report, "log": deck_log}.items():
        command += ["-rd", f"{key}={value}"]
    started = time.time()
    with open(log, "w") as output:
        process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT)
        running.add(process)
        try:
            process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            raise RuntimeError(f"{name} ran out of time after {args.timeout:.0f} s, see {log}")
        finally:
            running.discard(process)
    if process.returncode != 0:
        raise RuntimeError(f"{name} stopped with exit code {process.returncode}, see {log}")
    if not report.exists():
        raise RuntimeError(f"{name} wrote no report, see {log}")
    return name, report, time.time() - started, windows


def run_decks(union, groups):
    rules = rules_tech if rules_tech.is_file() else rules_default

    # the switches are those the kit's runner gives its decks, one main table to a run as in its parallel mode
    common = {"run_mode": "deep", "threads": 1,
              "drc_json": rules.resolve(), "drc_json_default": rules_default.resolve(), "precheck_drc": "false",
              "disable_extra_rules": "false", "no_offgrid": "false", "no_angle": "false",
              "density_sanity": "false", "density": "false", "no_recommended": "false"}

    # the extra deck runs on one core whatever it is given, so each outline edge's windows get a run of their own
    jobs = []
    for group in groups:
        jobs.append(("sg13g2_maximal", maximal_deck, {**common, "input": group["gds"], "topcell": group["top"].name},
                     group))
    for table in main_tables():
        jobs.append((f"main_{table}", main_deck, {**common, "input": union["gds"], "topcell": union["top"].name,
                                                  "tables": table, "no_feol": "true", "no_beol": "true",
                                                  "no_forbidden": "true", "no_pin": "true"}, union))
    print(f"decks: sg13g2_maximal on {len(groups)} windows and the main deck's {len(jobs) - len(groups)} tables on "
          f"their union, {args.jobs} runs at a time")
    print("density rules: not run, since a density over clipped windows means nothing")

    started = time.time()
    reports = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_deck, name, deck, variables, windows) for name, deck, variables, windows in jobs]
        for future in concurrent.futures.as_completed(futures):
            try:
                reports.append(future.result())
            except Exception:
                # one failed run fails the check, so the others are stopped rather than waited for
                for waiting in futures:
                    waiting.cancel()
                for process in list(running):
                    process.kill()
                raise
    if args.reuse:
        print(f"reports of an earlier run read from {groups[0]['folder'].parent}")
        return sorted(reports, key=lambda entry: (entry[3]["name"], entry[0]))
    slowest = sorted(reports, key=lambda entry: -entry[2])[:3]
    print(f"decks ran in {time.time() - started:.0f} s; longest: " +
          ", ".join(f"{windows['name']} {name} {seconds:.0f} s" for name, _, seconds, windows in slowest))
    return sorted(reports, key=lambda entry: (entry[3]["name"], entry[0]))


def occurrences(windows, windows_top, names):
    # every placement of each named cell in the windows' top, in um
    wanted = {windows.cell(name).cell_index(): name for name in names if windows.cell(name) is not None}
    missing = set(names) - set(wanted.values())
    if missing:
        raise RuntimeError(f"report cells not in the windows layout: {', '.join(sorted(missing))}")
    found = {name: [] for name in names}
    if not wanted:
        return found
    iterator = windows_top.begin_instances_rec()
    iterator.targets = list(wanted)
    while not iterator.at_end():
        found[wanted[iterator.inst_cell().cell_index()]].append(iterator.dtrans() * iterator.inst_dtrans())
        iterator.next()
    return found


def report_placements(database, cell, top_name):
    # a context variant stands where the report's references put it, chained up to the windows' top
    if cell.name() == top_name:
        return [kdb.DCplxTrans()]
    found = []
    for reference in cell.each_reference():
        parent = database.cell_by_id(reference.parent_cell_id)
        found += [trans * reference.trans for trans in report_placements(database, parent, top_name)]
    return found


def variant_matches(variant, trans):
    # the deep mode keeps a cell's variants apart by orientation (r0 to r270, m0 to m135) or magnification
    key = kdb.DCplxTrans.from_s(f"{variant} *1 0,0" if variant[:1] in "rm" else variant)
    if key.disp != kdb.DVector():
        raise RuntimeError(f"cell variant '{variant}' has a displacement, and its placements are not known")
    if key.is_mirror() != trans.is_mirror() or abs(key.angle - trans.angle) > 1e-6:
        return False
    return abs(key.mag - 1.0) < 1e-9 or abs(key.mag - trans.mag) < 1e-9


def marker_box(item, rule):
    box = kdb.DBox()
    for value in item.each_value():
        if value.is_box():
            box += value.box()
        elif value.is_polygon():
            box += value.polygon().bbox()
        elif value.is_edge():
            box += value.edge().bbox()
        elif value.is_edge_pair():
            box += value.edge_pair().bbox()
        elif value.is_path():
            box += value.path().bbox()
    if box.empty():
        raise RuntimeError(f"a marker of {rule} has no shape: {[value.to_s() for value in item.each_value()]}")
    return box


def collect(reports):
    markers = []
    for name, report, _, group in reports:
        windows, windows_top = group["layout"], group["top"]
        database = krdb.ReportDatabase("")
        try:
            database.load(str(report))
        except Exception as error:
            raise RuntimeError(f"report {report} cannot be read: {error}")

        found = []
        for item in database.each_item():
            category = database.category_by_id(item.category_id())
            rule = category.path().strip("'")
            found.append((rule, category.description, database.cell_by_id(item.cell_id()), marker_box(item, rule)))

        # markers of the deep mode sit in the cell they were found in, and count once for each placement
        names = {cell.name() for _, _, cell, _ in found if cell.name() != windows_top.name and not cell.variant().isdigit()}
        placed = occurrences(windows, windows_top, names)
        for rule, description, cell, box in found:
            if cell.name() == windows_top.name:
                transforms = [kdb.DCplxTrans()]
            elif cell.variant().isdigit():
                transforms = report_placements(database, cell, windows_top.name)
            else:
                transforms = [trans for trans in placed[cell.name()]
                              if not cell.variant() or variant_matches(cell.variant(), trans)]
                if not transforms:
                    raise RuntimeError(f"{name}: no placement of cell {cell.qname()} for a marker of {rule}")
            for trans in transforms:
                markers.append((rule, description, box.transformed(trans), group))
    return markers


def sort_markers(markers, dbu):
    # a marker counts when its whole box lies in its windows shrunk by the margin, and once where windows overlap
    inside = {}
    for group in {id(group): group for _, _, _, group in markers}.values():
        boxes = kdb.Region()
        boxes.merged_semantics = False
        for _, _, box, owner in markers:
            if owner is group:
                boxes.insert(box.to_itype(dbu).enlarged(1, 1))
        inside[group["name"]] = {polygon.bbox() for polygon in boxes.inside(group["counted"]).each()}
    kept, dropped = {}, {}
    seen = set()
    for rule, description, box, group in markers:
        shape = box.to_itype(dbu).enlarged(1, 1)
        if shape not in inside[group["name"]]:
            dropped.setdefault(rule, [description, []])[1].append(box)
        elif (rule, shape.to_s()) not in seen:
            seen.add((rule, shape.to_s()))
            kept.setdefault(rule, [description, []])[1].append(box)
    return kept, dropped


def check():
    if not main_deck.is_file() or not maximal_deck.is_file():
        raise RuntimeError(f"the kit's decks are not in {drc_dir}")
    if not os.path.exists(args.gds):
        raise RuntimeError(f"no layout {args.gds}")
    work = Path(args.work) / args.top
    work.mkdir(parents=True, exist_ok=True)

    layout = kdb.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        raise RuntimeError(f"no cell {args.top} in {args.gds}")
    print(f"layout: {args.gds}, top cell {args.top}")
    outlines = find_outlines(layout, top)
    for name, box in outlines:
        print(f"outline {name}: {box.to_dtype(layout.dbu)}")

    union = make_windows(layout, top, outlines, "union", work)
    groups = [make_windows(layout, top, [outline], f"outline_{index}_edge_{edge}", work, [edge])
              for index, outline in enumerate(outlines) for edge in range(4)]
    print(f"windows: {args.reach + args.margin:.2f} um either side of every outline edge; markers within "
          f"{args.margin:.2f} um of a cut edge are not counted, so every marker within {args.reach:.2f} um of an "
          f"outline is")

    reports = run_decks(union, groups)
    markers = collect(reports)
    kept, dropped = sort_markers(markers, layout.dbu)

    for rule in sorted(kept):
        description, boxes = kept[rule]
        print(f"rule {rule}: {len(boxes)} markers ({description})")
        for box in sorted(boxes, key=lambda box: (box.left, box.bottom))[:args.shown]:
            print(f"  ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f})")
    if not kept:
        print("no marker lies away from the cut edges")
    if dropped:
        print(f"not counted, within {args.margin:.2f} um of a cut edge: " +
              ", ".join(f"{rule} {len(dropped[rule][1])}" for rule in sorted(dropped)))
    return sum(len(entry[1]) for entry in kept.values())


try:
    violations = check()
except Exception as error:
    print(f"Error: {error}")
    print("CHECK drc_windows FAIL none 0")
    sys.exit(1)

print(f"CHECK drc_windows {'FAIL' if violations else 'PASS'} {violations} 0")
sys.exit(1 if violations else 0)
