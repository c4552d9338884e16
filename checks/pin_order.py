"""Compare the signal pins of a block's abstract with a reference list: each pin must stay on its edge, and the pins
of each edge must keep their order along it. Supply pins, which cover the ring, are left out. With --write, the
list of an abstract is written instead, one line a pin: edge, pin, in order along each edge."""

import argparse
import re
import sys


def edges(path):
    with open(path) as text:
        lef = text.read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", lef, re.M)
    if not size:
        sys.exit(f"pin order: no SIZE in {path}")
    width, height = float(size.group(1)), float(size.group(2))
    found = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", lef, re.S | re.M):
        if re.search(r"^\s*USE\s+(POWER|GROUND)\s*;", body, re.M):
            continue
        rects = [tuple(map(float, rect)) for rect in
                 re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", body)]
        if not rects:
            sys.exit(f"pin order: pin {name} has no shape in {path}")
        x1, y1, x2, y2 = rects[0]
        centre_x, centre_y = (x1 + x2) / 2, (y1 + y2) / 2
        if x1 <= 0.0:
            found[name] = ("west", centre_y)
        elif x2 >= width:
            found[name] = ("east", centre_y)
        elif y1 <= 0.0:
            found[name] = ("south", centre_x)
        elif y2 >= height:
            found[name] = ("north", centre_x)
        else:
            sys.exit(f"pin order: pin {name} is on no edge of {path}")
    if not found:
        sys.exit(f"pin order: no signal pins in {path}")
    return (width, height), found


def order(pins):
    sides = {}
    for name, (side, place) in pins.items():
        sides.setdefault(side, []).append((place, name))
    return {side: [name for _, name in sorted(items)] for side, items in sides.items()}


parser = argparse.ArgumentParser()
parser.add_argument("--reference", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--write", action="store_true")
arguments = parser.parse_args()

size, after = edges(arguments.lef)
order_after = order(after)
if arguments.write:
    with open(arguments.reference, "w") as out:
        out.write(f"# pin order of {arguments.lef}, written by checks/pin_order.py --write\n")
        for side in sorted(order_after):
            for name in order_after[side]:
                out.write(f"{side} {name}\n")
    sys.exit(0)

before = {}
order_before = {}
with open(arguments.reference) as text:
    for line in text:
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 2:
            sys.exit(f"pin order: unreadable line in {arguments.reference}: {line.strip()}")
        side, name = fields
        before[name] = (side, len(order_before.get(side, [])))
        order_before.setdefault(side, []).append(name)

failures = []
if set(before) != set(after):
    failures.append(f"pins only in the reference: {sorted(set(before) - set(after))[:10]}, "
                    f"only in the abstract: {sorted(set(after) - set(before))[:10]}")
moved = [name for name in before if name in after and before[name][0] != after[name][0]]
if moved:
    failures.append(f"{len(moved)} pins changed edge, first {sorted(moved)[:10]}")
for side in sorted(order_before):
    kept = [name for name in order_before[side] if name in after and after[name][0] == side]
    now = [name for name in order_after.get(side, []) if name in kept]
    if kept != now:
        first = next(index for index, (a, b) in enumerate(zip(kept, now)) if a != b)
        failures.append(f"{side} edge: order differs from pin {first} ({kept[first]} in the reference, {now[first]} now)")
    print(f"{side}: {len(order_after.get(side, []))} pins")
print(f"abstract {size[0]} x {size[1]} um")
for failure in failures:
    print(failure)
print(f"CHECK pin_order {'FAIL' if failures else 'PASS'} {len(after)} pins")
sys.exit(1 if failures else 0)
