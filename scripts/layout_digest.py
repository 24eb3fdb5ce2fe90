#!/usr/bin/env python3
"""Layout digests"""

import argparse
import hashlib
import os
import struct
import sys

# Stream records whose data is a modification and an access date
DATED_RECORDS = {0x01: "BGNLIB", 0x05: "BGNSTR"}


def gds_digest(path):
    # Hash the stream with every library and structure date set to zero
    data = bytearray(open(path, "rb").read())
    position = 0
    dated = 0
    while position < len(data):
        if position + 4 > len(data):
            sys.exit(f"layout digest: {path}: stream ends inside a record header at byte {position}")
        length, record = struct.unpack(">HB", data[position:position + 3])
        if length < 4 or position + length > len(data):
            sys.exit(f"layout digest: {path}: record of length {length} at byte {position} is not a stream record")
        if record in DATED_RECORDS:
            data[position + 4:position + length] = bytes(length - 4)
            dated += 1
        position += length
        if record == 0x04:
            break
    if not dated:
        sys.exit(f"layout digest: {path}: no library header found")
    return hashlib.sha256(data[:position]).hexdigest()


def digest(path):
    if not os.path.isfile(path):
        sys.exit(f"layout digest: {path} is missing")
    if path.endswith(".gds"):
        return gds_digest(path)
    return hashlib.sha256(open(path, "rb").read()).hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layouts", nargs="+", help="DEF or GDS files, named by their file name in the list")
    parser.add_argument("--check", help="digest list that the layouts must match")
    parser.add_argument("--write", help="write the digest list here")
    args = parser.parse_args()

    found = {os.path.basename(path): digest(path) for path in args.layouts}
    for name, value in found.items():
        print(f"layout digest: {name} {value}")

    # Write the list, with the files it was made from
    if args.write:
        with open(args.write, "w") as stream:
            stream.write("# SHA-256 of the final layouts, GDS dates set to zero; written by scripts/layout_digest.py\n")
            for name, value in found.items():
                stream.write(f"{value}  {name}\n")

    # Compare with the list
    if args.check:
        expected = {}
        for line in open(args.check):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 2:
                sys.exit(f"layout digest: {args.check}: unparsed line '{line.strip()}'")
            expected[fields[1]] = fields[0]
        failed = False
        for name in sorted(set(expected) | set(found)):
            if name not in found:
                print(f"layout digest: {name} is listed but was not given")
                failed = True
            elif name not in expected:
                print(f"layout digest: {name} is not in {args.check}")
                failed = True
            elif expected[name] != found[name]:
                print(f"layout digest: {name} differs from {args.check}")
                failed = True
        print(f"layout digest: {'FAIL' if failed else 'pass'}, {len(found)} layouts against {args.check}")
        sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
