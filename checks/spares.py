#!/usr/bin/env python3
# ============================================================================
# spares.py : spare groups of a routed level against the plan
# ============================================================================
import argparse
import math
import re
import sys

from spare_settings import read_settings, lef_sizes, read_def, farthest, reach_of

CLOCK_KEEP_OUT = 13
SHARE_RANGE = (0.01, 0.03)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", default="flow/spares.tsv")
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--partition", action="append", default=[], help="master of a hardened partition")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    mix = settings["mix"].get(args.level)
    if not mix:
        sys.exit(f"spares: FAIL, no mix for {args.level} in {args.settings}")
    prefix = settings["prefix"]
    sizes, pins = lef_sizes(args.lef)
    with open(args.def_file) as handle:
        text = handle.read()
    layout = read_def(args.def_file, sizes, text=text)
    faults = []
    results = []

    def judge(name, problems, summary):
        if problems:
            faults.extend(problems)
            results.append(f"FAIL {name}: {problems[0]}" + (f" (and {len(problems) - 1} more)" if len(problems) > 1 else ""))
        else:
            results.append(f"PASS {name}: {summary}")

    # ------------------------------------------------------------------------
    # Groups and their mix
    # ------------------------------------------------------------------------
    cells = {cell["name"]: cell for cell in layout["cells"]}
    spare_names = [name for name in cells if name.startswith(prefix)]
    pattern = re.compile(re.escape(prefix) + r"g(\d+)_(?:(tie)(\d+)|([A-Za-z0-9]+)_(\d+))$")
    groups = {}
    problems = []
    for name in spare_names:
        match = pattern.match(name)
        if not match:
            problems.append(f"{name} does not follow the naming of the plan")
            continue
        group = groups.setdefault(int(match.group(1)), {"spares": [], "ties": []})
        master = cells[name]["master"]
        if match.group(2):
            if master != settings["tie_cell"]:
                problems.append(f"{name} is a {master}, not a tie cell")
            group["ties"].append(name)
        else:
            if master.split("_")[0] != match.group(4):
                problems.append(f"{name} is a {master}")
            group["spares"].append(name)
    for index, group in sorted(groups.items()):
        counts = {}
        for name in group["spares"]:
            counts[cells[name]["master"]] = counts.get(cells[name]["master"], 0) + 1
        if counts != mix:
            missing = {m: n - counts.get(m, 0) for m, n in mix.items() if counts.get(m, 0) != n}
            extra = {m: n for m, n in counts.items() if m not in mix}
            problems.append(f"group {index} differs from the mix: short {missing or 'nothing'}, extra {extra or 'nothing'}")
        inputs = sum(1 for name in group["spares"] for pin, way in pins[cells[name]["master"]].items() if way == "INPUT")
        if len(group["ties"]) != math.ceil(inputs / settings["tie_fanout"]):
            problems.append(f"group {index} has {len(group['ties'])} tie cells for {inputs} inputs")
    if not groups:
        problems.append("the layout holds no spare group")
    judge("mix", problems, f"{len(groups)} groups of {sum(mix.values())} spares, "
          + ", ".join(f"{m.split('_')[0]} x{n}" for m, n in mix.items()))

    # ------------------------------------------------------------------------
    # Ties, outputs and nets
    # ------------------------------------------------------------------------
    group_of = {}
    for index, group in groups.items():
        for name in group["spares"] + group["ties"]:
            group_of[name] = index
    on_net = {}
    problems = []
    for net, (use, terms) in layout["uses"].items():
        spare_terms = [(inst, pin) for inst, pin in terms if inst.startswith(prefix)]
        if not spare_terms:
            continue
        others = [(inst, pin) for inst, pin in terms if not inst.startswith(prefix)]
        if others:
            problems.append(f"net {net} joins spares to {others[0][0]}/{others[0][1]}")
        if use == "CLOCK":
            problems.append(f"net {net} is a clock net with a spare on it")
        drivers = [(inst, pin) for inst, pin in spare_terms
                   if pins.get(cells[inst]["master"], {}).get(pin) == "OUTPUT"]
        for inst, pin in drivers:
            if inst not in groups.get(group_of.get(inst), {"ties": []})["ties"]:
                problems.append(f"the output {inst}/{pin} is connected to {net}")
        ties = [inst for inst, pin in drivers if cells[inst]["master"] == settings["tie_cell"]]
        if len(ties) != 1:
            problems.append(f"net {net} has {len(ties)} tie cells")
            continue
        loads = [(inst, pin) for inst, pin in spare_terms if (inst, pin) not in drivers]
        if len(loads) > settings["tie_fanout"]:
            problems.append(f"net {net} ties {len(loads)} inputs, more than {settings['tie_fanout']}")
        for inst, pin in loads:
            if group_of.get(inst) != group_of.get(ties[0]):
                problems.append(f"{inst}/{pin} is tied by another group's cell {ties[0]}")
            on_net[(inst, pin)] = net
    for index, group in groups.items():
        for name in group["spares"]:
            for pin, way in pins[cells[name]["master"]].items():
                if way == "INPUT" and (name, pin) not in on_net:
                    problems.append(f"the input {name}/{pin} is open")
    judge("ties", problems, f"{len(on_net)} inputs tied low by their own group, at most {settings['tie_fanout']} a tie cell; "
          "no output, released net or clock net is connected")

    # ------------------------------------------------------------------------
    # Places
    # ------------------------------------------------------------------------
    problems = []
    blocked = [(cell["name"], cell["box"]) for cell in layout["cells"] if cell["master"] in args.partition]
    region_start = text.find("\nREGIONS")
    if region_start >= 0:
        region_text = text[region_start:text.index("END REGIONS", region_start)]
        units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        for match in re.finditer(r"^\s*- (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", region_text, re.M):
            blocked.append((f"region {match.group(1)}", tuple(int(match.group(i)) / units for i in range(2, 6))))
    site = 0.054
    drivers = set()
    for net, (use, terms) in layout["uses"].items():
        if use == "CLOCK":
            for inst, pin in terms:
                if inst in cells and pins.get(cells[inst]["master"], {}).get(pin) == "OUTPUT":
                    drivers.add(inst)
    for inst in drivers:
        x0, y0, x1, y1 = cells[inst]["box"]
        blocked.append((f"the keep-out of clock driver {inst}", (x0 - CLOCK_KEEP_OUT * site, y0, x1 + CLOCK_KEEP_OUT * site, y1)))
    for name in spare_names:
        x0, y0, x1, y1 = cells[name]["box"]
        for what, (a0, b0, a1, b1) in blocked:
            if x0 < a1 - 1e-6 and x1 > a0 + 1e-6 and y0 < b1 - 1e-6 and y1 > b0 + 1e-6:
                problems.append(f"{name} lies inside {what}")
    judge("places", problems, f"no spare inside a partition ({len([b for b in blocked if b[0] in cells and cells[b[0]]['master'] in args.partition])}), "
          f"a region of the floorplan or the keep-out of {len(drivers)} clock drivers")

    # ------------------------------------------------------------------------
    # Reach and share
    # ------------------------------------------------------------------------
    complete = [index for index, group in groups.items()
                if not any(f.startswith(f"group {index} ") for f in faults)]
    corners = [farthest([cells[name]["centre"] for name in groups[index]["spares"]]) for index in complete]
    standard = [cell for cell in layout["cells"] if cell["kind"] == "std" and not cell["name"].startswith(prefix)]
    problems = []
    worst = (0.0, "")
    for cell in standard:
        distance = min((reach_of(corner, cell["centre"]) for corner in corners), default=math.inf)
        if distance > worst[0]:
            worst = (distance, cell["name"])
        if distance > settings["reach_um"]:
            problems.append(f"{cell['name']} is {distance:.2f} um from its nearest complete group")
    judge("reach", problems, f"every one of {len(standard)} standard cells lies within {settings['reach_um']:.0f} um of a "
          f"complete group; the farthest is {worst[1]} at {worst[0]:.2f} um")

    spare_area = sum(cells[name]["area"] for name in spare_names)
    standard_area = sum(cell["area"] for cell in standard)
    share = spare_area / standard_area if standard_area else math.inf
    problems = []
    if not SHARE_RANGE[0] <= share <= SHARE_RANGE[1]:
        problems.append(f"the spares take {100 * share:.2f}% of the standard-cell area")
    judge("share", problems, f"{len(spare_names)} cells, {spare_area:.2f} um2, {100 * share:.2f}% of "
          f"{standard_area:.2f} um2 of standard cells (tap and fill aside)")

    # Distance from each spare flip-flop to the nearest clock driver, for the
    # integration notes
    flops = [name for name in spare_names if cells[name]["master"].startswith("SDF")]
    if flops and drivers:
        distances = sorted(min(abs(cells[f]["centre"][0] - cells[d]["centre"][0]) + abs(cells[f]["centre"][1] - cells[d]["centre"][1])
                               for d in drivers) for f in flops)
        results.append(f"NOTE flip-flops: {len(flops)} spare flip-flops, nearest clock driver at median "
                       f"{distances[len(distances) // 2]:.1f} um, farthest {distances[-1]:.1f} um")

    for line in results:
        print(line)
    if faults:
        print(f"spares: FAIL, {len(faults)} faults on {args.def_file}")
        sys.exit(1)
    print(f"spares: PASS on {args.def_file}")


if __name__ == "__main__":
    main()
