#!/usr/bin/env python3
"""Compare two GDS files record by record, with the dates of the library and cell headers left
out: exit 0 when every other byte is equal, 1 with the first differing record otherwise."""

import argparse
import struct
import sys
from pathlib import Path

# Records whose payload is only dates: BGNLIB and BGNSTR
DATED = {0x01: "BGNLIB", 0x05: "BGNSTR"}


def records(path):
    data = path.read_bytes()
    at = 0
    while at < len(data):
        if at + 4 > len(data):
            raise ValueError(f"{path}: record header cut short at byte {at}")
        length, kind = struct.unpack_from(">HB", data, at)
        if length < 4 or at + length > len(data):
            raise ValueError(f"{path}: record of length {length} at byte {at} runs past the file")
        payload = data[at + 4:at + length]
        yield at, kind, data[at + 3], b"" if kind in DATED else payload
        at += length
        if kind == 0x04:  # ENDLIB
            break


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first", type=Path)
    parser.add_argument("second", type=Path)
    arguments = parser.parse_args()
    count = 0
    dated = 0
    first = records(arguments.first)
    second = records(arguments.second)
    while True:
        a = next(first, None)
        b = next(second, None)
        if a is None and b is None:
            break
        if a is None or b is None or a[1:] != b[1:]:
            where = a[0] if a else "end"
            other = b[0] if b else "end"
            print(f"differ at record {count}: byte {where} of {arguments.first}, byte {other} of {arguments.second}")
            return 1
        count += 1
        dated += a[1] in DATED
    print(f"equal: {count} records, {dated} of them dated headers whose dates were left out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
