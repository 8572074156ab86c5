#!/usr/bin/env python3
# ============================================================================
# speed_clocks.py : clock periods of a grade, and its design descriptions
# ============================================================================
"""Read a grade's clock periods and write its design descriptions.

The periods stand in the grade's clocks.tcl as 'set NAME_period PS' lines.
Every other line must be blank or a comment, so that a period written any
other way stops the caller instead of being missed.

  speed_clocks.py CLOCKS --get host_period_ns
  speed_clocks.py CLOCKS --design IN.json --out OUT.json --sdc-dir DIR --settings-dir DIR
  speed_clocks.py --design IN.json --out OUT.json --sdc-dir DIR --settings-dir DIR

Without a clocks file the design keeps its own periods, and only its
constraints and settings are named anew.
"""
import argparse
import json
import re
import sys

PORT_PERIODS = {"clk_host": "host", "clk_line": "line", "clk_axi": "axi"}
LINE = re.compile(r"^set\s+(\w+)_period\s+(\d+(?:\.\d+)?)\s*$")


def read_periods(path):
    periods = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            match = LINE.match(text)
            if not match:
                sys.exit(f"speed clocks: FAIL, {path}:{number} is not a period: {text}")
            periods[match.group(1)] = float(match.group(2))
    for name in list(PORT_PERIODS.values()) + ["shift"]:
        if name not in periods:
            sys.exit(f"speed clocks: FAIL, {path} gives no {name}_period")
    return periods


def grade_design(design, periods, sdc_dir, settings_dir):
    for clock in design["clocks"] if periods is not None else []:
        name = PORT_PERIODS.get(clock["port"])
        if name is None:
            sys.exit(f"speed clocks: FAIL, no period for clock {clock['port']}")
        period_ns = round(periods[name] / 1000.0, 4)
        clock["period_ns"] = period_ns
        clock["target_ns"] = period_ns
    flow = design.get("flow") or {}
    level = design["top"]
    flow["config"] = f"{settings_dir}/{level}/settings.tcl"
    flow["sdc"] = [f"{sdc_dir}/{level}_func.sdc"]
    design["flow"] = flow
    return design


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("clocks", nargs="?")
    parser.add_argument("--get", help="one figure, NAME_period_ns or NAME_period_ps")
    parser.add_argument("--design")
    parser.add_argument("--out")
    parser.add_argument("--sdc-dir")
    parser.add_argument("--settings-dir")
    args = parser.parse_args()

    periods = read_periods(args.clocks) if args.clocks else None
    if args.get:
        if periods is None:
            sys.exit("speed clocks: FAIL, --get needs a clocks file")
        match = re.fullmatch(r"(\w+)_period_(ns|ps)", args.get)
        if not match or match.group(1) not in periods:
            sys.exit(f"speed clocks: FAIL, {args.clocks} gives no {args.get}")
        value = periods[match.group(1)]
        print(f"{value / 1000.0:.4f}" if match.group(2) == "ns" else f"{value:.1f}")
        return
    if not (args.design and args.out and args.sdc_dir and args.settings_dir):
        sys.exit("speed clocks: FAIL, --design needs --out, --sdc-dir and --settings-dir")
    with open(args.design) as handle:
        design = json.load(handle)
    design = grade_design(design, periods, args.sdc_dir, args.settings_dir)
    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
