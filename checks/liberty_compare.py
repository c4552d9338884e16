"""Compare the pins and timing arcs of two Liberty models of a block: pins added or removed, arcs added or removed,
and for each arc the largest change of its values, grouped by pin prefix and arc type."""

import argparse
import re
import sys


def arcs(path):
    with open(path) as text:
        lib = text.read()
    found = {}
    pins = set()
    for match in re.finditer(r'^\s*pin\("([^"]+)"\)\s*\{', lib, re.M):
        pin = match.group(1)
        pins.add(pin)
        depth = 0
        end = match.end() - 1
        for end in range(match.end() - 1, len(lib)):
            if lib[end] == "{":
                depth += 1
            elif lib[end] == "}":
                depth -= 1
                if depth == 0:
                    break
        body = lib[match.end():end]
        for timing in re.finditer(r'timing\(\)\s*\{(.*?)\n\s{6}\}', body, re.S):
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', timing.group(1))
            kind = re.search(r'timing_type\s*:\s*(\w+)', timing.group(1))
            if not kind:
                sys.exit(f"liberty compare: arc of pin {pin} without a type in {path}")
            # clock tree arcs have no related pin
            related_pin = related.group(1) if related else "-"
            values = [float(value) for group in re.findall(r'values\(([^)]*)\)', timing.group(1))
                      for value in re.findall(r'-?\d+\.?\d*(?:[eE][-+]?\d+)?', group)]
            found[(pin, related_pin, kind.group(1))] = values
    if not pins:
        sys.exit(f"liberty compare: no pins in {path}")
    return pins, found


parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True)
parser.add_argument("--after", required=True)
arguments = parser.parse_args()

pins_before, before = arcs(arguments.before)
pins_after, after = arcs(arguments.after)
print(f"pins: {len(pins_before)} before, {len(pins_after)} after; "
      f"removed {sorted(pins_before - pins_after)}, added {sorted(pins_after - pins_before)}")
print(f"arcs: {len(before)} before, {len(after)} after; removed {len(set(before) - set(after))}, "
      f"added {len(set(after) - set(before))}")
groups = {}
for key in sorted(set(before) & set(after)):
    pin, related, kind = key
    if len(before[key]) != len(after[key]):
        sys.exit(f"liberty compare: arc {key} has tables of another size")
    change = max((b - a for a, b in zip(before[key], after[key])), key=abs, default=0.0)
    group = (re.sub(r"\[\d+\]$", "[*]", pin), related, kind)
    if group not in groups or abs(change) > abs(groups[group]):
        groups[group] = change
print(f"{'pins':<22} {'related':<8} {'arc':<14} largest change (ns)")
for (pin, related, kind), change in sorted(groups.items()):
    print(f"{pin:<22} {related:<8} {kind:<14} {change:+.3f}")
