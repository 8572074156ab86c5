#!/usr/bin/env python3
# ============================================================================
# eco_design.py : design description of a patched source copy
# ============================================================================
"""Rewrite a design JSON so that its sources point into a patched copy.

Every RTL, bench and model file that exists under the copy is named by its
path there, relative to the project's root. Data files and documents stay
where they are, since no patch touches them.
"""
import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--copy", required=True, help="patched copy, relative to the project root")
    parser.add_argument("--staged", help="folder that holds the copy until it is moved in place")
    parser.add_argument("--design", required=True, help="design JSON inside the copy")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    def moved(path):
        candidate = os.path.join(args.copy, path)
        if not os.path.isfile(os.path.join(args.staged or args.copy, path)):
            sys.exit(f"eco design: FAIL, {path} is not in {args.copy}")
        return candidate

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    if design.get("model"):
        design["model"] = moved(design["model"])

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
