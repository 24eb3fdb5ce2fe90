#!/usr/bin/env python3
"""IR drop feed points, maps and limits"""

import argparse
import csv
import re
import struct
import sys
import zlib
from pathlib import Path

SUPPLY = 1.2
SCALE = 1.25
RAILS = ("VDD", "VSS")
MODES = ("func", "shift")
TAP_SIZE = 12.0


def read_supply_pins(path):
    """Die, supply pin shapes {net: [(layer, x1, y1, x2, y2)]} and macro places from a DEF."""
    text = Path(path).read_text(errors="replace")
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(value) / units for value in
           re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    pins = {}
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END\s+PINS", text, re.S | re.M)
    for entry in section.group(1).split(";") if section else []:
        net = re.search(r"\+\s+NET\s+(\S+)", entry)
        if not net or not re.search(r"USE\s+(POWER|GROUND)", entry):
            continue
        # Each PORT gives its shapes relative to its own placement
        for port in re.split(r"\+\s+PORT", entry)[1:]:
            place = re.search(r"\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", port)
            if not place:
                continue
            origin_x, origin_y = int(place.group(1)), int(place.group(2))
            if place.group(3) != "N":
                raise ValueError(f"{path}: supply pin of {net.group(1)} is turned {place.group(3)}")
            for shape in re.finditer(r"LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                x1, y1, x2, y2 = (int(value) for value in shape.groups()[1:])
                pins.setdefault(net.group(1), []).append(
                    (shape.group(1), (origin_x + x1) / units, (origin_y + y1) / units,
                     (origin_x + x2) / units, (origin_y + y2) / units))
    places = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", text, re.M):
        places[match.group(1)] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units, match.group(5))
    return die, pins, places


def write_sources(path, points, volts):
    with open(path, "w") as handle:
        for x, y, size in points:
            handle.write(f"{x:.3f}, {y:.3f}, {size:.3f}, {volts}\n")


def top_taps(die, pins, layer):
    """Three taps on the southmost and three on the northmost strap of each rail."""
    left, right = die[0], die[2]
    taps = {}
    for net in RAILS:
        straps = sorted((shape for shape in pins.get(net, []) if shape[0] == layer), key=lambda shape: shape[2])
        if not straps:
            raise ValueError(f"no {layer} pin of {net} in the top's DEF")
        points = []
        for strap in (straps[0], straps[-1]):
            # Each tap is a square of TAP_SIZE on the strap's centre line
            size = min(TAP_SIZE, strap[4] - strap[2])
            for share in (1 / 6, 1 / 2, 5 / 6):
                x = left + share * (right - left)
                if not strap[1] <= x <= strap[3]:
                    raise ValueError(f"{net} strap at y {strap[2]:.2f} does not reach x {x:.2f}")
                points.append((x, (strap[2] + strap[4]) / 2, size))
        taps[net] = points
    return taps


def slice_feeds(slice_pins, top_pins, top_places, master, pin_layer, strap_layer):
    """Crossings of the slice's supply pins with the top's straps of the same rail, in slice coordinates."""
    placed = sorted((name, place) for name, place in top_places.items() if place[0] == master)
    if not placed:
        raise ValueError(f"no {master} instance in the top's DEF")
    _, (_, origin_x, origin_y, orientation) = placed[0]
    if orientation != "N":
        raise ValueError(f"{master} is placed {orientation} at the top")
    feeds = {}
    for net in RAILS:
        columns = [shape for shape in slice_pins.get(net, []) if shape[0] == pin_layer]
        straps = [shape for shape in top_pins.get(net, []) if shape[0] == strap_layer]
        if not columns or not straps:
            raise ValueError(f"no {pin_layer} pin or {strap_layer} strap of {net}")
        points = []
        for column in columns:
            for strap in straps:
                y = (strap[2] + strap[4]) / 2 - origin_y
                if column[2] <= y <= column[4]:
                    points.append(((column[1] + column[3]) / 2, y, column[3] - column[1]))
        if not points:
            raise ValueError(f"no {strap_layer} strap of {net} crosses the slice's pins")
        feeds[net] = points
    return feeds


