#!/usr/bin/env python3
# ============================================================================
# run_rows.py : run-table rows from a level's stage reports
# ============================================================================
"""Print rows of runs/runs.csv from the stage reports of one layout level.

    run_rows.py RUN COMMIT --level LEVEL [--reports DIR] [--stage STAGE ...]
    run_rows.py RUN COMMIT --level LEVEL --report FILE [--report FILE ...]

Each stage report (build/LEVEL/reports/<n>_<stage>.rpt) gives one row:
setup worst slack at SS over all clocks, the total negative setup slack at
SS, hold worst slack at FF, area and cells, all slacks signed and in ns.
Reports of the sessions before the clock tree hold one corner, which is SS,
so their hold at FF is '-'. Overflow is not in the reports and is always
'-'. The router's marker count comes from the stage's DRC report after
detailed routing.

Without --stage, every stage report present is read in flow order, and the
stages without one are named on stderr. The ECO reports (8_1_eco_*.rpt)
have another format and are not read.

The script exits 1 on a report that it cannot read whole: a missing file or
section, a line that it does not know in the summary, or a path that stops
before its slack. A truncated report is kept as the bad case:

    scripts/run_rows.py bad_case 0000000 --level hase_lane \\
        --report tests/cases/run_rows_bad.rpt      # must exit 1

Append the rows with '>> runs/runs.csv' once the run has its record.
"""
import argparse
import os
import re
import sys

STAGES = ["floorplan", "pdn", "scan", "place_global", "place_detail", "cts",
          "route_global", "route_detail", "fill", "final"]
DRC_REPORTS = {"route_detail": "8_route_drc.rpt", "final": "10_final_drc.rpt"}

# Slack tables hold 0.1 ps, so a path slack may differ from its table by half of that.
ROUNDING_PS = 0.051

# ----------------------------------------------------------------------------
# Summary lines
# ----------------------------------------------------------------------------
NUMBER = r"(-?\d+(?:\.\d+)?)"
TITLE = re.compile(r"^==== (\d+)_(\w+)$")
CELLS = re.compile(r"^cells (\d+)  flops \d+  scan flops \d+  buffers \d+  macros \d+  "
                   r"partitions \d+  taps \d+  fillers \d+$")
AREA = re.compile(r"^Design area " + NUMBER + r" um\^2 " + NUMBER + r"% utilization\.$")
CORNER = re.compile(r"^---- (\w+) (setup|hold)$")
TABLE_HEAD = re.compile(r"^clock\s+worst \(ps\)\s+WNS \(ps\)\s+TNS \(ps\)\s+failing\s+endpoints$")
CLOCK_ROW = re.compile(r"^(\S+)\s+" + NUMBER + r"\s+" + NUMBER + r"\s+" + NUMBER + r"\s+(\d+)\s+(\d+)$")
EMPTY_ROW = re.compile(r"^(\S+)\s+-\s+-\s+-\s+0\s+0$")
TOTAL = re.compile(r"^(tns max|wns max|worst slack max|worst slack min) " + NUMBER + "$")
NOTE = re.compile(r"^\[INFO [A-Z]+-\d+\] ")

# ----------------------------------------------------------------------------
# Path lines
# ----------------------------------------------------------------------------
STARTPOINT = re.compile(r"^Startpoint: ")
PATH_GROUP = re.compile(r"^Path Group: (\S+)$")
PATH_TYPE = re.compile(r"^Path Type: (max|min)$")
PATH_CORNER = re.compile(r"^Corner: (\w+)$")
PATH_SLACK = re.compile(r"^\s*" + NUMBER + r"\s+slack \((MET|VIOLATED)\)$")
NO_PATHS = re.compile(r"^No paths found\.$")


class ReportError(Exception):
    pass


def fail(path, number, message):
    raise ReportError(f"{path}:{number}: {message}" if number else f"{path}: {message}")


