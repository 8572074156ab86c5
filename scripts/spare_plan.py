#!/usr/bin/env python3
# ============================================================================
# spare_plan.py : figures of the spare-cell plan
# ============================================================================
import argparse
import glob
import gzip
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
from spare_settings import read_settings, read_def, lef_sizes, lattice, diamond_holds  # noqa: E402

# ----------------------------------------------------------------------------
# Liberty tables at SS
# ----------------------------------------------------------------------------
def read_cells(lib_dir, names):
    cells = {}
    for path in sorted(glob.glob(os.path.join(lib_dir, "*_RVT_SS_*"))):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for name in names:
            start = text.find(f"cell ({name})")
            if start >= 0:
                following = re.compile(r"\n\s*cell \(").search(text, start + 10)
                cells[name] = text[start:following.start() if following else len(text)]
    missing = set(names) - set(cells)
    if missing:
        sys.exit(f"spare plan: FAIL, no SS view of {sorted(missing)}")
    return cells


def table(text, kind):
    match = re.search(kind + r"\s*\([^)]*\)\s*\{\s*index_1\s*\(\"([^\"]+)\"\);\s*index_2\s*\(\"([^\"]+)\"\);\s*values\s*\(([^;]+)\);", text)
    if not match:
        return None
    index_1 = [float(v) for v in match.group(1).split(",")]
    index_2 = [float(v) for v in match.group(2).split(",")]
    rows = [[float(v) for v in row.split(",")] for row in re.findall(r"\"([^\"]+)\"", match.group(3))]
    return index_1, index_2, rows


def lookup(tab, slew, load):
    index_1, index_2, rows = tab

    def bracket(axis, value):
        for k in range(len(axis) - 2):
            if value < axis[k + 1]:
                return k
        return len(axis) - 2

    i = bracket(index_1, slew)
    j = bracket(index_2, load)
    x = (slew - index_1[i]) / (index_1[i + 1] - index_1[i])
    y = (load - index_2[j]) / (index_2[j + 1] - index_2[j])
    return ((1 - x) * (1 - y) * rows[i][j] + x * (1 - y) * rows[i + 1][j]
            + (1 - x) * y * rows[i][j + 1] + x * y * rows[i + 1][j + 1])


def pin_caps(text):
    caps = {}
    for match in re.finditer(r"pin \((\w+)\)\s*\{(.*?)\n    \}", text, re.S):
        direction = re.search(r"direction : (\w+)", match.group(2))
        value = re.search(r"(?<!_)capacitance : ([\d.]+)", match.group(2))
        if direction and direction.group(1) == "input" and value:
            caps[match.group(1)] = float(value.group(1))
    if not caps:
        sys.exit("spare plan: FAIL, a cell has no input capacitance")
    return caps


def arcs(text):
    """Worst (delay, output slew) function over every input arc to the output."""
    blocks = re.split(r"\btiming \(\) \{", text)[1:]
    result = []
    for block in blocks:
        if "rising_edge" in block or "setup" in block or "hold" in block:
            continue
        tables = [table(block, kind) for kind in ("cell_rise", "rise_transition", "cell_fall", "fall_transition")]
        if all(tables):
            result.append(tables)
    if not result:
        sys.exit("spare plan: FAIL, a cell has no delay arc")
    return result


def stage(cell_arcs, slew, load):
    """Worst delay of any arc and edge, with the output slew of that edge."""
    worst = (0.0, 0.0)
    for cell_rise, rise_tr, cell_fall, fall_tr in cell_arcs:
        for delay_tab, slew_tab in ((cell_rise, rise_tr), (cell_fall, fall_tr)):
            delay = lookup(delay_tab, slew, load)
            if delay > worst[0]:
                worst = (delay, lookup(slew_tab, slew, load))
    return worst


# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", default="flow/spares.tsv")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--def", dest="defs", action="append", default=[], help="LEVEL=DEF of the released layout")
    parser.add_argument("--lef", action="append", default=[], help="further LEF, such as a partition's abstract")
    parser.add_argument("--slack", action="append", default=[], help="LEVEL=released worst setup slack in ps")
    parser.add_argument("--wire-ohm-um", type=float, default=32.3151, help="signal wire resistance, ohm/um")
    parser.add_argument("--wire-ff-um", type=float, default=0.173323, help="signal wire capacitance, fF/um")
    parser.add_argument("--derate", type=float, default=1.05)
    parser.add_argument("--slew-ps", type=float, default=20.0, help="slew into the path's driver")
    parser.add_argument("--load", default="SDFHx1_ASAP7_75t_R:D", help="the path's endpoint pin")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    sizes, _ = lef_sizes(sorted(glob.glob(os.path.join(args.platform, "lef", "*.lef"))) + args.lef)
    reach = settings["reach_um"]
    pitch = settings["pitch_um"]
    slacks = dict(item.split("=") for item in args.slack)

    # Setup: a spare of one group put on the worst path of a level, with
    # its wires to and from the path each as long as the reach. The path's
    # driver then sees the wire to the spare instead of its own endpoint.
    names = sorted({cell for mix in settings["mix"].values() for cell in mix} | {args.load.split(":")[0]})
    cells = read_cells(os.path.join(args.platform, "lib", "NLDM"), names)
    wire_c = args.wire_ff_um * reach
    wire_r = args.wire_ohm_um * reach / 1000.0  # kohm, so that kohm x fF = ps
    load_cell, load_pin = args.load.split(":")
    endpoint_c = pin_caps(cells[load_cell])[load_pin]

    print(f"reach {reach} um, pitch {pitch} um; wire to the spare and back {2 * reach} um, "
          f"{wire_c:.2f} fF and {wire_r * 1000:.0f} ohm each way; derate {args.derate}")
    print("every figure in ps with the derate; driver: added delay of the path's driver; wire: Elmore")
    print(f"{'spare':<24}{'driver +ps':>11}{'wire ps':>9}{'spare ps':>10}{'wire ps':>9}{'added ps':>10}{'swap ps':>10}")
    worst_swap = 0.0
    inserted = {}
    worst_total = 0.0
    worst_name = ""
    for spare in sorted({cell for mix in settings["mix"].values() for cell in mix if not cell.startswith("SDF")}):
        spare_in = max(pin_caps(cells[spare]).values())
        results = []
        for driver in sorted({cell for mix in settings["mix"].values() for cell in mix if not cell.startswith("SDF")}):
            driver_arcs = arcs(cells[driver])
            before, _ = stage(driver_arcs, args.slew_ps, endpoint_c)
            after, slew_out = stage(driver_arcs, args.slew_ps, wire_c + spare_in)
            wire_1 = wire_r * (wire_c / 2.0 + spare_in) * math.log(2)
            slew_in = math.hypot(slew_out, 2.2 * wire_r * (wire_c / 2.0 + spare_in))
            spare_delay, spare_slew = stage(arcs(cells[spare]), slew_in, wire_c + endpoint_c)
            wire_2 = wire_r * (wire_c / 2.0 + endpoint_c) * math.log(2)
            total = args.derate * ((after - before) + wire_1 + spare_delay + wire_2)
            # The same gate in the path's own place, at the endpoint
            replaced, _ = stage(arcs(cells[spare]), args.slew_ps, endpoint_c)
            swap = args.derate * ((after - before) + wire_1 + spare_delay - replaced + wire_2)
            results.append((total, after - before, wire_1, spare_delay, wire_2, swap, driver))
        total, driver_delta, wire_1, spare_delay, wire_2, swap, driver = max(results)
        worst_swap = max(worst_swap, swap)
        d = args.derate
        print(f"{spare:<24}{d * driver_delta:>11.1f}{d * wire_1:>9.1f}{d * spare_delay:>10.1f}{d * wire_2:>9.1f}{total:>10.1f}{swap:>10.1f}   worst driver {driver}")
        inserted[spare] = total
        if total > worst_total:
            worst_total, worst_name = total, spare
    print(f"worst delay added by a spare put into the path {worst_total:.1f} ps ({worst_name}); "
          f"by a spare in place of a gate of its type {worst_swap:.1f} ps")
    for level, slack in sorted(slacks.items()):
        print(f"{level}: released worst setup slack {float(slack):.1f} ps, left after a spare in place of a gate "
              f"{float(slack) - worst_swap:.1f} ps, after a spare put into the path {float(slack) - worst_total:.1f} ps")
        fit = sorted((delay, name) for name, delay in inserted.items() if delay <= float(slack))
        print(f"{level}: spares that fit into its worst path as an extra gate: "
              + ", ".join(f"{name.split('_')[0]} {delay:.1f}" for delay, name in fit))

    # Groups and share of each level
    for item in args.defs:
        level, path = item.split("=")
        mix = settings["mix"][level]
        inputs = 0
        area = 0.0
        for cell, count in mix.items():
            inputs += count * len(pin_caps(cells[cell]))
            area += count * sizes[cell][0] * sizes[cell][1]
        ties = math.ceil(inputs / settings["tie_fanout"])
        area += ties * sizes[settings["tie_cell"]][0] * sizes[settings["tie_cell"]][1]
        layout = read_def(path, sizes)
        std_area = sum(cell["area"] for cell in layout["cells"] if cell["kind"] == "std")
        centres = [cell["centre"] for cell in layout["cells"] if cell["kind"] == "std"]
        spots = [spot for spot in lattice(layout["die"], pitch) if diamond_holds(spot, pitch, centres)]
        # A spot whose cells all lie within the reach, less a margin for the
        # spread of a legalized group, of other spots is left out, fewest
        # cells first. Cells that no spot then reaches get a spot of their own.
        margin = settings["reach_um"] - pitch
        near = settings["reach_um"] - margin
        held = {spot: [c for c in centres if abs(c[0] - spot[0]) + abs(c[1] - spot[1]) <= pitch] for spot in spots}
        kept = list(spots)
        for spot in sorted(spots, key=lambda s: len(held[s])):
            others = [o for o in kept if o != spot]
            if all(any(abs(c[0] - x) + abs(c[1] - y) <= near for x, y in others) for c in held[spot]):
                kept = others
        spots = kept
        added = 0
        for centre in centres:
            if not any(abs(centre[0] - x) + abs(centre[1] - y) <= near for x, y in spots):
                spots.append(centre)
                added += 1
        count = len(spots)
        print(f"{level}: {sum(mix.values())} spares and {ties} tie cells a group, {inputs} inputs, "
              f"{area:.2f} um2 a group; {count - added} lattice spots hold standard cells and {added} more reach the rest; "
              f"{count * area:.1f} um2 = {100 * count * area / std_area:.2f}% of {std_area:.1f} um2 of standard cells")


if __name__ == "__main__":
    main()
