#!/usr/bin/env python3
# ============================================================================
# speed_paths.py : speed-grade endpoints sorted by kind of path
# ============================================================================
"""Sort the endpoints of the speed-grade baseline by kind of path and sum
up each kind by level, mode, corner, check and capturing clock."""
import argparse
import collections
import re
import sys

COLUMNS = ["level", "mode", "corner", "check", "group", "start_clock", "end_clock", "exception",
           "slack", "skew", "logic", "wire", "hold", "startpoint", "start_cell", "endpoint", "end_cell"]
NUMBERS = ("slack", "skew", "logic", "wire", "hold")
CHOICES = {
    "mode": ("func", "shift"),
    "corner": ("SS", "FF", "TT"),
    "check": ("setup", "hold"),
    "exception": ("-", "max_delay"),
}
NUMBER = re.compile(r"-?\d+(?:\.\d+)?$")
INDEX = re.compile(r"\[\d+\]$")



class BadInput(Exception):
    pass


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------
def read_table(path):
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        raise BadInput(f"{path}: cannot be read ({error.strerror})")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines:
        raise BadInput(f"{path}: empty")
    if lines[0].split("\t") != COLUMNS:
        raise BadInput(f"{path} line 1: not the header of an endpoint table")

    rows = []
    ended = False
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if ended:
            raise BadInput(f"{path} line {number}: follows the last line")
        if fields[0] == "end":
            if len(fields) != 2 or not fields[1].isdigit():
                raise BadInput(f"{path} line {number}: unparsable last line: {line}")
            if int(fields[1]) != len(rows):
                raise BadInput(f"{path} line {number}: {fields[1]} rows announced, {len(rows)} found")
            ended = True
            continue
        if len(fields) != len(COLUMNS):
            raise BadInput(f"{path} line {number}: {len(fields)} fields instead of {len(COLUMNS)}: {line}")
        row = dict(zip(COLUMNS, fields))
        if "" in fields:
            raise BadInput(f"{path} line {number}: an empty field")
        for name in NUMBERS:
            if not NUMBER.match(row[name]):
                raise BadInput(f"{path} line {number}: {name} is not a number: {row[name]}")
            row[name] = float(row[name])
        for name, allowed in CHOICES.items():
            if row[name] not in allowed:
                raise BadInput(f"{path} line {number}: {name} {row[name]} is none of {', '.join(allowed)}")
        rows.append(row)
    if not ended:
        raise BadInput(f"{path}: no last line, so the session stopped early")
    return rows


# ----------------------------------------------------------------------------
# Kinds
# ----------------------------------------------------------------------------
def unit_of(name):
    """RTL unit of a cell or pin name: its first level of hierarchy, or the
    unit inside a generate block (g_align[2].u_lane_align). A memory
    wrapper inside a generate block keeps the block's name (g_eb_bank)."""
    parts = name.split("/")[0].split(".")
    if len(parts) > 1 and parts[0].startswith("g_") and parts[1].startswith("u_") and parts[1] != "u_ram":
        return parts[1]
    return INDEX.sub("", parts[0])


def kind_of(row, partitions):
    # The reset pins are bounded by set_max_delay too, but from a port and
    # not between two clocks, so they count as input ports.
    if row["exception"] == "max_delay" and row["start_cell"] != "port":
        return "crossing"
    if row["start_cell"] in partitions or row["end_cell"] in partitions:
        return "partition boundary"
    if row["start_cell"] == "port":
        return "input port"
    if row["end_cell"] == "port":
        return "output port"
    if row["start_cell"].startswith("fakeregfile_"):
        return "memory read"
    if row["end_cell"].startswith("fakeregfile_"):
        return "memory write"
    start, end = unit_of(row["startpoint"]), unit_of(row["endpoint"])
    if start == end:
        return f"register {end}"
    return f"register {start} to {end}"


# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
def summarize(rows, partitions):
    groups = collections.defaultdict(lambda: collections.defaultdict(list))
    for row in rows:
        clock = row["end_clock"] if row["end_clock"] != "-" else row["group"]
        key = (row["level"], row["mode"], row["corner"], row["check"], clock)
        groups[key][kind_of(row, partitions)].append(row)

    lines = []
    for key in sorted(groups):
        lines.append("==== " + " ".join(key))
        lines.append(f"{'kind':<40} {'endpoints':>9} {'failing':>8} {'worst (ps)':>10} {'TNS (ps)':>10} "
                     f"{'logic':>7} {'wire':>6} {'hold':>6} {'skew':>6}")
        kinds = groups[key]
        ranked = sorted(kinds, key=lambda kind: (min(row["slack"] for row in kinds[kind]), kind))
        for kind in ranked:
            members = kinds[kind]
            worst = min(members, key=lambda row: row["slack"])
            failing = [row["slack"] for row in members if row["slack"] < 0]
            lines.append(f"{kind:<40} {len(members):>9} {len(failing):>8} {worst['slack']:>10.1f} "
                         f"{sum(failing):>10.1f} {worst['logic']:>7.1f} {worst['wire']:>6.1f} "
                         f"{worst['hold']:>6.1f} {worst['skew']:>6.1f}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="*", help="endpoints.tsv of each session")
    parser.add_argument("--partitions", default="hase_lane", help="masters of the hardened partitions")
    parser.add_argument("--summary", help="file to write the summary to as well")
    arguments = parser.parse_args()

    if not arguments.tables:
        print("speed_paths: FAIL no endpoint table given")
        return 1
    rows = []
    counts = []
    try:
        for path in arguments.tables:
            table = read_table(path)
            rows.extend(table)
            counts.append(f"{len(table):>6} endpoints  {path}")
    except BadInput as error:
        print(f"speed_paths: FAIL {error}")
        return 1

    lines = summarize(rows, set(arguments.partitions.split(",")))
    lines.append("==== tables")
    lines.extend(counts)
    lines.append(f"tables {len(arguments.tables)}, endpoints {len(rows)}, "
                 f"failing {sum(1 for row in rows if row['slack'] < 0)}")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if arguments.summary:
        with open(arguments.summary, "w") as handle:
            handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
