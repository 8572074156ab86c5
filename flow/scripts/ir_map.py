#!/usr/bin/env python3
# ============================================================================
# ir_map.py : picture of a static drop map from its voltage table
# ============================================================================
"""Draw the drop of every instance of one rail as a PNG picture.

Each pixel shows the worst drop of the instances whose pin lies in it, on a
scale from zero (dark blue) to the given full scale (red), and pixels above
the full scale are white. Bumps of the rail are drawn as black squares when
a bump table is given. A hardened block is one instance in the table, whose
entry is the drop at its supply pins: the instances named by --mark are
drawn as 6 um squares with a black frame. Instances need not be in the
layout, whose die alone is read: the flat block's table, whose partition
cells carry hierarchical names, is drawn over the top's die. Only the Python
standard library is used.
"""
import argparse
import csv
import struct
import sys
import zlib


def colour(fraction):
    """Blue, cyan, green, yellow, red for 0 to 1; white above."""
    if fraction > 1.0:
        return (255, 255, 255)
    stops = [(0.0, (20, 20, 120)), (0.25, (0, 160, 220)), (0.5, (40, 190, 60)),
             (0.75, (240, 220, 0)), (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, rows, comment):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"tEXt", b"Comment\x00" + comment.encode("latin-1")))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("voltages", help="voltage table of one rail")
    parser.add_argument("png")
    parser.add_argument("--rail", choices=["VDD", "VSS"], required=True)
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--def", dest="def_file", required=True, help="layout whose die is drawn")
    parser.add_argument("--full-scale", type=float, default=14.0, help="drop at red (mV)")
    parser.add_argument("--pixel", type=float, default=0.5, help="pixel size (um)")
    parser.add_argument("--bumps", help="bump table with net, x_um and y_um")
    parser.add_argument("--mark", default="", help="instances drawn large, comma-separated")
    parser.add_argument("--source", help="source named in the picture's comment (default: the table)")
    args = parser.parse_args()

    die = None
    units = None
    with open(args.def_file) as handle:
        for text in handle:
            fields = text.split()
            if fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(fields[3])
            elif fields[:1] == ["DIEAREA"] and units:
                numbers = [float(field) for field in fields if field.lstrip("-").isdigit()]
                die = (max(numbers[0::2]) / units, max(numbers[1::2]) / units)
                break
    if die is None:
        print(f"ir map: no die area in {args.def_file}")
        return 1
    columns = int(die[0] / args.pixel) + 1
    lines = int(die[1] / args.pixel) + 1
    worst = [[None] * columns for _ in range(lines)]
    marks = {name: None for name in args.mark.split(",") if name}
    count = 0
    peak = (None, "")
    with open(args.voltages, newline="") as handle:
        for row in csv.DictReader(handle):
            try:
                x = float(row["X location"])
                y = float(row["Y location"])
                volts = float(row["Voltage"])
            except (KeyError, ValueError):
                print(f"ir map: cannot read {row}")
                return 1
            drop = 1000.0 * (args.supply - volts if args.rail == "VDD" else volts)
            name = row["Instance"].replace("\\", "")
            if name in marks:
                marks[name] = (x, y, drop)
            column = min(columns - 1, max(0, int(x / args.pixel)))
            line = min(lines - 1, max(0, int(y / args.pixel)))
            if worst[line][column] is None or drop > worst[line][column]:
                worst[line][column] = drop
            if peak[0] is None or drop > peak[0]:
                peak = (drop, name)
            count += 1
    if count == 0:
        print("ir map: no instance read")
        return 1

    pixels = [[(235, 235, 235) if drop is None else colour(drop / args.full_scale) for drop in line]
              for line in worst]
    for name, mark in marks.items():
        if mark is None:
            print(f"ir map: no entry for {name}")
            return 1
        x, y, drop = mark
        centre_x = int(x / args.pixel)
        centre_y = int(y / args.pixel)
        half = int(3.0 / args.pixel)
        for line in range(max(0, centre_y - half), min(lines, centre_y + half + 1)):
            for column in range(max(0, centre_x - half), min(columns, centre_x + half + 1)):
                edge = abs(line - centre_y) == half or abs(column - centre_x) == half
                pixels[line][column] = (0, 0, 0) if edge else colour(drop / args.full_scale)
    if args.bumps:
        with open(args.bumps, newline="") as handle:
            for bump in csv.DictReader(handle):
                if bump["net"] != args.rail:
                    continue
                centre_x = int(float(bump["x_um"]) / args.pixel)
                centre_y = int(float(bump["y_um"]) / args.pixel)
                half = int(2.0 / args.pixel)
                for line in range(max(0, centre_y - half), min(lines, centre_y + half + 1)):
                    for column in range(max(0, centre_x - half), min(columns, centre_x + half + 1)):
                        pixels[line][column] = (0, 0, 0)

    rows = []
    for line in reversed(pixels):
        rows.append([channel for pixel in line for channel in pixel])
    figures = (f"worst {peak[0]:.2f} mV ({100 * peak[0] / 1000 / args.supply:.3f}%) at {peak[1]}, "
               f"{count} instances, full scale {args.full_scale} mV")
    write_png(args.png, columns, lines, rows,
              f"generated by flow/scripts/ir_map.py from {args.source or args.voltages}, {args.rail}, {figures}")
    print(f"ir map: {args.rail} {figures}, written to {args.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
