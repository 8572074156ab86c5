#!/usr/bin/env python3
# ============================================================================
# spare_sites.py : free sites and tie nets of the spare groups
# ============================================================================
import argparse
import bisect
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "checks"))
from spare_settings import read_settings, lef_sizes, read_def, lattice, farthest, reach_of  # noqa: E402


# ----------------------------------------------------------------------------
# Rows and their free intervals, in sites
# ----------------------------------------------------------------------------
class Rows:
    def __init__(self, text, units, cells):
        self.rows = []
        for match in re.finditer(r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\w+) DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
            x, y, count, step = (int(match.group(i)) for i in (3, 4, 6, 7))
            self.rows.append({"x": x / units, "y": y / units, "orient": match.group(5), "sites": int(count),
                              "step": step / units, "busy": []})
        if not self.rows:
            sys.exit("spare sites: FAIL, the DEF has no rows")
        self.height = min(abs(a["y"] - b["y"]) for a in self.rows for b in self.rows if a["y"] != b["y"])
        self.by_y = {}
        for row in self.rows:
            self.by_y.setdefault(round(row["y"], 3), []).append(row)
        for cell in cells:
            if cell["kind"] != "fill":
                self.block(cell["box"])

    def keep_out(self, box, sites):
        # sites on each side of a cell, in its own rows
        x0, y0, x1, y1 = box
        step = self.rows[0]["step"]
        self.block((x0 - sites * step, y0, x0, y1))
        self.block((x1, y0, x1 + sites * step, y1))

    def block(self, box):
        x0, y0, x1, y1 = box
        for y, rows in self.by_y.items():
            if y + self.height <= y0 + 1e-6 or y >= y1 - 1e-6:
                continue
            for row in rows:
                first = math.floor((x0 - row["x"]) / row["step"] + 1e-6)
                last = math.ceil((x1 - row["x"]) / row["step"] - 1e-6)
                if last <= 0 or first >= row["sites"]:
                    continue
                bisect.insort(row["busy"], (max(first, 0), min(last, row["sites"])))

    def nearest(self, width, spot):
        # Nearest free place of a cell's centre to a spot, over every row
        best = None
        for y, rows in sorted(self.by_y.items(), key=lambda item: abs(item[0] + self.height / 2 - spot[1])):
            dy = abs(y + self.height / 2 - spot[1])
            if best is not None and dy >= best[0]:
                break
            for row in rows:
                need = math.ceil(width / row["step"] - 1e-6)
                start = 0
                for first, last in row["busy"] + [(row["sites"], row["sites"])]:
                    if first - start >= need:
                        # the site whose centre comes nearest the spot
                        ideal = (spot[0] - width / 2 - row["x"]) / row["step"]
                        site = min(max(round(ideal), start), first - need)
                        x = row["x"] + site * row["step"]
                        distance = abs(x + width / 2 - spot[0]) + dy
                        if best is None or distance < best[0]:
                            best = (distance, row, site, x)
                    start = max(start, last)
        if best is None:
            sys.exit("spare sites: FAIL, no free sites left for a spare")
        distance, row, site, x = best
        return row, site, x

    def free_area(self, x0, x1, y0, y1):
        # free site area inside a box, from the rows wholly inside it
        area = 0.0
        for y, rows in self.by_y.items():
            if y < y0 or y + self.height > y1:
                continue
            for row in rows:
                start = 0
                for first, last in row["busy"] + [(row["sites"], row["sites"])]:
                    if first > start:
                        left = max(row["x"] + start * row["step"], x0)
                        right = min(row["x"] + first * row["step"], x1)
                        if right > left:
                            area += (right - left) * self.height
                    start = max(start, last)
        return area

    def room(self, spot, need, boxes, limit):
        # nearest point to a spot with free area for a group around it, in
        # the smallest box that has it
        offsets = sorted(((dx * 0.5, dy * 0.5) for dx in range(-2 * limit, 2 * limit + 1)
                          for dy in range(-2 * limit, 2 * limit + 1) if abs(dx) + abs(dy) <= 2 * limit),
                         key=lambda o: (abs(o[0]) + abs(o[1]), o[1], o[0]))
        for half_x, half_y in boxes:
            for dx, dy in offsets:
                x, y = spot[0] + dx, spot[1] + dy
                if self.free_area(x - half_x, x + half_x, y - half_y, y + half_y) >= need:
                    return (x, y)
        return spot

    def take(self, row, site, width):
        need = math.ceil(width / row["step"] - 1e-6)
        bisect.insort(row["busy"], (site, site + need))


# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
# A group goes where a box of 5 x 5 um around it has 1.5 times its area
# free, so that its cells stay within a few um of each other. Narrow strips,
# as between a memory and the die's edge, take a tall box instead, and with
# no such room near, each cell takes the free site nearest the spot.
ROOM_FACTOR = 1.5
ROOM_BOXES = ((2.5, 2.5), (1.5, 5.0), (1.0, 8.0))
ROOM_LIMIT = 20
CLOCK_KEEP_OUT = 13
SHARE_LIMIT = 0.03


def region_text(text):
    start = text.find("\nREGIONS")
    return text[start:text.index("END REGIONS", start)] if start >= 0 else ""

def group_cells(mix, sizes, pins, settings, index):
    spares = []
    for master, count in mix.items():
        kind = master.split("_")[0]
        for k in range(count):
            spares.append((f"{settings['prefix']}g{index}_{kind}_{k}", master))
    inputs = [(name, pin) for name, master in spares for pin, direction in sorted(pins[master].items())
              if direction == "INPUT"]
    ties = [(f"{settings['prefix']}g{index}_tie{k}", settings["tie_cell"])
            for k in range(math.ceil(len(inputs) / settings["tie_fanout"]))]
    return spares, ties, inputs


def place_group(rows, spot, cells, sizes):
    # widest first, each at the free place nearest the spot
    placed = {}
    for name, master in sorted(cells, key=lambda cell: -sizes[cell[1]][0]):
        width = sizes[master][0]
        row, site, x = rows.nearest(width, spot)
        rows.take(row, site, width)
        placed[name] = (master, x, row["y"], row["orient"], (x + width / 2, row["y"] + rows.height / 2))
    return placed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", default="flow/spares.tsv")
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the start layout")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--out", required=True, help="placements and tie nets for the stage")
    parser.add_argument("--report", required=True)
    parser.add_argument("--share-at-final", action="store_true",
                        help="placement before the tree and repairs: the spare check judges the share on the final layout")
    parser.add_argument("--top-up", action="store_true",
                        help="the layout holds groups already: add groups only for cells beyond their reach")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    mix = settings["mix"].get(args.level)
    if not mix:
        sys.exit(f"spare sites: FAIL, no mix for {args.level}")
    sizes, pins = lef_sizes(args.lef)
    with open(args.def_file) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    layout = read_def(args.def_file, sizes, text=text)
    prefix = settings["prefix"]
    existing = {}
    for cell in layout["cells"]:
        if not cell["name"].startswith(prefix):
            continue
        match = re.match(rf"{re.escape(prefix)}g(\d+)_(.+)$", cell["name"])
        if not match:
            sys.exit(f"spare sites: FAIL, spare {cell['name']} has no group in its name")
        if not match.group(2).startswith("tie"):
            existing.setdefault(int(match.group(1)), []).append(cell)
    if existing and not args.top_up:
        sys.exit("spare sites: FAIL, the start layout already holds spares")
    if args.top_up and sorted(existing) != list(range(len(existing))):
        sys.exit("spare sites: FAIL, the groups of the layout are not numbered from 0 without gaps")
    rows = Rows(text, units, layout["cells"])

    # Clock drivers keep their free sites, and no group goes into a region
    # of the floorplan, such as the pad scheduler's.
    by_name = {cell["name"]: cell for cell in layout["cells"]}
    drivers = set()
    for net, (use, terms) in layout["uses"].items():
        if use != "CLOCK":
            continue
        for instance, pin in terms:
            cell = by_name.get(instance)
            if cell and pins.get(cell["master"], {}).get(pin) == "OUTPUT":
                drivers.add(instance)
    for name in drivers:
        rows.keep_out(by_name[name]["box"], CLOCK_KEEP_OUT)
    for match in re.finditer(r"^\s*- (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", region_text(text), re.M):
        rows.block(tuple(int(match.group(i)) / units for i in range(2, 6)))
    pitch = settings["pitch_um"]
    reach = settings["reach_um"]
    centres = [cell["centre"] for cell in layout["cells"] if cell["kind"] == "std" and not cell["name"].startswith(prefix)]

    # Lattice spots that hold standard cells, less those whose cells other
    # spots hold too, fewest cells first
    held = {}
    core = (min(r["x"] for r in rows.rows), min(r["y"] for r in rows.rows),
            max(r["x"] + r["sites"] * r["step"] for r in rows.rows), max(r["y"] for r in rows.rows) + rows.height)
    for spot in lattice(core, pitch):
        cells = [c for c in centres if abs(c[0] - spot[0]) + abs(c[1] - spot[1]) <= pitch]
        if cells:
            held[spot] = cells
    kept = list(held)
    for spot in sorted(held, key=lambda s: len(held[s])):
        others = [o for o in kept if o != spot]
        if all(any(abs(c[0] - x) + abs(c[1] - y) <= pitch for x, y in others) for c in held[spot]):
            kept = others
    kept.sort(key=lambda s: (s[1], s[0]))

    lines = []
    report = [f"level {args.level}: lattice pitch {pitch} um, {len(held)} spots hold standard cells, {len(kept)} kept"]
    groups = []

    def add_group(spot, why, compact=True):
        index = len(groups)
        spares, ties, inputs = group_cells(mix, sizes, pins, settings, index)
        area = sum(sizes[master][0] * sizes[master][1] for _, master in spares + ties)
        centre = rows.room(spot, ROOM_FACTOR * area, ROOM_BOXES, ROOM_LIMIT) if compact else spot
        placed = place_group(rows, centre, spares + ties, sizes)
        spare_centres = [placed[name][4] for name, _ in spares]
        mean = (sum(c[0] for c in spare_centres) / len(spare_centres), sum(c[1] for c in spare_centres) / len(spare_centres))
        shift = abs(mean[0] - spot[0]) + abs(mean[1] - spot[1])
        spread = max(abs(c[0] - mean[0]) + abs(c[1] - mean[1]) for c in spare_centres)
        groups.append({"spares": spare_centres, "placed": placed, "ties": ties, "inputs": inputs})
        note = f"group {index} at ({spot[0]:.2f}, {spot[1]:.2f}) {why}: centre ({mean[0]:.2f}, {mean[1]:.2f})"
        note += f", {shift:.2f} um from the spot, spread {spread:.2f} um"
        if shift > 2.0:
            note += ", moved: no room at the spot"
        report.append(note)

    # A top-up keeps the layout's groups as they stand and adds none on the
    # lattice.
    for index in sorted(existing):
        groups.append({"spares": [cell["centre"] for cell in existing[index]], "placed": {}, "ties": [], "inputs": []})
    if args.top_up:
        report.append(f"top-up: {len(existing)} groups in the layout")
        kept = []
    for spot in kept:
        add_group(spot, "lattice")
    limit = 4 * len(kept) + 10 + len(existing)

    # Cells farther than the reach from every complete group get a group at
    # the free sites nearest them, one at a time.
    while True:
        corners = [farthest(group["spares"]) for group in groups]
        lost = None
        for centre in centres:
            if all(reach_of(corner, centre) > reach for corner in corners):
                lost = centre
                break
        if lost is None:
            break
        if len(groups) > limit:
            sys.exit("spare sites: FAIL, the reach cannot be met")
        add_group(lost, f"for the cell at ({lost[0]:.2f}, {lost[1]:.2f})", compact=False)

    # Tie nets: each input to the nearest tie cell of its group with room
    for index, group in enumerate(groups):
        load = {name: [] for name, _ in group["ties"]}
        for name, pin in group["inputs"]:
            centre = group["placed"][name][4]
            free = [tie for tie, _ in group["ties"] if len(load[tie]) < settings["tie_fanout"]]
            tie = min(free, key=lambda t: abs(group["placed"][t][4][0] - centre[0]) + abs(group["placed"][t][4][1] - centre[1]))
            load[tie].append(f"{name}/{pin}")
        for name, (master, x, y, orient, _) in group["placed"].items():
            lines.append(f"cell\t{name}\t{master}\t{round(x * units)}\t{round(y * units)}\t{orient}")
        for tie, loads in load.items():
            lines.append(f"net\t{tie}_net\t{tie}/L\t" + " ".join(loads))

    spare_area = sum(sizes[m][0] * sizes[m][1] for g in groups for m, *_ in g["placed"].values())
    spare_area += sum(cell["area"] for cell in layout["cells"] if cell["name"].startswith(prefix))
    std_area = sum(cell["area"] for cell in layout["cells"] if cell["kind"] == "std")
    report.append(f"groups {len(groups)}, cells {sum(len(g['placed']) for g in groups)}, "
                  f"tie nets {sum(len(g['ties']) for g in groups)}, area {spare_area:.2f} um2, "
                  f"{100 * spare_area / std_area:.2f}% of {std_area:.2f} um2 of standard cells")
    if spare_area > SHARE_LIMIT * std_area and args.share_at_final:
        report.append(f"note: over {100 * SHARE_LIMIT:.0f}% of the placed standard cells, left to the check of the final layout")
    elif spare_area > SHARE_LIMIT * std_area:
        report.append(f"FAIL: the spares take more than {100 * SHARE_LIMIT:.0f}% of the standard-cell area")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print(report[0])
    print(report[-1])
    if report[-1].startswith("FAIL"):
        sys.exit(1)


if __name__ == "__main__":
    main()
