#!/usr/bin/env python3
# ============================================================================
# layer_xor.py : mask layers that differ between two GDS files
# ============================================================================
"""Compare two GDS files of one level mask layer by mask layer.

Cells of the same name must hold the same shapes in both files. In the top
cell, its own shapes and its instances are compared, and each difference
is cut out with a margin and compared flat on every layer, so that a via
whose bottom enclosure lies inside a cell's pin leaves that layer unchanged.
Every layer that differs must be among the allowed ones.
"""
import argparse
import collections
import re
import sys

import klayout.db as db


def layer_names(technology):
    """GDS layer/datatype to name, from the kit's layer map."""
    text = open(technology).read()
    maps = re.findall(r"<layer-map>layer_map\((.*?)\)</layer-map>", text)
    if not maps or not max(maps, key=len):
        sys.exit(f"layer xor: FAIL, no layer map in {technology}")
    names = {}
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", max(maps, key=len)):
        names[(int(layer), int(datatype))] = name
    return names


def own_region(cell, index):
    return db.Region(cell.shapes(index))


def cell_digest(layout, cell):
    digest = []
    for index in layout.layer_indexes():
        shapes = cell.shapes(index)
        if shapes.size():
            info = layout.get_info(index)
            region = db.Region(shapes)
            digest.append((info.layer, info.datatype, region.count(), region.area(), str(region.bbox())))
    return sorted(digest)


def instance_keys(cell):
    keys = collections.Counter()
    for inst in cell.each_inst():
        keys[(inst.cell.name, str(inst.cplx_trans), inst.na, inst.nb, str(inst.a), str(inst.b))] += 1
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--technology", required=True, help="the kit's KLayout technology file")
    parser.add_argument("--allow", required=True, help="names of the layers that may differ, comma-separated")
    parser.add_argument("--margin", type=float, default=0.5, help="um around each difference")
    args = parser.parse_args()

    names = layer_names(args.technology)
    allowed = set(args.allow.split(","))
    layouts = []
    for path in (args.before, args.after):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    before, after = layouts
    faults = []

    # Cells other than the top: same shapes under the same name
    names_before = {cell.name for cell in before.each_cell()}
    names_after = {cell.name for cell in after.each_cell()}
    for name in sorted((names_before ^ names_after) - {args.top}):
        side = "before" if name in names_before else "after"
        print(f"NOTE cell {name} is only in the {side} file")
    changed_cells = []
    for name in sorted((names_before & names_after) - {args.top}):
        if cell_digest(before, before.cell(name)) != cell_digest(after, after.cell(name)):
            changed_cells.append(name)
    for name in changed_cells:
        faults.append(f"cell {name} differs")

    # Top cell: own shapes and instances, as windows
    top_before = before.cell(args.top)
    top_after = after.cell(args.top)
    if top_before is None or top_after is None:
        sys.exit(f"layer xor: FAIL, no cell {args.top} in both files")
    windows = db.Region()
    margin = int(round(args.margin / before.dbu))
    infos = {(info.layer, info.datatype) for layout in layouts
             for info in (layout.get_info(index) for index in layout.layer_indexes())}
    for layer, datatype in sorted(infos):
        region_before = own_region(top_before, before.layer(layer, datatype))
        region_after = own_region(top_after, after.layer(layer, datatype))
        for box in (region_before ^ region_after).each():
            windows.insert(box.bbox().enlarged(margin, margin))
    keys_before = instance_keys(top_before)
    keys_after = instance_keys(top_after)
    moved = (keys_before - keys_after) + (keys_after - keys_before)
    for inst_layout, cell in ((before, top_before), (after, top_after)):
        for inst in cell.each_inst():
            key = (inst.cell.name, str(inst.cplx_trans), inst.na, inst.nb, str(inst.a), str(inst.b))
            if key in moved:
                windows.insert(inst.bbox().enlarged(margin, margin))
    windows.merge()
    print(f"top cell {args.top}: {sum(moved.values())} instances and "
          f"{windows.count()} windows differ")

    # Flat comparison inside each window
    changed = collections.defaultdict(list)
    for window in windows.each():
        box = window.bbox()
        for layer, datatype in sorted(infos):
            flat = []
            for layout in layouts:
                index = layout.layer(layer, datatype)
                region = db.Region(layout.cell(args.top).begin_shapes_rec_touching(index, box))
                flat.append(region & db.Region(box))
            if not (flat[0] ^ flat[1]).is_empty():
                changed[(layer, datatype)].append(box)
    for (layer, datatype), boxes in sorted(changed.items()):
        name = names.get((layer, datatype), f"{layer}/{datatype}")
        centre = boxes[0].center()
        where = f"{centre.x * before.dbu:.3f} {centre.y * before.dbu:.3f}"
        verdict = "changed" if name in allowed else "FAIL"
        line = f"{name} ({layer}/{datatype}): {len(boxes)} windows differ, first at {where}"
        print(f"{verdict} {line}")
        if name not in allowed:
            faults.append(line)
    unchanged = sorted(names.get(key, f"{key[0]}/{key[1]}") for key in infos - set(changed))
    print(f"unchanged: {' '.join(unchanged)}")

    if faults:
        for fault in faults:
            print(f"FAIL {fault}")
        print(f"layer xor: FAIL, {len(faults)} differences outside {args.allow}")
        return 1
    if not changed:
        print("layer xor: FAIL, the two files do not differ")
        return 1
    print(f"layer xor: PASS, only {', '.join(names.get(key, str(key)) for key in sorted(changed))} differ")
    return 0


if __name__ == "__main__":
    sys.exit(main())
