#!/usr/bin/env python3
"""Whether two GDS files hold the same records apart from the dates of their library and structure
headers (BGNLIB, BGNSTR), which the writer stamps with the time of the run. It compares every other
record byte for byte, prints PASS or FAIL with the record counts, and exits 1 on any difference or on
a file that is not a whole GDS stream."""

import hashlib
import struct
import sys

DATED = (0x0102, 0x0502)  # BGNLIB and BGNSTR: record type and data type
ENDLIB = 0x0400


def digest(path):
    data = open(path, "rb").read()
    hashed = hashlib.sha256()
    records = dated = 0
    index = 0
    while True:
        if index + 4 > len(data):
            raise SystemExit(f"FAIL  {path}: no ENDLIB record before the end of the file")
        length, kind = struct.unpack(">HH", data[index:index + 4])
        if length < 4 or index + length > len(data):
            raise SystemExit(f"FAIL  {path}: broken record at byte {index}")
        if kind in DATED:
            dated += 1
            hashed.update(data[index:index + 4])
        else:
            hashed.update(data[index:index + length])
        records += 1
        index += length
        if kind == ENDLIB:
            return hashed.hexdigest(), records, dated


def main(argv):
    if len(argv) != 2:
        raise SystemExit("usage: gds_same.py FIRST.gds SECOND.gds")
    first, second = (digest(path) for path in argv)
    text = f"{first[1]} and {second[1]} records, {first[2]} and {second[2]} dated headers"
    if first != second:
        print(f"FAIL  {argv[0]} and {argv[1]} differ beyond their header dates ({text})")
        return 1
    print(f"PASS  {argv[0]} and {argv[1]} are the same apart from their header dates ({text})")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
