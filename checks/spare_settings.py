# ============================================================================
# spare_settings.py : spare-cell settings, layouts and the lattice of groups
# ============================================================================
import re
import sys


def read_settings(path):
    settings = {"mix": {}}
    numbers = {"pitch_um", "reach_um", "tie_fanout"}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 3:
                sys.exit(f"spare settings: FAIL, {path}:{number} is not three tab-separated fields")
            if fields[0] == "setting":
                settings[fields[1]] = float(fields[2]) if fields[1] in numbers else fields[2]
            else:
                settings["mix"].setdefault(fields[0], {})[fields[1]] = int(fields[2])
    for key in ("prefix", "pitch_um", "reach_um", "tie_cell", "tie_fanout"):
        if key not in settings:
            sys.exit(f"spare settings: FAIL, {path} has no {key}")
    settings["tie_fanout"] = int(settings["tie_fanout"])
    return settings


# Size of every macro, and its pins with their directions
def lef_sizes(paths):
    sizes, pins = {}, {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    macro = fields[1]
                    pins[macro] = {}
                elif fields[0] == "SIZE" and macro:
                    sizes[macro] = (float(fields[1]), float(fields[3]))
                elif fields[0] == "PIN" and macro:
                    pin = fields[1]
                elif fields[0] == "DIRECTION" and macro and pin:
                    pins[macro][pin] = fields[1].rstrip(";")
                elif fields[0] == "END" and len(fields) > 1 and fields[1] == pin:
                    pin = None
    return sizes, pins


def kind_of(master):
    if master.startswith("TAPCELL"):
        return "tap"
    if master.startswith(("FILLER", "DECAP")):
        return "fill"
    if master.startswith(("fakeram", "fakeregfile", "hase_lane")):
        return "block"
    return "std"


# Die, cells (name, master, box, centre, kind) and nets of a DEF
def read_def(path, sizes, text=None):
    if text is None:
        with open(path) as handle:
            text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.findall(r"-?\d+", re.search(r"DIEAREA ([^;]*);", text).group(1))]
    start = text.index("\nCOMPONENTS")
    body = text[start:text.index("END COMPONENTS", start)]
    cells = []
    for match in re.finditer(r"^\s*- (\S+) (\S+)\s.*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", body, re.M):
        name, master = match.group(1), match.group(2)
        if master not in sizes:
            sys.exit(f"spare settings: FAIL, no LEF size for {master}")
        width, height = sizes[master]
        if match.group(5) in ("W", "E", "FW", "FE"):
            width, height = height, width
        x, y = int(match.group(3)) / units, int(match.group(4)) / units
        cells.append({"name": name.replace("\\", ""), "master": master, "box": (x, y, x + width, y + height),
                      "centre": (x + width / 2.0, y + height / 2.0), "area": width * height,
                      "kind": kind_of(master)})
    nets, uses = {}, {}
    start = text.find("\nNETS")
    if start >= 0:
        body = text[start:text.index("END NETS", start)]
        for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", body, re.M | re.S):
            name = match.group(1).replace("\\", "")
            head = match.group(2).split("+")[0]
            terms = [(a.replace("\\", ""), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
            nets[name] = terms
            use = re.search(r"\+ USE (\w+)", match.group(2))
            uses[name] = (use.group(1) if use else "SIGNAL", terms)
    return {"die": die, "cells": cells, "nets": nets, "uses": uses}


# Spots whose diamonds of radius pitch cover the die: a grid of one pitch
# from its lower left corner, where column and row numbers add up to an even
# number, with the last column and row on its edges
def lattice(die, pitch):
    x0, y0, x1, y1 = die
    columns = int(-(-(x1 - x0) // pitch))
    rows = int(-(-(y1 - y0) // pitch))
    spots = []
    for row in range(rows + 1):
        for column in range(columns + 1):
            if (row + column) % 2 == 0:
                spots.append((round(min(x0 + column * pitch, x1), 3), round(min(y0 + row * pitch, y1), 3)))
    return spots


def diamond_holds(spot, radius, centres):
    return any(abs(x - spot[0]) + abs(y - spot[1]) <= radius for x, y in centres)


# Largest Manhattan distance from any point to a set of points is the
# largest of four sums, kept here for the set
def farthest(points):
    return (max(x + y for x, y in points), max(x - y for x, y in points),
            max(-x + y for x, y in points), max(-x - y for x, y in points))


def reach_of(corner, point):
    a, b, c, d = corner
    x, y = point
    return max(a - (x + y), b - (x - y), c - (-x + y), d - (-x - y))
