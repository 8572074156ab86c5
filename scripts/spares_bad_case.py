#!/usr/bin/env python3
# ============================================================================
# spares_bad_case.py : spare layouts with a group removed or an input open
# ============================================================================
# python3 scripts/spares_bad_case.py DEF OUT_DIR --lef LEF ...
import argparse
import os
import re
import sys

sys.path.insert(0, "checks")
from spare_settings import read_settings, lef_sizes, read_def, farthest, reach_of  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--settings", default="flow/spares.tsv")
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()

    settings = read_settings(args.settings)
    prefix = settings["prefix"]
    sizes, _ = lef_sizes(args.lef)
    with open(args.def_file) as handle:
        text = handle.read()
    layout = read_def(args.def_file, sizes, text=text)

    # The group that alone reaches the most standard cells
    groups = {}
    for cell in layout["cells"]:
        match = re.match(re.escape(prefix) + r"g(\d+)_(?!tie)", cell["name"])
        if match:
            groups.setdefault(int(match.group(1)), []).append(cell["centre"])
    corners = {index: farthest(points) for index, points in groups.items()}
    alone = {index: 0 for index in groups}
    for cell in layout["cells"]:
        if cell["kind"] != "std" or cell["name"].startswith(prefix):
            continue
        near = [index for index, corner in corners.items() if reach_of(corner, cell["centre"]) <= settings["reach_um"]]
        if len(near) == 1:
            alone[near[0]] += 1
    group, count = max(alone.items(), key=lambda item: item[1])
    if count == 0:
        sys.exit("spares bad case: FAIL, every group's cells are reached by another group too")

    os.makedirs(args.out, exist_ok=True)
    tag = re.escape(f"{prefix}g{group}_")
    removed = re.sub(r"^\s*- " + tag + r"\S+ .*?;\n", "", text, flags=re.M | re.S)
    removed = re.sub(r"^\s*- " + tag + r"tie\d+_net .*?;\s*\n", "", removed, flags=re.M | re.S)
    with open(os.path.join(args.out, "group_removed.def"), "w") as handle:
        handle.write(removed)
    print(f"group_removed.def: group {group} taken out, {count} standard cells had no other group in reach")

    victim = f"{prefix}g0_INVx1_0"
    opened, number = re.subn(r" \( " + re.escape(victim) + r" A \)", "", text, count=1)
    if number != 1:
        sys.exit(f"spares bad case: FAIL, {victim}/A is on no net")
    with open(os.path.join(args.out, "input_open.def"), "w") as handle:
        handle.write(opened)
    print(f"input_open.def: {victim}/A taken off its tie net")


if __name__ == "__main__":
    main()
