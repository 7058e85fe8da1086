#!/usr/bin/env python3
"""sha256 of a GDS file written without time stamps, and a comparison of two."""

import argparse
import hashlib
import sys
from pathlib import Path

# Records whose whole body is a modification and an access date
DATED_RECORDS = {0x01: "BGNLIB", 0x05: "BGNSTR"}


def read(path):
    """The file's sha256, its record count and how many records carry a date."""
    data = path.read_bytes()
    position, records, stamped = 0, 0, 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"{path.name}: cut off at byte {position}")
        length = int.from_bytes(data[position:position + 2], "big")
        kind = data[position + 2]
        if length < 4 or position + length > len(data):
            raise ValueError(f"{path.name}: record of {length} bytes at byte {position}")
        if kind in DATED_RECORDS:
            if length != 28:
                raise ValueError(f"{path.name}: {DATED_RECORDS[kind]} of {length} bytes at byte {position}")
            if any(data[position + 4:position + 28]):
                stamped += 1
        records += 1
        position += length
        if kind == 0x04:
            break
    if position != len(data) and any(data[position:]):
        raise ValueError(f"{path.name}: {len(data) - position} bytes after ENDLIB")
    return hashlib.sha256(data).hexdigest(), records, stamped


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", type=Path, nargs="+", help="one file for its sha256, two to compare them")
    parser.add_argument("--expect", help="the sha256 that a single file must have")
    args = parser.parse_args()
    if len(args.gds) > 2 or args.expect and len(args.gds) != 1:
        parser.error("at most two files, or one with --expect")

    digests = []
    failed = False
    for path in args.gds:
        value, records, stamped = read(path)
        digests.append(value)
        print(f"{path}: {records} records, sha256 {value}")
        # A date in the file makes every build differ, so it fails on its own.
        if stamped:
            print(f"GDS STAMPED: {stamped} BGNLIB or BGNSTR records of {path} carry a date")
            failed = True

    if len(digests) == 2:
        same = digests[0] == digests[1]
    elif args.expect:
        same = digests[0] == args.expect.strip()
    else:
        same = True
    if not same:
        print("GDS DIFFERENT" if len(digests) == 2 else f"GDS DIFFERENT from {args.expect.strip()}")
    if failed or not same:
        return 1
    print("GDS SAME" if len(digests) == 2 or args.expect else "GDS WITHOUT DATES")
    return 0


if __name__ == "__main__":
    sys.exit(main())