def sources(arguments):
    folder = Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)
    top_die, top_pins, top_places = read_supply_pins(arguments.top_def)
    if arguments.level == "crs_top":
        points = top_taps(top_die, top_pins, arguments.strap_layer)
    else:
        _, slice_pins, _ = read_supply_pins(arguments.slice_def)
        points = slice_feeds(slice_pins, top_pins, top_places, arguments.master, arguments.pin_layer, arguments.strap_layer)
    for net in RAILS:
        kept = points[net][:arguments.keep] if arguments.keep else points[net]
        write_sources(folder / f"sources_{net}.csv", kept, SUPPLY if net == "VDD" else 0.0)
        print(f"ir_drop: {arguments.level}: {len(kept)} feed points for {net}"
              + (f" ({len(points[net]) - len(kept)} left out on purpose)" if len(kept) < len(points[net]) else ""))
    return 0


def read_figures(path):
    figures = {}
    for line in Path(path).read_text().splitlines():
        key, _, value = line.partition(" ")
        figures[key] = value.strip().strip("{}")
    return figures


def read_voltages(path):
    with open(path, newline="") as handle:
        rows = csv.DictReader(handle)
        return [(float(row["X location"]), float(row["Y location"]), float(row["Voltage"])) for row in rows]


# Map drawing
GLYPHS = {
    "0": "111101101101111", "1": "010110010010111", "2": "111001111100111", "3": "111001111001111",
    "4": "101101111001001", "5": "111100111001111", "6": "111100111101111", "7": "111001001001001",
    "8": "111101111101111", "9": "111101111001111", ".": "000000000000010", "%": "101001010100101",
    " ": "000000000000000", "V": "101101101101010", "D": "110101101101110", "S": "111100111001111",
    "f": "011100110100100", "u": "000101101101111", "n": "000110101101101", "c": "000111100100111",
    "s": "000111110011111", "h": "100100111101101", "i": "010000010010010", "t": "010111010010011",
    "x": "000101010101101", "a": "000011101101011", "m": "000111111101101", ":": "000010000010000",
    "l": "010010010010010", "=": "000111000111000", "o": "000111101101111", "e": "000111111100111",
    "r": "000111100100100", "v": "000101101101010", "g": "000111101111001", "k": "100101110101101",
}


def colour(share):
    """Blue through green and yellow to red as the drop goes from 0 to the top of the scale."""
    stops = [(0.0, (20, 40, 160)), (0.35, (30, 170, 60)), (0.7, (240, 220, 30)), (1.0, (220, 30, 20))]
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if share <= high:
            weight = (share - low) / (high - low)
            return tuple(int(a + weight * (b - a)) for a, b in zip(first, second))
    return stops[-1][1]


class Canvas:
    def __init__(self, width, height):
        self.width, self.height = width, height
        self.pixels = [[(255, 255, 255)] * width for _ in range(height)]

    def put(self, x, y, rgb):
        if 0 <= x < self.width and 0 <= y < self.height:
            self.pixels[y][x] = rgb

    def box(self, x, y, width, height, rgb):
        for row in range(y, y + height):
            for column in range(x, x + width):
                self.put(column, row, rgb)

    def text(self, x, y, words, scale=2):
        for character in words:
            glyph = GLYPHS.get(character, GLYPHS[" "])
            for index, bit in enumerate(glyph):
                if bit == "1":
                    self.box(x + (index % 3) * scale, y + (index // 3) * scale, scale, scale, (0, 0, 0))
            x += 4 * scale

    def save(self, path):
        raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in self.pixels)
        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 6)) + chunk(b"IEND", b""))


def draw_map(path, die, maps, limit_pct, width=1200):
    """One panel a rail: the worst scaled drop of the pins in each pixel, over the die."""
    # Scale the colours to the worst drop so that a map far below the limit
    # still shows where the drop gathers, and mark pins over the limit apart.
    worst_pct = max(max(drop for _, _, drop in points) for _, points in maps) or limit_pct
    left, bottom, right, top = die
    scale = width / (right - left)
    panel = max(int((top - bottom) * scale), 40)
    margin = 30
    canvas = Canvas(width + 2 * margin, len(maps) * (panel + 2 * margin) + 60)
    for index, (title, points) in enumerate(maps):
        origin = margin + index * (panel + 2 * margin) + 20
        canvas.text(margin, origin - 16, title)
        canvas.box(margin, origin, width, panel, (200, 200, 200))
        worst = {}
        for x, y, drop_pct in points:
            column = min(int((x - left) * scale), width - 1)
            row = min(int((top - y) * scale), panel - 1)
            worst[(column, row)] = max(worst.get((column, row), 0.0), drop_pct)
        for (column, row), drop_pct in worst.items():
            shade = (255, 0, 255) if drop_pct > limit_pct else colour(drop_pct / worst_pct)
            canvas.box(margin + column - 1, origin + row - 1, 3, 3, shade)
    # Colour scale from 0 to the worst drop
    bar_y = canvas.height - 36
    for column in range(300):
        canvas.box(margin + column, bar_y, 1, 12, colour(column / 299))
    canvas.text(margin, bar_y + 16, "0")
    canvas.text(margin + 260, bar_y + 16, f"{worst_pct:.3f}%")
    canvas.text(margin + 340, bar_y, f"magenta: over limit {limit_pct:.2f}%")
    canvas.save(path)


