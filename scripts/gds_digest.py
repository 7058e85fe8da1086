#!/usr/bin/env python3
"""Digest of a GDS file without the dates that the writer stamps into it, and a comparison of two."""

import argparse
import hashlib
import sys
from pathlib import Path

# Records whose whole body is a modification and an access date
DATED_RECORDS = {0x01: "BGNLIB", 0x05: "BGNSTR"}


def digest(path):
    """The sha256 of every record, with the dates of BGNLIB and BGNSTR zeroed."""
    data = path.read_bytes()
    sha, position, records, dated = hashlib.sha256(), 0, 0, 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"{path.name}: cut off at byte {position}")
        length = int.from_bytes(data[position:position + 2], "big")
        kind = data[position + 2]
        if length < 4 or position + length > len(data):
            raise ValueError(f"{path.name}: record of {length} bytes at byte {position}")
        record = data[position:position + length]
        if kind in DATED_RECORDS:
            if length != 28:
                raise ValueError(f"{path.name}: {DATED_RECORDS[kind]} of {length} bytes at byte {position}")
            record = record[:4] + bytes(24)
            dated += 1
        sha.update(record)
        records += 1
        position += length
        if kind == 0x04:
            break
    if position != len(data) and any(data[position:]):
        raise ValueError(f"{path.name}: {len(data) - position} bytes after ENDLIB")
    return sha.hexdigest(), records, dated


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", type=Path, nargs="+", help="one file for its digest, two to compare them")
    parser.add_argument("--expect", help="the digest that a single file must have")
    args = parser.parse_args()
    if len(args.gds) > 2 or args.expect and len(args.gds) != 1:
        parser.error("at most two files, or one with --expect")
    digests = []
    for path in args.gds:
        value, records, dated = digest(path)
        digests.append(value)
        print(f"{path}: {records} records, {dated} dates set aside, digest {value}")
    if len(digests) == 2:
        same = digests[0] == digests[1]
        print("GDS SAME apart from dates" if same else "GDS DIFFERENT")
        return 0 if same else 1
    if args.expect:
        same = digests[0] == args.expect.strip()
        print("GDS SAME apart from dates" if same else f"GDS DIFFERENT from {args.expect.strip()}")
        return 0 if same else 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
