#!/usr/bin/env python3
"""Antenna report summary"""

import argparse
import sys
import xml.etree.ElementTree as ElementTree


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="KLayout report database of the antenna deck")
    parser.add_argument("--slices", nargs="*", default=[],
                        help="slice boxes as x0,y0,x1,y1 in um; markers within 50 um of one are counted apart")
    args = parser.parse_args()

    # Read the markers
    try:
        root = ElementTree.parse(args.report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"antenna_summary: cannot read {args.report}: {error}")
        return 1
    categories = root.find("categories")
    if categories is None or root.find("items") is None:
        print(f"antenna_summary: {args.report} has no categories or items")
        return 1
    rules = [category.findtext("name") for category in categories.iter("category")]
    boxes = [[float(value) for value in text.split(",")] for text in args.slices]

    # Count them by rule, and those beside a slice
    counts = {rule: 0 for rule in rules}
    beside = {rule: 0 for rule in rules}
    for item in root.find("items").iter("item"):
        rule = (item.findtext("category") or "").strip("'")
        counts[rule] = counts.get(rule, 0) + 1
        for value in item.iter("value"):
            text = value.text or ""
            numbers = [float(part) for part in text.replace("(", " ").replace(")", " ").replace(";", " ")
                       .replace(",", " ").split() if part.replace(".", "", 1).lstrip("-").isdigit()]
            points = list(zip(numbers[0::2], numbers[1::2]))
            if any(x0 - 50 <= x <= x1 + 50 and y0 - 50 <= y <= y1 + 50
                   for x, y in points for x0, y0, x1, y1 in boxes):
                beside[rule] = beside.get(rule, 0) + 1
                break

    # Report
    total = sum(counts.values())
    print(f"antenna_summary: {len(rules)} rules checked, {total} markers")
    for rule in sorted(counts):
        if counts[rule]:
            print(f"antenna_summary: {rule}: {counts[rule]} markers, {beside.get(rule, 0)} beside a slice")
    return 0


if __name__ == "__main__":
    sys.exit(main())
