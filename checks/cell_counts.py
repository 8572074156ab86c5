#!/usr/bin/env python3
# ============================================================================
# cell_counts.py : placed cell counts, SLVT share and channels
# ============================================================================
"""Count the placed standard cells of the partition and the top from their
DEFs and hold them to the planned size and the limits.

Standard cells are counted without taps, fill, memories and partitions. The
SLVT share and the channels between the top's partitions are judged, and so
is any cell that is unplaced or has no LEF. The size against the plan is
reported only. Exits 1 on any miss, and on any input that cannot be read.
"""
import argparse
import os
import re
import sys

# ----------------------------------------------------------------------------
# Plan and limits
# ----------------------------------------------------------------------------
# Placed cells of the Hase-GBX specification, section 13.3: the size as
# corrected after the first placement, and the first estimate.
PLANNED = {
    "partition": (13_300, 20_000),
    "top": (35_000, 16_000),
    "all": (88_000, 96_000),
}
PARTITION_COPIES = 4
SLVT_LIMIT = 0.32
CHANNEL_LIMIT = 10.0
ROW_HEIGHT = 0.27

FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PLACED = ("PLACED", "FIXED", "FIRM", "COVER")


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_lef(paths):
    """Class, size and threshold flavor of each macro."""
    cells = {}
    for path in paths:
        flavor = re.match(r"asap7sc7p5t_28_(R|L|SL)_", os.path.basename(path))
        macro = None
        in_pin = False
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    cells[macro] = {"class": "", "size": (0.0, 0.0),
                                    "flavor": FLAVORS[flavor.group(1)] if flavor else None}
                elif words[0] == "PIN":
                    in_pin = True
                elif words[0] == "END" and in_pin and len(words) > 1:
                    in_pin = False
                elif macro and not in_pin and words[0] == "CLASS":
                    cells[macro]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif macro and not in_pin and words[0] == "SIZE":
                    cells[macro]["size"] = (float(words[1]), float(words[3]))
                elif words[:2] == ["END", macro]:
                    macro = None
    return cells


def read_def(path):
    """Design name, die, rows and components of a DEF."""
    layout = {"path": path, "rows": [], "components": []}
    units = 1000.0
    section = None
    entry = ""
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if section == "COMPONENTS":
                if words[:2] == ["END", "COMPONENTS"]:
                    section = None
                    continue
                entry += " " + line.strip()
                if entry.rstrip().endswith(";"):
                    layout["components"].append(read_component(entry, units))
                    entry = ""
                continue
            if words[0] == "DESIGN":
                layout["design"] = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) / units for word in re.findall(r"-?\d+", line)]
                layout["die"] = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif words[0] == "ROW":
                # ROW name site x y orientation DO count BY 1 STEP step 0
                x, y = float(words[3]) / units, float(words[4]) / units
                count, step = int(words[7]), float(words[11]) / units
                layout["rows"].append((x, y, count * step))
            elif words[0] == "COMPONENTS":
                section = "COMPONENTS"
            elif words[0] == "NETS":
                break
    if "design" not in layout or "die" not in layout:
        raise ValueError(f"{path} has no DESIGN or DIEAREA")
    return layout


def read_component(entry, units):
    words = entry.split()
    placed = re.search(r"\+ (\w+) \( (-?\d+) (-?\d+) \) (\w+)", entry)
    status = placed.group(1) if placed and placed.group(1) in PLACED else "UNPLACED"
    return {
        "name": words[1],
        "master": words[2],
        "placed": status != "UNPLACED",
        "origin": (int(placed.group(2)) / units, int(placed.group(3)) / units) if status != "UNPLACED" else None,
        "orientation": placed.group(4) if status != "UNPLACED" else None,
    }


