#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--gds", default=os.environ.get("TOP_GDS", "build/corr_top/final.gds"))
parser.add_argument("--top", default=os.environ.get("ANTENNA_TOP", "corr_top"))
parser.add_argument("--allowance", type=float, default=float(os.environ.get("ANTENNA_ALLOWANCE", 0.10)),
                    help="share over a rule's limit that a ratio may stand by, 0.10 takes 200 to 220")
parser.add_argument("--threads", type=int, default=min(4, int(os.environ.get("THREADS", 4))))
parser.add_argument("--timeout", type=float, default=float(os.environ.get("ANTENNA_TIMEOUT", 7200)), help="seconds")
parser.add_argument("--work", default=os.environ.get("ANTENNA_WORK", "build/checks/antenna_strict"))
args = parser.parse_args()

decks = Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"

# the property that holds each ratio rule's cumulative ratio in the kit's antenna deck
METALS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
          "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
VIAS = {"Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
        "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}
RATIOS = {f"Ant.{rule}_{layer}": key for rules, table in ((("b", "e"), METALS), (("d", "f"), VIAS))
          for rule in rules for layer, key in table.items()}


def make_deck(work):
    # the diode flag is dropped, and a layer's ratio is left out only where that layer's metal already joins a diode
    strict = work / "strict.drc"
    script = ("sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ \"d\" => diode, var =>/; "
              "s/area(#{var})/area(d) > 0.16 ? 0 : &/' -e \"s|^ *script_dir = .*|script_dir = '$D'|\" "
              "$D/antenna.drc >\"$STRICT\"")
    subprocess.run(["bash", "-c", script], check=True, env={**os.environ, "D": str(decks), "STRICT": str(strict)})
    text = strict.read_text()
    for made in ("put('has_diode', 0)", '{ "d" => diode, var =>', "area(d) > 0.16 ? 0 : area(#{var})",
                 f"script_dir = '{decks}'"):
        if made not in text:
            raise RuntimeError(f"the kit's antenna deck has changed, the strict copy lacks: {made}")
    return strict


def run_deck(strict, work):
    # the deck takes a relative report path from the layout's folder, so every path is given in full
    report = (work / "antenna.lyrdb").resolve()
    log = work / "antenna.log"
    deck_log = (work / "antenna_deck.log").resolve()
    report.unlink(missing_ok=True)
    deck_log.unlink(missing_ok=True)
    command = ["klayout", "-b", "-r", str(strict), "-rd", f"input={Path(args.gds).resolve()}", "-rd",
               f"topcell={args.top}", "-rd", f"report={report}", "-rd", f"threads={args.threads}", "-rd", f"log={deck_log}"]
    started = time.time()
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise RuntimeError(f"the strict deck ran out of time after {args.timeout:.0f} s, see {log}")
    if result.returncode != 0:
        raise RuntimeError(f"the strict deck stopped with exit code {result.returncode}, see {log}")
    if not report.exists():
        raise RuntimeError(f"the strict deck wrote no report, see {log}")
    print(f"strict deck ran in {time.time() - started:.0f} s with {args.threads} threads")
    return report


def read_report(report):
    root = ElementTree.parse(report).getroot()
    if root.tag != "report-database" or root.find("categories") is None or root.find("items") is None:
        raise RuntimeError(f"{report} is not a report database")

    limits = {}
    for category in root.find("categories").iter("category"):
        name = category.findtext("name", "").strip("'")
        found = re.search(r"(\d+(?:\.\d+)?)\.?\s*$", category.findtext("description", ""))
        limits[name] = float(found.group(1)) if found else None

    markers = []
    for item in root.find("items").findall("item"):
        rule = item.findtext("category", "").strip("'")
        if rule not in limits:
            raise RuntimeError(f"a marker of an unknown rule '{rule}' in {report}")
        shape = None
        values = {}
        for value in item.find("values").findall("value"):
            text = (value.text or "").strip()
            named = re.fullmatch(r"\[#(\w+)\]\s*float:\s*(\S+)", text)
            if named:
                values[named.group(1)] = float(named.group(2))
            elif shape is None and re.match(r"(polygon|box|edge-pair|edge|path):", text):
                shape = text
        ratio = values.get(RATIOS.get(rule))
        markers.append((rule, item.findtext("cell", ""), shape, ratio))
    return limits, markers


def check():
    if not (decks / "antenna.drc").is_file():
        raise RuntimeError(f"no antenna deck in {decks}")
    if not os.path.exists(args.gds):
        raise RuntimeError(f"no layout {args.gds}")
    work = Path(args.work) / args.top
    work.mkdir(parents=True, exist_ok=True)
    print(f"layout: {args.gds}, top cell {args.top}")

    strict = make_deck(work)
    print(f"strict deck: {strict}, the kit's antenna deck with a diode counted only from the metal that joins it")
    limits, markers = read_report(run_deck(strict, work))

    over = 0
    for rule in sorted({marker[0] for marker in markers}):
        limit = limits[rule]
        ceiling = None if limit is None or rule not in RATIOS else limit * (1 + args.allowance)
        found = [marker for marker in markers if marker[0] == rule]
        print(f"rule {rule}: {len(found)} markers, limit {limit}" +
              (f", standing up to {ceiling:g}" if ceiling is not None else ", no ratio to stand by"))
        for _, cell, shape, ratio in sorted(found, key=lambda marker: -(marker[3] or float("inf"))):
            place = f"{shape}" + ("" if cell == args.top else f" in cell {cell}")
            if ratio is None or ceiling is None:
                over += 1
                print(f"  over, ratio not given: {place}")
            elif ratio > ceiling:
                over += 1
                print(f"  over, ratio {ratio:.1f}: {place}")
            else:
                print(f"  standing, ratio {ratio:.1f} (limit {limit:g}): {place}")
    if not markers:
        print("no antenna markers")
    return over


try:
    violations = check()
except Exception as error:
    print(f"Error: {error}")
    print("CHECK antenna_strict FAIL none 0")
    sys.exit(1)

print(f"CHECK antenna_strict {'FAIL' if violations else 'PASS'} {violations} 0")
sys.exit(1 if violations else 0)