def report(arguments):
    folder = Path(arguments.out)
    rows, failures = [], []
    for mode in MODES:
        figures_path = folder / mode / "power.txt"
        if not figures_path.exists():
            failures.append(f"{mode}: no power figures ({figures_path})")
            continue
        figures = read_figures(figures_path)
        die = [float(value) for value in figures["die_um"].split()]
        maps = []
        for net in RAILS:
            voltages_path = folder / mode / f"{net}.csv"
            if not voltages_path.exists() or voltages_path.stat().st_size == 0:
                failures.append(f"{mode} {net}: not solved ({voltages_path})")
                continue
            voltages = read_voltages(voltages_path)
            drops = [(x, y, SCALE * 100.0 * ((SUPPLY - volts) if net == "VDD" else volts) / SUPPLY) for x, y, volts in voltages]
            worst = max(drop for _, _, drop in drops)
            mean = sum(drop for _, _, drop in drops) / len(drops)
            rows.append((mode, net, float(figures["total_w"]) * 1e3, worst, mean, worst <= arguments.limit))
            if worst > arguments.limit:
                failures.append(f"{mode} {net}: {worst:.3f}% over {arguments.limit:g}%")
            maps.append((f"{net} {mode} {worst:.3f}%", drops))
        if maps:
            draw_map(folder / f"ir_{mode}.png", die, maps, arguments.limit)
            print(f"ir_drop: {arguments.level}: wrote {folder / f'ir_{mode}.png'}")
        print(f"ir_drop: {arguments.level}: {mode} power from {figures['activity']}, parasitics {figures['parasitics']}")
    lines = [f"{arguments.level}: static drop at {SCALE:g} x power, limit {arguments.limit:g}% of {SUPPLY:g} V",
             f"{'mode':6} {'rail':4} {'power_mw':>9} {'worst_pct':>9} {'worst_mv':>8} {'mean_pct':>8}  result"]
    for mode, net, power, worst, mean, passed in rows:
        lines.append(f"{mode:6} {net:4} {power:9.2f} {worst:9.3f} {worst * SUPPLY * 10:8.2f} {mean:8.3f}  {'pass' if passed else 'FAIL'}")
    (folder / "ir_drop.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    for words in failures:
        print(f"ir_drop: {arguments.level}: FAIL, {words}")
    if failures:
        return 1
    print(f"ir_drop: {arguments.level}: pass")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Feed points, maps and limits of the static IR drop.")
    commands = parser.add_subparsers(dest="command", required=True)
    feed = commands.add_parser("sources", help="write the feed points of each rail")
    feed.add_argument("--level", required=True, choices=("crs_top", "crs_slice"))
    feed.add_argument("--top-def", required=True)
    feed.add_argument("--slice-def")
    feed.add_argument("--master", default="crs_slice")
    feed.add_argument("--pin-layer", default="TopMetal1")
    feed.add_argument("--strap-layer", default="TopMetal2")
    feed.add_argument("--keep", type=int, default=0, help="keep only this many feed points of each rail")
    feed.add_argument("--out", required=True)
    check = commands.add_parser("report", help="judge the solved rails and draw the maps")
    check.add_argument("--level", required=True)
    check.add_argument("--limit", type=float, required=True, help="limit in percent of the supply")
    check.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == "sources":
            if arguments.level == "crs_slice" and not arguments.slice_def:
                raise ValueError("the slice needs --slice-def")
            return sources(arguments)
        return report(arguments)
    except (OSError, ValueError, KeyError, AttributeError) as error:
        print(f"ir_drop: FAIL, cannot read the inputs: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
