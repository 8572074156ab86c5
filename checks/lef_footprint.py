#!/usr/bin/env python3
# ============================================================================
# lef_footprint.py : two abstracts of one block, same outline and pins
# ============================================================================
"""Compare the footprint of two LEF abstracts of the same block.

The size, origin and every pin (direction, use, and each port's layers and
rectangles) must be the same. Obstructions are the implementation's and
are not compared. Prints one PASS or FAIL line a part and exits 1 on any
difference or on a file it cannot read.

With --order the outlines may differ: the signal pins must be the same and
lie on the same edges in the same order, by the centre of each pin's first
rectangle along its edge.
"""
import re
import sys


def read_lef(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        sys.exit(f"FAIL read {path}: {error}")
    macros = re.findall(r"^MACRO (\S+)\n(.*?)^END \1$", text, re.M | re.S)
    if len(macros) != 1:
        sys.exit(f"FAIL read {path}: {len(macros)} macros, expected 1")
    name, body = macros[0]
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    origin = re.search(r"^\s*ORIGIN (\S+) (\S+) ;", body, re.M)
    if not size:
        sys.exit(f"FAIL read {path}: macro {name} has no SIZE")
    pins = {}
    for pin, pin_body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", body, re.M | re.S):
        direction = re.search(r"DIRECTION (\S+) ;", pin_body)
        use = re.search(r"USE (\S+) ;", pin_body)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None:
                    sys.exit(f"FAIL read {path}: pin {pin} has a RECT without a LAYER")
                shapes.append((layer, tuple(round(float(value), 4) for value in words[1:5])))
        if not shapes:
            sys.exit(f"FAIL read {path}: pin {pin} has no shape")
        pins[pin] = (direction.group(1) if direction else None, use.group(1) if use else None, sorted(shapes))
    if not pins:
        sys.exit(f"FAIL read {path}: macro {name} has no pins")
    return {"name": name, "size": size.groups(), "origin": origin.groups() if origin else ("0", "0"), "pins": pins}


EDGE_TOLERANCE = 0.001


def edge_order(lef, path):
    """Signal pin names of each edge, in order along it."""
    width, height = (float(value) for value in lef["size"])
    edges = {"west": [], "east": [], "south": [], "north": []}
    for pin, (_, use, shapes) in lef["pins"].items():
        if use in ("POWER", "GROUND"):
            continue
        x1, y1, x2, y2 = shapes[0][1]
        gaps = {"west": x1, "east": width - x2, "south": y1, "north": height - y2}
        edge = min(gaps, key=gaps.get)
        if gaps[edge] > EDGE_TOLERANCE:
            sys.exit(f"FAIL read {path}: pin {pin} does not touch an edge")
        along = (y1 + y2) / 2 if edge in ("west", "east") else (x1 + x2) / 2
        edges[edge].append((along, pin))
    return {edge: [pin for _, pin in sorted(pins)] for edge, pins in edges.items()}


def compare_order(base, other, paths):
    faults = 0
    base_edges, other_edges = edge_order(base, paths[0]), edge_order(other, paths[1])
    for edge in base_edges:
        ours, theirs = base_edges[edge], other_edges[edge]
        if ours == theirs:
            print(f"PASS order {edge}: {len(ours)} pins in the same order")
            continue
        faults += 1
        if sorted(ours) != sorted(theirs):
            moved = sorted(set(ours) ^ set(theirs))
            print(f"FAIL order {edge}: {len(ours)} and {len(theirs)} pins, not on both: {moved[:5]}")
        else:
            first = next(index for index, (a, b) in enumerate(zip(ours, theirs)) if a != b)
            print(f"FAIL order {edge}: position {first} holds {ours[first]} and {theirs[first]}")
    return faults


def main():
    args = sys.argv[1:]
    order = "--order" in args
    args = [arg for arg in args if arg != "--order"]
    if len(args) != 2:
        sys.exit("usage: lef_footprint.py [--order] BASE.lef OTHER.lef")
    base, other = (read_lef(path) for path in args)
    if order:
        faults = compare_order(base, other, args)
        verdict_name = base["name"] == other["name"]
        print(f"{'PASS' if verdict_name else 'FAIL'} macro: {base['name']} and {other['name']}")
        faults += not verdict_name
        print(f"pin order: {'PASS' if faults == 0 else 'FAIL'}, {args[1]} against {args[0]}")
        sys.exit(1 if faults else 0)
    faults = 0

    def verdict(ok, part, text):
        nonlocal faults
        print(f"{'PASS' if ok else 'FAIL'} {part}: {text}")
        faults += not ok

    verdict(base["name"] == other["name"], "macro", f"{base['name']} and {other['name']}")
    verdict(base["size"] == other["size"], "size", f"{' by '.join(base['size'])} and {' by '.join(other['size'])}")
    verdict(base["origin"] == other["origin"], "origin", f"{' '.join(base['origin'])} and {' '.join(other['origin'])}")
    missing = sorted(set(base["pins"]) - set(other["pins"]))
    extra = sorted(set(other["pins"]) - set(base["pins"]))
    verdict(not missing and not extra, "pin names",
            f"{len(base['pins'])} and {len(other['pins'])}" + (f", missing {missing[:5]}" if missing else "")
            + (f", extra {extra[:5]}" if extra else ""))
    differing = 0
    for pin in sorted(set(base["pins"]) & set(other["pins"])):
        if base["pins"][pin] != other["pins"][pin]:
            differing += 1
            if differing <= 10:
                verdict(False, f"pin {pin}", f"{base['pins'][pin][2][:2]} against {other['pins'][pin][2][:2]}")
    if differing == 0:
        verdict(True, "pin shapes", f"every pin's direction, use, layers and rectangles are the same")
    elif differing > 10:
        print(f"FAIL pin shapes: {differing} pins differ")
    print(f"footprint: {'PASS' if faults == 0 else 'FAIL'}, {args[1]} against {args[0]}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
