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
    for path in sorted(glob.glob(os.path.join(lib_dir, "*VT_SS_*"))):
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
        kind = re.search(r"timing_type : (\w+)", block)
        if kind and kind.group(1) not in ("rising_edge", "combinational"):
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
ARCS = {}


def cell_arcs(cells, name):
    if name not in ARCS:
        ARCS[name] = arcs(cells[name])
    return ARCS[name]


def added(cells, driver, spare, length, args, endpoint_c):
    """Delay that a spare at the end of a wire of the given length, and one
    as long back, adds to a path: put into it, and in place of a gate."""
    wire_c = args.wire_ff_um * length
    wire_r = args.wire_ohm_um * length / 1000.0  # kohm, so that kohm x fF = ps
    spare_in = max(pin_caps(cells[spare]).values())
    driver_arcs = cell_arcs(cells, driver)
    before, _ = stage(driver_arcs, args.slew_ps, endpoint_c)
    after, slew_out = stage(driver_arcs, args.slew_ps, wire_c + spare_in)
    wire_1 = wire_r * (wire_c / 2.0 + spare_in) * math.log(2)
    slew_in = math.hypot(slew_out, 2.2 * wire_r * (wire_c / 2.0 + spare_in))
    spare_delay, _ = stage(cell_arcs(cells, spare), slew_in, wire_c + endpoint_c)
    wire_2 = wire_r * (wire_c / 2.0 + endpoint_c) * math.log(2)
    replaced, _ = stage(cell_arcs(cells, spare), args.slew_ps, endpoint_c)
    insert = args.derate * ((after - before) + wire_1 + spare_delay + wire_2)
    swap = args.derate * ((after - before) + wire_1 + spare_delay - replaced + wire_2)
    return insert, swap, args.derate * (after - before), args.derate * (wire_1 + wire_2)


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
    parser.add_argument("--detour", type=float, default=1.5, help="routed length over Manhattan length")
    parser.add_argument("--slew-ps", type=float, default=20.0, help="slew into the path's driver")
    parser.add_argument("--load", default="SDFHx1_ASAP7_75t_R:D", help="the path's endpoint pin")
    parser.add_argument("--path", action="append", default=[], help="LEVEL=CELL,CELL: driver types of its worst path")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    sizes, _ = lef_sizes(sorted(glob.glob(os.path.join(args.platform, "lef", "*.lef"))) + args.lef)
    reach = settings["reach_um"]
    slacks = {level: float(value) for level, value in (item.split("=") for item in args.slack)}

    # Every driving cell type of the released layouts, flip-flops included
    drivers = set()
    for item in args.defs:
        level, path = item.split("=")
        for cell in read_def(path, sizes)["cells"]:
            if cell["kind"] == "std" and not cell["master"].startswith(("TIE", "ICG")):
                drivers.add(cell["master"])
    spares = sorted({cell for mix in settings["mix"].values() for cell in mix if not cell.startswith("SDF")})
    slvt = [name.replace("_R", "_SL") for name in spares]
    paths = {level: set(value.split(",")) for level, value in (item.split("=") for item in args.path)}
    names = sorted(drivers | set(spares) | set(slvt) | {args.load.split(":")[0]} | set().union(*paths.values()))
    cells = read_cells(os.path.join(args.platform, "lib", "NLDM"), names)
    load_cell, load_pin = args.load.split(":")
    endpoint_c = pin_caps(cells[load_cell])[load_pin]
    print(f"SS, derate {args.derate}, {args.wire_ohm_um:.1f} ohm/um and {args.wire_ff_um:.3f} fF/um, "
          f"endpoint {args.load}, {args.slew_ps:.0f} ps into the driver; {len(drivers)} driver types of the layouts")

    # Each spare at the reach, worst over every driver
    print(f"\n{'spare at ' + str(int(reach)) + ' um':<22}{'driver':>8}{'wires':>7}{'put in':>8}{'swap':>7}"
          f"{'swap x' + str(args.detour):>10}{'RVT-SLVT':>10}   worst driver")
    by_driver = {}
    for spare in spares:
        rows = []
        for driver in sorted(drivers):
            insert, swap, load, wires = added(cells, driver, spare, reach, args, endpoint_c)
            detour = added(cells, driver, spare, reach * args.detour, args, endpoint_c)[1]
            rows.append((swap, insert, load, wires, detour, driver))
            by_driver[driver] = max(by_driver.get(driver, (0, 0, "")), (swap, detour, spare))
        swap, insert, load, wires, detour, driver = max(rows)
        step = args.derate * (stage(arcs(cells[spare]), args.slew_ps, endpoint_c)[0]
                              - stage(arcs(cells[spare.replace("_R", "_SL")]), args.slew_ps, endpoint_c)[0])
        print(f"{spare.split('_')[0]:<22}{load:>8.1f}{wires:>7.1f}{insert:>8.1f}{swap:>7.1f}{detour:>10.1f}{step:>10.1f}   {driver}")

    # Drivers ranked by the worst swap they see
    print(f"\n{'driver':<26}{'swap':>7}{'swap x' + str(args.detour):>10}   worst spare")
    ranked = sorted(by_driver.items(), key=lambda item: -item[1][0])
    for driver, (swap, detour, spare) in ranked[:6] + [item for item in ranked if item[0].startswith("SDF")][:1]:
        print(f"{driver:<26}{swap:>7.1f}{detour:>10.1f}   {spare.split('_')[0]}")

    # The worst path of each level, with its own drivers, at the reach
    for level, pool in sorted(paths.items()):
        for index, what in ((1, "a swap"), (0, "an added gate")):
            for factor in (1.0, args.detour):
                value, driver, spare = max((added(cells, d, sp, reach * factor, args, endpoint_c)[index], d, sp)
                                           for d in pool for sp in spares)
                print(f"{level} worst path: {what} {reach:.0f} um away, wire {factor} x Manhattan, adds up to "
                      f"{value:.1f} ps ({driver.split('_')[0]} driving {spare.split('_')[0]}), "
                      f"{slacks.get(level, 0.0) - value:+.1f} ps left")

    # Reach within which a swap fits the worst slack of each level
    for level, slack in sorted(slacks.items()):
        pools = (("every driver", drivers), ("drivers other than full adders", {d for d in drivers if not d.startswith("FA")}))
        for label, pool in pools:
            for what, index in (("a swap", 1), ("an added gate", 0)):
                for factor in (1.0, args.detour):
                    fits = 0
                    for length in range(1, int(reach) + 1):
                        worst = max(added(cells, driver, spare, length * factor, args, endpoint_c)[index]
                                    for driver in pool for spare in spares)
                        if worst > slack:
                            break
                        fits = length
                    print(f"{level}: {what}, {label}, wire {factor} x Manhattan: fits {slack:.1f} ps with groups up to {fits} um away")


if __name__ == "__main__":
    main()
