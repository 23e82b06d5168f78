#!/usr/bin/env python3
"""Compares two GDS files record by record, leaving out the dates that each library and structure carries."""

import argparse
import struct
import sys

DATED = {0x01, 0x05}


def records(path):
    data = open(path, "rb").read()
    result = []
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            sys.exit(f"gds-same FAIL: {path} ends inside a record header at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length == 0:
            # zero padding may follow the end of the library
            if data[offset:].strip(b"\0"):
                sys.exit(f"gds-same FAIL: {path} has a zero-length record at byte {offset}")
            break
        if length < 4 or offset + length > len(data):
            sys.exit(f"gds-same FAIL: {path} has a record of {length} bytes at byte {offset}")
        body = data[offset + 4:offset + length]
        result.append((kind, b"" if kind >> 8 in DATED else body))
        offset += length
    if not result or result[-1][0] >> 8 != 0x04:
        sys.exit(f"gds-same FAIL: {path} does not end with ENDLIB")
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()
    first = records(args.first)
    second = records(args.second)
    for index, (one, other) in enumerate(zip(first, second)):
        if one != other:
            print(f"gds-same FAIL: record {index} differs (types {one[0]:#06x} and {other[0]:#06x})")
            return 1
    if len(first) != len(second):
        print(f"gds-same FAIL: {len(first)} and {len(second)} records")
        return 1
    print(f"gds-same PASS: {len(first)} records equal apart from their dates")
    return 0


if __name__ == "__main__":
    sys.exit(main())