def read_summary(path, lines):
    summary = {"tables": {}, "totals": {}}
    table = None
    number = 0
    for number, line in enumerate(lines, 1):
        if STARTPOINT.match(line) or NO_PATHS.match(line):
            return summary, number - 1
        if not line.strip():
            continue

        # A session's notes can land in the middle of a table, and only
        # notes are let through.
        if NOTE.match(line):
            print(f"run_rows: {path}:{number}: note: {line}", file=sys.stderr)
        elif match := TITLE.match(line):
            if number != 1:
                fail(path, number, "second stage title")
            summary["stage"] = match.group(2)
        elif match := CELLS.match(line):
            summary["cells"] = int(match.group(1))
        elif match := AREA.match(line):
            summary["area"] = float(match.group(1))
        elif match := CORNER.match(line):
            table = (match.group(1), match.group(2))
            if table in summary["tables"] or (None, "setup") in summary["tables"]:
                fail(path, number, f"second {table[0]} {table[1]} table")
            summary["tables"][table] = None
        elif TABLE_HEAD.match(line):
            if not summary["tables"]:
                table = (None, "setup")
                summary["tables"][table] = None
            if table is None or summary["tables"][table] is not None:
                fail(path, number, "slack table without its corner")
            summary["tables"][table] = {}
        elif (match := CLOCK_ROW.match(line)) or (match := EMPTY_ROW.match(line)):
            if table is None or summary["tables"].get(table) is None:
                fail(path, number, "clock row outside a slack table")
            rows = summary["tables"][table]
            if match.re is EMPTY_ROW:
                rows[match.group(1)] = None
            else:
                rows[match.group(1)] = (float(match.group(2)), float(match.group(4)))
        elif match := TOTAL.match(line):
            summary["totals"][match.group(1)] = float(match.group(2))
            table = None
        else:
            fail(path, number, f"unknown line: {line.rstrip()}")
    return summary, number


def read_paths(path, lines, offset):
    paths = []
    current = None
    number = offset
    for number, line in enumerate(lines[offset:], offset + 1):
        if STARTPOINT.match(line):
            if current is not None:
                fail(path, number, "path without a slack line")
            current = {"group": None, "type": None, "corner": None, "line": number}
        elif NO_PATHS.match(line):
            if current is not None:
                fail(path, number, "path without a slack line")
            paths.append(None)
        elif current is None:
            if line.strip():
                fail(path, number, f"line outside a path: {line.rstrip()}")
        elif match := PATH_GROUP.match(line):
            current["group"] = match.group(1)
        elif match := PATH_TYPE.match(line):
            current["type"] = match.group(1)
        elif match := PATH_CORNER.match(line):
            current["corner"] = match.group(1)
        elif match := PATH_SLACK.match(line):
            if current["group"] is None or current["type"] is None:
                fail(path, current["line"], "path without its group or type")
            current["slack"] = float(match.group(1))
            paths.append(current)
            current = None
    if current is not None:
        fail(path, number, "report ends inside a path")
    return paths


def worst(path, summary, corner, check):
    rows = summary["tables"].get((corner, check))
    if rows is None:
        return None
    figures = [row for row in rows.values() if row is not None]
    if not figures:
        fail(path, 0, f"no clock has a figure in the {corner} {check} table")
    return min(slack for slack, _ in figures), sum(total for _, total in figures)


