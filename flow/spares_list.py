"""List the spare cells of a routed level from its DEF, and check that the flow kept them as placed."""

import argparse
import csv
import math
import re
import sys

KINDS = ("dfr", "nand2", "nor2", "inv", "mux2", "a21oi", "o21ai", "buf", "tiehi", "tielo", "hold_lo", "hold_hi")
# a holding tie has this output, every other spare has its outputs open
TIE_OUTPUTS = {"sg13g2_tiehi": "L_HI", "sg13g2_tielo": "L_LO"}

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs, for the cells' pin directions and sizes")
parser.add_argument("--metal-bits", nargs="*", default=[], help="name patterns of the metal-programmable tie cells")
parser.add_argument("--used", action="store_true",
                    help="after a metal-only change: a spare joined to other nets is listed as used, not as a fault")
parser.add_argument("--out", required=True, help="the list, as CSV")
parser.add_argument("--summary", required=True)
arguments = parser.parse_args()


def fail(message):
    print(f"spares: {message}")
    sys.exit(1)


outputs = {}
supplies = {}
for lef in arguments.lef:
    with open(lef) as text:
        for macro, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text.read(), re.S | re.M):
            outputs[macro] = set(re.findall(r"PIN (\S+)\s+DIRECTION OUTPUT", body))
            supplies[macro] = set(re.findall(r"PIN (\S+)\s+DIRECTION INOUT\s*;\s*USE (?:POWER|GROUND)", body))

with open(arguments.def_file) as text:
    design = text.read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", design).group(1))
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", design, re.S | re.M)
nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", design, re.S | re.M)
if not components or not nets:
    fail(f"{arguments.def_file} has no COMPONENTS or NETS section")

cells = {}
for entry in components.group(1).split(";"):
    match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
    if not match:
        continue
    name, master, rest = match.groups()
    place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
    status, x, y, orient = place.groups() if place else ("UNPLACED", 0, 0, "")
    cells[name.replace("\\", "")] = (master, status, int(x) / units, int(y) / units, orient)

pins = {}
for entry in re.split(r";\s*\n", nets.group(1)):
    match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
    if not match:
        continue
    net, rest = match.groups()
    body = rest.split("+")[0]
    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body):
        pins.setdefault(instance.replace("\\", ""), {})[pin] = net

rows = []
problems = []
pattern = re.compile(r"spare_(.+)_(" + "|".join(KINDS) + r")_(\d+)$")
for name, (master, status, x, y, orient) in sorted(cells.items()):
    if not name.startswith("spare_"):
        continue
    match = pattern.match(name)
    if not match:
        problems.append(f"{name}: no cluster and kind in its name")
        continue
    cluster, kind, index = match.groups()
    rows.append((name, master, cluster, kind, f"{x:.3f}", f"{y:.3f}", orient))
    if status != "FIXED":
        problems.append(f"{name} is {status}, not FIXED")
    if master not in outputs:
        problems.append(f"{name}: no LEF for {master}")
        continue
    connected = pins.get(name, {})
    used = []
    for pin, net in connected.items():
        if pin in supplies[master]:
            continue
        if pin in outputs[master]:
            if not kind.startswith("hold_") or not net.startswith(f"spare_{cluster}_"):
                used.append(f"{name}/{pin} drives {net}")
        elif not net.startswith(f"spare_{cluster}_"):
            used.append(f"{name}/{pin} is on {net}, not on a holding tie of its cluster")
    if arguments.used:
        rows[-1] += ("; ".join(used),)
    else:
        problems.extend(used)

for pattern_text in arguments.metal_bits:
    regex = re.compile(pattern_text.replace(".", r"\.").replace("[", r"\[").replace("]", r"\]").replace("*", ".*") + "$")
    bits = [name for name in cells if regex.match(name)]
    if not bits:
        problems.append(f"no cell matches {pattern_text}")
    for name in sorted(bits):
        master, status, x, y, orient = cells[name]
        index = re.search(r"\[(\d+)\]", name).group(1)
        other = "tielo" if master == "sg13g2_tiehi" else "tiehi"
        spare = cells.get(f"spare_revision_{other}_{index}")
        rows.append((name, master, "revision", f"bit_{index}", f"{x:.3f}", f"{y:.3f}", orient)
                    + (("",) if arguments.used else ()))
        if status != "FIXED":
            problems.append(f"{name} is {status}, not FIXED")
        if spare is None:
            problems.append(f"bit {index} has no spare_revision_{other}_{index}")
        elif abs(spare[2] - x) + abs(spare[3] - y) > 10.0:
            problems.append(f"spare_revision_{other}_{index} is over 10 um from bit {index}")

spare_names = {row[0] for row in rows}
logic = [(x, y) for name, (master, status, x, y, orient) in cells.items()
         if name not in spare_names and master.startswith("sg13g2_") and "fill" not in master
         and "decap" not in master]
clusters = {}
for row in rows:
    if row[2] != "revision" and not row[3].startswith("hold_"):
        clusters.setdefault(row[2], []).append((float(row[4]), float(row[5])))
if not clusters:
    fail(f"no spare cells in {arguments.def_file}")
centres = {name: (sum(p[0] for p in places) / len(places), sum(p[1] for p in places) / len(places))
           for name, places in clusters.items()}
distances = sorted(min(math.hypot(x - cx, y - cy) for cx, cy in centres.values()) for x, y in logic)

with open(arguments.out, "w", newline="") as out:
    writer = csv.writer(out)
    writer.writerow(("instance", "cell", "cluster", "kind", "x_um", "y_um", "orientation")
                    + (("use",) if arguments.used else ()))
    writer.writerows(rows)

spares = [row for row in rows if row[2] != "revision" or row[0].startswith("spare_")]
usable = [row for row in spares if not row[3].startswith("hold_")]
by_cell = {}
for row in spares:
    by_cell[row[1]] = by_cell.get(row[1], 0) + 1
with open(arguments.summary, "w") as out:
    out.write(f"clusters {len(clusters)}\n")
    out.write(f"spare cells {len(spares)}, of which holding ties {len(spares) - len(usable)}\n")
    out.write(f"logic cells {len(logic)}\n")
    out.write(f"share of the level's cells: all spares {100 * len(spares) / (len(logic) + len(spares)):.2f}%, "
              f"without holding ties {100 * len(usable) / (len(logic) + len(spares)):.2f}%\n")
    out.write(f"distance from a logic cell to the nearest cluster: median {distances[len(distances) // 2]:.0f} um, "
              f"99% {distances[int(0.99 * (len(distances) - 1))]:.0f} um, most {distances[-1]:.0f} um\n")
    for master in sorted(by_cell):
        out.write(f"  {master} {by_cell[master]}\n")
    if arguments.used:
        taken = [row for row in spares if row[-1]]
        left = [row for row in usable if not row[-1]]
        out.write(f"used by metal-only changes {len(taken)}, left {len(left)} of {len(usable)} "
                  f"({100 * len(left) / (len(logic) + len(spares)):.2f}% of the level's cells)\n")
        for row in taken:
            out.write(f"  {row[0]} ({row[1]}): {row[-1]}\n")
    out.write(f"problems {len(problems)}\n")
    for problem in problems[:50]:
        out.write(f"  {problem}\n")
print(open(arguments.summary).read(), end="")
design = re.search(r"^DESIGN (\S+)", design, re.M).group(1)
print(f"CHECK spares {'FAIL' if problems else 'PASS'} {design}: {len(spares)} spare cells in {len(clusters)} clusters, "
      f"{len(problems)} problems")
if problems:
    sys.exit(1)
