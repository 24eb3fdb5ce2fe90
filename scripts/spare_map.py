#!/usr/bin/env python3
"""Spare cluster map"""

import argparse
import re
import struct
import sys
import zlib

COLOURS = {
    "background": (255, 255, 255),
    "core": (236, 236, 236),
    "cell": (150, 150, 150),
    "macro": (70, 90, 140),
    "gate": (230, 140, 0),
    "full": (210, 0, 0),
    "used": (0, 150, 60),
}


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+(\S+)\s+BY\s+(\S+)", text, re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_def(path, sizes):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    if not section:
        sys.exit(f"spare map: {path} has no components")
    placed = []
    pattern = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)
    for entry in section.group(1).split(";"):
        found = pattern.search(entry)
        if not found:
            continue
        name, master, x, y, orient = found.groups()
        if master not in sizes:
            sys.exit(f"spare map: no LEF size for {master}")
        width, height = sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        placed.append((name.replace("\\", ""), master, float(x) / units, float(y) / units, width, height))
    return die, placed


def read_used(path):
    names = []
    for number, line in enumerate(open(path).read().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        if len(line.split()) != 1:
            sys.exit(f"spare map: line {number} of {path} is not one instance name")
        names.append(line)
    return names


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--used", help="list of the spares that a change took, one a line, marked apart")
    args = parser.parse_args()

    die, placed = read_def(args.def_file, lef_sizes(args.lef))
    scale = args.width / (die[2] - die[0])
    width = args.width
    height = max(1, int((die[3] - die[1]) * scale))
    pixels = bytearray(COLOURS["background"] * (width * height))

    def fill(x, y, box_width, box_height, colour, least=1):
        left = int((x - die[0]) * scale)
        top = int((die[3] - y - box_height) * scale)
        right = max(left + least, int((x - die[0] + box_width) * scale))
        bottom = max(top + least, int((die[3] - y) * scale))
        for row in range(max(0, top), min(height, bottom)):
            start = row * width + max(0, left)
            end = row * width + min(width, right)
            if end > start:
                pixels[start * 3:end * 3] = bytes(colour) * (end - start)

    # Draw the macros and cells, then the clusters over them
    fill(die[0], die[1], die[2] - die[0], die[3] - die[1], COLOURS["core"])
    clusters = {}
    for name, master, x, y, box_width, box_height in placed:
        spare = re.match(r"spare_([fg])(\d+)_", name)
        if spare:
            clusters.setdefault(spare.group(0), [spare.group(1), x, y, x, y])
            entry = clusters[spare.group(0)]
            entry[1:] = [min(entry[1], x), min(entry[2], y), max(entry[3], x + box_width), max(entry[4], y + box_height)]
        elif master.startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        elif box_width > 50 or box_height > 50:
            fill(x, y, box_width, box_height, COLOURS["macro"])
        else:
            fill(x, y, box_width, box_height, COLOURS["cell"])
    marker = max(4, int(width / 200))
    for kind, left, bottom, right, top in clusters.values():
        centre_x = int(((left + right) / 2 - die[0]) * scale)
        centre_y = int((die[3] - (bottom + top) / 2) * scale)
        colour = COLOURS["full" if kind == "f" else "gate"]
        for row in range(max(0, centre_y - marker), min(height, centre_y + marker + 1)):
            for column in range(max(0, centre_x - marker), min(width, centre_x + marker + 1)):
                pixels[(row * width + column) * 3:(row * width + column) * 3 + 3] = bytes(colour)

    # Ring each used spare, over the clusters
    used = read_used(args.used) if args.used else []
    spares = {name: (x, y, box_width, box_height) for name, master, x, y, box_width, box_height in placed
              if name.startswith("spare_")}
    missing = [name for name in used if name not in spares]
    if missing:
        sys.exit(f"spare map: {len(missing)} listed spares are no spare of the layout, first {missing[0]}")
    ring = marker + max(3, marker // 2)
    thickness = max(2, marker // 3)
    for name in used:
        x, y, box_width, box_height = spares[name]
        centre_x = int((x + box_width / 2 - die[0]) * scale)
        centre_y = int((die[3] - y - box_height / 2) * scale)
        for row in range(max(0, centre_y - ring), min(height, centre_y + ring + 1)):
            for column in range(max(0, centre_x - ring), min(width, centre_x + ring + 1)):
                if max(abs(row - centre_y), abs(column - centre_x)) > ring - thickness:
                    pixels[(row * width + column) * 3:(row * width + column) * 3 + 3] = bytes(COLOURS["used"])
    write_png(args.png, pixels, width, height)
    full = sum(1 for entry in clusters.values() if entry[0] == "f")
    print(f"spare map: {args.png}, {full} full and {len(clusters) - full} gate clusters, {width} x {height} pixels"
          + (f", {len(used)} used spares ringed in green" if args.used else ""))
    if not clusters:
        sys.exit("spare map: no spare cluster in the layout")


if __name__ == "__main__":
    main()