def read_report(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise ReportError(f"{path}: {error.strerror}")
    if not lines:
        fail(path, 0, "empty report")

    summary, end = read_summary(path, lines)
    for key, name in (("stage", "stage title"), ("cells", "cell count"), ("area", "design area")):
        if key not in summary:
            fail(path, 0, f"no {name}")
    for name in ("tns max", "wns max", "worst slack max", "worst slack min"):
        if name not in summary["totals"]:
            fail(path, 0, f"no '{name}' line")
    tables = summary["tables"]
    if not tables or any(rows is None for rows in tables.values()):
        fail(path, 0, "a slack table is missing or empty")

    # One table means a single-corner session, which is always SS.
    corners = sorted({corner for corner, _ in tables})
    if corners == [None]:
        clocks = tables[(None, "setup")]
        setup_corner = None
        hold = None
    else:
        for corner in corners:
            for check in ("setup", "hold"):
                if (corner, check) not in tables:
                    fail(path, 0, f"no {corner} {check} table")
        if "SS" not in corners:
            fail(path, 0, "no SS tables")
        clocks = tables[("SS", "setup")]
        setup_corner = "SS"
        hold = worst(path, summary, "FF", "hold") if "FF" in corners else None
        for table, rows in tables.items():
            if rows.keys() != clocks.keys():
                fail(path, 0, f"the {table[0]} {table[1]} table has other clocks")
    setup = worst(path, summary, setup_corner, "setup")

    # The worst setup path of each clock, then its worst hold path. A
    # recovery or removal path, which a stage reports in the group
    # 'asynchronous' where a reset synchronizer's clear comes from a
    # register, stands beside them and is not in the clock tables.
    paths = [entry for entry in read_paths(path, lines, end)
             if entry is None or entry["group"] != "asynchronous"]
    timed = [clock for clock, figures in clocks.items() if figures is not None]
    empty = len(clocks) - len(timed)
    if paths.count(None) != 2 * empty or len(paths) != 2 * len(clocks):
        fail(path, 0, f"{len(paths)} paths for {len(clocks)} clocks, expected {2 * len(clocks)}")
    found = {}
    for entry in paths:
        if entry is None:
            continue
        key = (entry["group"], entry["type"])
        if entry["group"] not in timed or key in found:
            fail(path, entry["line"], f"unexpected {entry['type']} path of {entry['group']}")
        found[key] = entry
        check = "setup" if entry["type"] == "max" else "hold"
        rows = tables.get((entry["corner"] or setup_corner, check))
        if rows is not None and abs(entry["slack"] - rows[entry["group"]][0]) > ROUNDING_PS:
            fail(path, entry["line"], f"path slack {entry['slack']} ps against "
                 f"{rows[entry['group']][0]} ps in the table")

    return {"stage": summary["stage"], "setup": setup, "hold": hold,
            "area": summary["area"], "cells": summary["cells"]}


def count_markers(path):
    try:
        with open(path) as handle:
            return sum(1 for line in handle if line.startswith("violation type:"))
    except OSError as error:
        raise ReportError(f"{path}: {error.strerror}")


def ns(picoseconds):
    return f"{picoseconds / 1000:.4f}"


def row(args, report, directory):
    setup_worst, setup_total = report["setup"]
    hold = ns(report["hold"][0]) if report["hold"] else "-"
    drc = "-"
    if report["stage"] in DRC_REPORTS:
        drc = str(count_markers(os.path.join(directory, DRC_REPORTS[report["stage"]])))
    return ",".join([args.run, args.level, report["stage"], ns(setup_worst), ns(setup_total), hold,
                     "-", drc, f"{report['area']:.0f}", str(report["cells"]), args.commit])


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0],
                                     epilog=__doc__.split("\n", 2)[2],
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("run", help="run name, as that of its record in runs/")
    parser.add_argument("commit", help="commit that the run was made at")
    parser.add_argument("--level", required=True, choices=["hase_lane", "hase_gbx"])
    parser.add_argument("--reports", help="report folder (default build/LEVEL/reports)")
    parser.add_argument("--stage", action="append", choices=STAGES, help="stage to read (repeatable)")
    parser.add_argument("--report", action="append", help="one stage report, read alone (repeatable)")
    args = parser.parse_args()

    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    directory = args.reports or os.path.join(root, "build", args.level, "reports")
    if args.report:
        files = [(None, name) for name in args.report]
    else:
        files = [(stage, os.path.join(directory, f"{STAGES.index(stage) + 1}_{stage}.rpt"))
                 for stage in args.stage or STAGES]
        if not args.stage:
            present = [(stage, name) for stage, name in files if os.path.isfile(name)]
            missing = [stage for stage, name in files if not os.path.isfile(name)]
            if not present:
                print(f"run_rows: no stage report in {directory}", file=sys.stderr)
                return 1
            if missing:
                print(f"run_rows: no report for {', '.join(missing)}", file=sys.stderr)
            files = present

    rows = []
    try:
        for stage, name in files:
            report = read_report(name)
            if stage is not None and report["stage"] != stage:
                fail(name, 1, f"titled {report['stage']}, expected {stage}")
            rows.append(row(args, report, os.path.dirname(name)))
    except ReportError as error:
        print(f"run_rows: {error}", file=sys.stderr)
        return 1
    print("\n".join(rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