# ----------------------------------------------------------------------------
# Counts
# ----------------------------------------------------------------------------
class Report:
    def __init__(self):
        self.failed = 0

    def check(self, passed, name, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failed += 1


def kind_of(cell):
    kind = cell["class"]
    if kind.startswith("BLOCK"):
        return "block"
    if kind == "CORE WELLTAP":
        return "tap"
    if kind == "CORE SPACER":
        return "fill"
    if kind.startswith("CORE"):
        return "cell"
    return "other"


def box_of(component, size):
    width, height = size
    if component["orientation"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x, y = component["origin"]
    return x, y, x + width, y + height


def count_level(layout, cells, label, report):
    """Standard cells, their flavors and area, taps, fill and blocks."""
    counts = {"cell": 0, "tap": 0, "fill": 0, "block": 0, "other": 0, "unplaced": 0}
    flavors = {name: 0 for name in FLAVORS.values()}
    area = {"cell": 0.0, "tap": 0.0}
    blocks = []
    unknown = set()
    for component in layout["components"]:
        cell = cells.get(component["master"])
        if cell is None:
            unknown.add(component["master"])
            continue
        if not component["placed"]:
            counts["unplaced"] += 1
            continue
        kind = kind_of(cell)
        counts[kind] += 1
        if kind in area:
            area[kind] += cell["size"][0] * cell["size"][1]
        if kind == "cell":
            flavors[cell["flavor"] or "RVT"] += 1
        if kind == "block":
            blocks.append((component["name"], component["master"], box_of(component, cell["size"])))

    report.check(not unknown, f"{label} cells known", f"{len(unknown)} masters without a LEF"
                 + (f", such as {sorted(unknown)[0]}" if unknown else ""))
    report.check(counts["unplaced"] == 0, f"{label} placed", f"{counts['unplaced']} unplaced instances")
    report.check(counts["other"] == 0, f"{label} cell classes", f"{counts['other']} instances of another class")

    # Rows under a memory or a partition are not free for cells.
    row_area = 0.0
    for x, y, length in layout["rows"]:
        free = length
        for _, _, box in blocks:
            if box[1] < y + ROW_HEIGHT and box[3] > y:
                free -= max(0.0, min(box[2], x + length) - max(box[0], x))
        row_area += max(free, 0.0) * ROW_HEIGHT
    utilization = (area["cell"] + area["tap"]) / row_area if row_area > 0 else None

    # The core as the flow reports it: cells, taps and the blocks' share of
    # the rows' outline, over that outline.
    core_utilization = None
    if layout["rows"]:
        left = min(x for x, _, _ in layout["rows"])
        bottom = min(y for _, y, _ in layout["rows"])
        right = max(x + length for x, _, length in layout["rows"])
        top = max(y for _, y, _ in layout["rows"]) + ROW_HEIGHT
        block_area = sum(max(0.0, min(box[2], right) - max(box[0], left)) * max(0.0, min(box[3], top) - max(box[1], bottom))
                         for _, _, box in blocks)
        core_utilization = (area["cell"] + area["tap"] + block_area) / ((right - left) * (top - bottom))
    return {"counts": counts, "flavors": flavors, "area": area, "blocks": blocks,
            "row_area": row_area, "utilization": utilization, "core_utilization": core_utilization}


def slvt_share(level):
    cells = level["counts"]["cell"]
    return level["flavors"]["SLVT"] / cells if cells else 0.0


# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------
def check_channels(partitions, report):
    """Gaps between neighbouring partitions that face each other."""
    if len(partitions) < 2:
        report.check(False, "partition channels", f"{len(partitions)} partitions placed, no channel to measure")
        return []
    channels = []
    boxes = sorted(partitions, key=lambda item: -item[2][1])
    for index, (upper, _, upper_box) in enumerate(boxes):
        for lower, _, lower_box in boxes[index + 1:]:
            overlap_x = min(upper_box[2], lower_box[2]) - max(upper_box[0], lower_box[0])
            if overlap_x > 0:
                channels.append((upper, lower, upper_box[1] - lower_box[3]))
                break
    boxes = sorted(partitions, key=lambda item: item[2][0])
    for index, (west, _, west_box) in enumerate(boxes):
        for east, _, east_box in boxes[index + 1:]:
            overlap_y = min(west_box[3], east_box[3]) - max(west_box[1], east_box[1])
            if overlap_y > 0 and east_box[0] >= west_box[2] - 1e-6:
                channels.append((west, east, east_box[0] - west_box[2]))
                break
    for first, second, gap in channels:
        report.check(0 < gap <= CHANNEL_LIMIT, "partition channel",
                     f"{first} to {second}: {gap:.3f} um, at most {CHANNEL_LIMIT:g} um"
                     + (" (overlap)" if gap <= 0 else ""))
    return channels


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def deviation(count, planned):
    return f"{100 * (count - planned) / planned:+.1f} %"


def percent(value):
    return "-" if value is None else f"{100 * value:.1f} %"


def print_table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    for number, row in enumerate(rows):
        print("  ".join(text.ljust(width) if column == 0 else text.rjust(width)
                        for column, (text, width) in enumerate(zip(row, widths))))
        if number == 0:
            print("  ".join("-" * width for width in widths))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition", required=True, help="placed or final DEF of the partition")
    parser.add_argument("--top", required=True, help="placed or final DEF of the top")
    parser.add_argument("--platform", required=True, help="the kit's platform folder")
    parser.add_argument("--lef", action="append", default=[], help="LEF abstract of a partition")
    arguments = parser.parse_args()

    report = Report()
    try:
        folder = os.path.join(arguments.platform, "lef")
        kit = [os.path.join(folder, name) for name in sorted(os.listdir(folder))
               if re.match(r"asap7sc7p5t_28_(R|L|SL)_", name) or name.startswith("fakeregfile")]
        cells = read_lef(kit + arguments.lef)
        partition = read_def(arguments.partition)
        top = read_def(arguments.top)
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL inputs: {error}")
        return 1

    # The partition's outline is its die. An abstract that the top read must
    # agree with it.
    name = partition["design"]
    die = partition["die"]
    outline = (round(die[2] - die[0], 3), round(die[3] - die[1], 3))
    if name in cells:
        abstract = tuple(round(value, 3) for value in cells[name]["size"])
        report.check(abstract == outline, "partition outline",
                     f"{name} abstract {abstract[0]} x {abstract[1]} um, die {outline[0]} x {outline[1]} um")
    cells[name] = {"class": "BLOCK", "size": outline, "flavor": None}

    print(f"partition: {arguments.partition}")
    print(f"top:       {arguments.top}")
    lane = count_level(partition, cells, name, report)
    chip = count_level(top, cells, top["design"], report)
    copies = [block for block in chip["blocks"] if block[1] == name]
    report.check(len(copies) == PARTITION_COPIES, "partition copies",
                 f"{len(copies)} of {name} in {top['design']}, {PARTITION_COPIES} wanted")
    memories = {level: sum(1 for block in data["blocks"] if block[1] != name)
                for level, data in ((name, lane), (top["design"], chip))}

    total_cells = chip["counts"]["cell"] + len(copies) * lane["counts"]["cell"]
    total_slvt = chip["flavors"]["SLVT"] + len(copies) * lane["flavors"]["SLVT"]
    total_lvt = chip["flavors"]["LVT"] + len(copies) * lane["flavors"]["LVT"]
    all_share = total_slvt / total_cells if total_cells else 0.0

    # cell table
    print()
    print("Placed standard cells without taps, fill, memories and partitions, against the plan:")
    rows = [("Level", "cells", "plan", "against plan", "first plan", "against first",
             "LVT", "SLVT", "taps", "fill", "memories", "rows used", "core used")]
    for label, level, plan in ((name, lane, PLANNED["partition"]), (top["design"], chip, PLANNED["top"])):
        counts = level["counts"]
        rows.append((label, f"{counts['cell']:,}", f"{plan[0]:,}", deviation(counts["cell"], plan[0]),
                     f"{plan[1]:,}", deviation(counts["cell"], plan[1]),
                     f"{100 * level['flavors']['LVT'] / max(counts['cell'], 1):.1f} %",
                     f"{100 * slvt_share(level):.1f} %", f"{counts['tap']:,}", f"{counts['fill']:,}",
                     f"{memories[label]}", percent(level["utilization"]), percent(level["core_utilization"])))
    plan = PLANNED["all"]
    rows.append((f"in all ({top['design']} + {len(copies)} x {name})", f"{total_cells:,}", f"{plan[0]:,}",
                 deviation(total_cells, plan[0]), f"{plan[1]:,}", deviation(total_cells, plan[1]),
                 f"{100 * total_lvt / max(total_cells, 1):.1f} %", f"{100 * all_share:.1f} %", "", "", "", "", ""))
    print_table(rows)
    print()
    print("Rows used is cell and tap area over the row area that memories and partitions leave free. Core used")
    print("adds the memories and partitions and divides by the rows' outline, as the flow's own report does.")
    print()

    # limits
    for label, level in ((name, lane), (top["design"], chip)):
        share = slvt_share(level)
        report.check(share <= SLVT_LIMIT, f"SLVT share {label}",
                     f"{100 * share:.2f} % ({level['flavors']['SLVT']:,} of {level['counts']['cell']:,} cells), "
                     f"at most {100 * SLVT_LIMIT:.0f} %")
    report.check(all_share <= SLVT_LIMIT, "SLVT share in all",
                 f"{100 * all_share:.2f} % ({total_slvt:,} of {total_cells:,} cells), at most {100 * SLVT_LIMIT:.0f} %")
    check_channels(copies, report)

    print(f"{'FAILED' if report.failed else 'PASSED'}: {report.failed} misses")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
