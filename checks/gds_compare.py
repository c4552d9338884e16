"""Two GDS streams equal record by record, but for the dates that BGNLIB and BGNSTR carry.

The stream writer puts the time of writing into those records, so two streams of the same layout differ there and
nowhere else.
"""

import argparse
import struct
import sys

DATED = {0x0102: "BGNLIB", 0x0502: "BGNSTR"}

parser = argparse.ArgumentParser()
parser.add_argument("first")
parser.add_argument("second")
arguments = parser.parse_args()


def records(path):
    with open(path, "rb") as stream:
        data = stream.read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            sys.exit(f"gds_compare: {path} ends inside a record header at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4:
            if length == 0 and not data[offset:].strip(b"\0"):
                return
            sys.exit(f"gds_compare: {path} has a record of length {length} at byte {offset}")
        body = data[offset + 4:offset + length]
        yield kind, (b"" if kind in DATED else body), offset
        offset += length


count = 0
dated = 0
for count, pair in enumerate(zip(records(arguments.first), records(arguments.second), strict=False), 1):
    (kind_a, body_a, at_a), (kind_b, body_b, at_b) = pair
    if kind_a != kind_b or body_a != body_b:
        print(f"GDS DIFFER at record {count} (bytes {at_a} and {at_b}): type {kind_a:#06x} against {kind_b:#06x}")
        sys.exit(1)
    dated += kind_a in DATED
rest = [sum(1 for _ in records(path)) for path in (arguments.first, arguments.second)]
if rest[0] != rest[1]:
    print(f"GDS DIFFER in length: {rest[0]} records against {rest[1]}")
    sys.exit(1)
print(f"GDS SAME {count} records, {dated} of them dated and compared without their dates")
