#!/usr/bin/env python3
# ============================================================================
# memory_power_views.py : register-file Liberty without internal power
# ============================================================================
"""Write a copy of each register-file Liberty view without its internal power.

Sign-off adds the specification's power for IR to every memory instance, and
the kit's view already carries an internal energy on both clocks, which
would count the memory twice. Timing, pins and leakage are kept as they are.
"""
import argparse
import os
import re
import sys

GROUP = re.compile(r"\binternal_power\s*\(\s*\)\s*\{")


def strip_groups(text):
    """Return the text without its internal_power groups, and their count."""
    kept = []
    position = 0
    removed = 0
    for match in GROUP.finditer(text):
        if match.start() < position:
            continue
        depth = 1
        index = match.end()
        while depth and index < len(text):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        if depth:
            raise ValueError(f"unbalanced internal_power group at offset {match.start()}")
        line_start = text.rfind("\n", 0, match.start()) + 1
        kept.append(text[position:line_start])
        line_end = text.find("\n", index)
        position = len(text) if line_end < 0 else line_end + 1
        removed += 1
    kept.append(text[position:])
    return "".join(kept), removed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for the copies")
    parser.add_argument("views", nargs="+", help="Liberty files of the register files")
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    for view in arguments.views:
        with open(view) as source:
            text, removed = strip_groups(source.read())
        if removed == 0:
            sys.exit(f"{view}: no internal power found")
        if "internal_power" in text:
            sys.exit(f"{view}: internal power left after {removed} groups")
        target = os.path.join(arguments.out, os.path.basename(view))
        with open(target, "w") as copy:
            copy.write(text)
        print(f"{target}: {removed} internal power groups removed")


if __name__ == "__main__":
    main()
