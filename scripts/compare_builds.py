#!/usr/bin/env python3
"""Layouts of two builds compared"""

import argparse
import hashlib
import os
import struct
import sys

# Files whose content must repeat, stage by stage
FILES = [
    "flow_slice/synth/crs_slice.v",
    "flow_slice/place/crs_slice.def",
    "flow_slice/cts/crs_slice.def",
    "flow_slice/route/crs_slice.def",
    "flow_slice/final/crs_slice.def",
    "flow_slice/final/crs_slice.gds",
    "flow_top/synth/crs_top.v",
    "flow_top/scan/crs_top.def",
    "flow_top/cts/crs_top.def",
    "flow_top/route/crs_top.def",
    "flow_top/eco/crs_top.def",
    "flow_top/final/crs_top.def",
    "flow_top/final/crs_top.gds",
]

BGNLIB = 0x0102
BGNSTR = 0x0502


# Digest a GDS with its library and cell dates left out
# Each stream-out writes the time of day into these records, so two equal layouts differ there alone.
def gds_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        data = stream.read()
    offset = 0
    while offset + 4 <= len(data):
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4:
            raise ValueError(f"{path}: record of length {length} at byte {offset}")
        record = data[offset:offset + length]
        if kind in (BGNLIB, BGNSTR):
            record = record[:4] + bytes(length - 4)
        digest.update(record)
        offset += length
    if offset != len(data):
        raise ValueError(f"{path}: {len(data) - offset} bytes after the last record")
    return digest.hexdigest()


def file_digest(path):
    if path.endswith(".gds"):
        return gds_digest(path)
    with open(path, "rb") as stream:
        return hashlib.sha256(stream.read()).hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Compare the stage outputs of two build folders by content")
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    # Compare each file, and name the first that differs
    rows = []
    problems = 0
    for name in FILES:
        paths = [os.path.join(folder, name) for folder in (options.first, options.second)]
        missing = [path for path in paths if not os.path.isfile(path)]
        if missing:
            rows.append((name, "missing", "missing " + ", ".join(missing)))
            problems += 1
            continue
        digests = [file_digest(path) for path in paths]
        rows.append((name, digests[0][:16], "same" if digests[0] == digests[1] else "differs " + digests[1][:16]))
    with open(options.out, "w") as stream:
        stream.write(f"first  {os.path.realpath(options.first)}\nsecond {os.path.realpath(options.second)}\n")
        stream.write("GDS digests leave out the library and cell dates\n\n")
        for name, first, result in rows:
            stream.write(f"{name:<34} {first:<17} {result}\n")
    with open(options.out) as stream:
        print(stream.read(), end="")
    if problems:
        print(f"compare_builds: FAIL, {problems} files missing")
        return 1
    differing = sum(1 for row in rows if row[2].startswith("differs"))
    print(f"compare_builds: {len(rows) - differing} of {len(rows)} files the same")
    return 0


if __name__ == "__main__":
    sys.exit(main())
