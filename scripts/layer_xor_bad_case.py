#!/usr/bin/env python3
# ============================================================================
# layer_xor_bad_case.py : a GDS with one cell-layer shape added
# ============================================================================
"""Copy a level's GDS with one M1 box (19/0, as the kit's layer map has it)
added to its top cell, beside the first rewired net, for the layer
comparison's bad case."""
import argparse

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("out")
    parser.add_argument("--top", required=True)
    parser.add_argument("--at", required=True, help="x,y in um")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    x, y = (float(value) for value in args.at.split(","))
    box = db.DBox(x, y, x + 0.018, y + 0.234)
    layout.cell(args.top).shapes(layout.layer(19, 0)).insert(box)
    layout.write(args.out)
    print(f"bad case: M1 box {box} added to {args.top} in {args.out}")


if __name__ == "__main__":
    main()
