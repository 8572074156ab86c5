#!/usr/bin/env python3
# ============================================================================
# congestion_map.py : picture of a global-route congestion table
# ============================================================================
"""Draw a routing heat map table (x0, y0, x1, y1, usage in percent) as a PNG.

Usage runs from dark blue at 0% through green and yellow to red at 100%,
and cells above 100% are white. Memories and partitions of the layout are
drawn as black frames. Exits 1 on a table or layout it cannot read.
"""
import argparse
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from ir_map import colour, write_png  # noqa: E402


def read_sizes(lefs):
    sizes = {}
    blocks = set()
    for path in lefs:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["CLASS"] and macro and words[1] == "BLOCK":
                    blocks.add(macro)
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return {name: size for name, size in sizes.items() if name in blocks}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("table")
    parser.add_argument("png")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEFs of the blocks to frame")
    parser.add_argument("--pixel", type=float, default=0.25, help="pixel size (um)")
    args = parser.parse_args()

    with open(args.def_file) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        print(f"congestion map: FAIL, no units or die area in {args.def_file}")
        return 1
    units = float(units.group(1))
    width, height = (float(die.group(3)) / units, float(die.group(4)) / units)
    columns, rows_count = int(width / args.pixel) + 1, int(height / args.pixel) + 1
    pixels = [[(255, 255, 255)] * columns for _ in range(rows_count)]

    cells = 0
    worst = 0.0
    with open(args.table) as handle:
        for record in csv.DictReader(handle):
            try:
                x0, y0, x1, y1 = (float(record[key]) for key in ("x0", "y0", "x1", "y1"))
                value = float(record["value (%)"])
            except (KeyError, ValueError):
                print(f"congestion map: FAIL, unreadable line {record}")
                return 1
            cells += 1
            worst = max(worst, value)
            rgb = colour(value / 100.0)
            for row in range(int(y0 / args.pixel), min(rows_count, int(y1 / args.pixel) + 1)):
                for column in range(int(x0 / args.pixel), min(columns, int(x1 / args.pixel) + 1)):
                    pixels[rows_count - 1 - row][column] = rgb
    if cells == 0:
        print(f"congestion map: FAIL, {args.table} holds no cells")
        return 1

    # Frames of the blocks
    sizes = read_sizes(args.lef)
    frames = 0
    for match in re.finditer(r"^\s*- (\S+) (\S+) \+ (?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M):
        master = match.group(2)
        if master not in sizes:
            continue
        x, y = int(match.group(3)) / units, int(match.group(4)) / units
        w, h = sizes[master]
        if match.group(5) in ("W", "E", "FW", "FE"):
            w, h = h, w
        left, right = int(x / args.pixel), min(columns - 1, int((x + w) / args.pixel))
        bottom, top = int(y / args.pixel), min(rows_count - 1, int((y + h) / args.pixel))
        for column in range(left, right + 1):
            pixels[rows_count - 1 - bottom][column] = pixels[rows_count - 1 - top][column] = (0, 0, 0)
        for row in range(bottom, top + 1):
            pixels[rows_count - 1 - row][left] = pixels[rows_count - 1 - row][right] = (0, 0, 0)
        frames += 1

    rows = [[channel for pixel in line for channel in pixel] for line in pixels]
    write_png(args.png, columns, rows_count, rows, f"global-route usage from {args.table}, worst {worst:.0f}%")
    print(f"congestion map: {cells} cells, worst {worst:.1f}%, {frames} blocks framed, {args.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
