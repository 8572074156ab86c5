#!/usr/bin/env python3
# ============================================================================
# flat_timing.py : judge and summary of the flat timing runs
# ============================================================================
"""Judge the flat timing runs of the top with its partitions, and sum them up."""
import argparse
import collections
import hashlib
import os
import re
import sys

EXCEPTION_COMMANDS = ("set_max_delay", "set_min_delay", "set_false_path",
                      "set_multicycle_path", "set_disable_timing", "set_case_analysis")

NUMBER = r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"
LINE_FORMS = {
    "run": re.compile(r"run (\S+) (\S+)$"),
    "input": re.compile(r"input (\S+) (\S+)$"),
    "missing": re.compile(r"missing (\S+) (\S+)$"),
    "library": re.compile(r"library (\S+)$"),
    "unlinked": re.compile(r"unlinked (\S+) (\S+)$"),
    "link": re.compile(r"link leaf (\d+) physical (\d+) unlinked (\d+)$"),
    "partition": re.compile(r"partition (\S+) (linked|absent|box(?: \S+)?)$"),
    "unmatched": re.compile(r"unmatched (\S+) (\S+) (.+)$"),
    "exception": re.compile(r"exception (\S+) (kept|dropped) (\S+)(.*)$"),
    "clock": re.compile(rf"clock (\S+) ({NUMBER}) (propagated|ideal) (\S+)$"),
    "annotation": re.compile(r"annotation unannotated (\d+) partial (\d+) dangling (\d+) loaded (\d+)$"),
    "unannotated": re.compile(r"unannotated (\S+) loads (\d+)$"),
    "slack": re.compile(rf"slack (setup|hold) (total|clock|part) (\S+) ({NUMBER}) ({NUMBER}) ({NUMBER}) (\d+) (\d+)$"),
    "port": re.compile(rf"port (\S+) (\S+) (?:(clock)|(in|out) (setup|hold) (?:(untimed)|({NUMBER}) (\S+) (\S+)))$"),
    "arrival": re.compile(rf"arrival (\S+) (\S+) ({NUMBER}) (\d+)$"),
    "end": re.compile(r"end$"),
}

WARNING = re.compile(r"^\[WARNING (\S+)\]")


class Run:
    """What one timing session reported, and the faults found in it."""

    def __init__(self, folder):
        self.folder = folder
        self.name = os.path.basename(os.path.normpath(folder))
        self.mode = "?"
        self.corner = "?"
        self.faults = []
        self.inputs = {}
        self.link = None
        self.partitions = {}
        self.exceptions = collections.defaultdict(list)
        self.clocks = []
        self.annotation = None
        self.unannotated = []
        self.slack = {}
        self.ports = []
        self.clock_ports = set()
        self.arrivals = []
        self.warnings = collections.Counter()
        self.complete = False

    def fail(self, text):
        self.faults.append(text)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def count_exceptions(path):
    """Exception and case-analysis commands in an SDC and the files it
    sources, one a line. The sign-off command's SDC procedures hold none."""
    count = 0
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in EXCEPTION_COMMANDS:
                count += 1
            elif words[0] == "source" and len(words) == 2:
                source = re.sub(r"\$(?:::)?env\((\w+)\)", lambda match: os.environ.get(match.group(1), ""), words[1])
                if not source.startswith("/opt/signoff/"):
                    count += count_exceptions(source)
    return count


def read_status(run):
    path = os.path.join(run.folder, "status")
    if not os.path.exists(path):
        run.fail("the timing session left no exit status")
        return
    text = open(path).read().strip()
    if text != "0":
        run.fail(f"the timing session ended with status {text or 'unknown'}")


def read_log(run):
    path = os.path.join(run.folder, "flat.log")
    if not os.path.exists(path):
        run.fail("the timing session left no log")
        return
    spefs = [value for key, value in run.inputs.items() if key.endswith("_spef")]
    errors = []
    with open(path, errors="replace") as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("[ERROR") or line.startswith("Error:"):
                errors.append(line)
                continue
            match = WARNING.match(line)
            if not match:
                continue
            run.warnings[match.group(1)] += 1
            if any(spef in line for spef in spefs):
                errors.append(line)
    for line in errors[:5]:
        run.fail(f"log: {line}")
    if len(errors) > 5:
        run.fail(f"log: {len(errors) - 5} more errors")


def read_report(run):
    path = os.path.join(run.folder, "flat.rpt")
    if not os.path.exists(path):
        run.fail("the timing session wrote no report")
        return
    lines = open(path).read().splitlines()
    for number, line in enumerate(lines, 1):
        keyword = line.split(" ", 1)[0]
        form = LINE_FORMS.get(keyword)
        match = form.match(line) if form else None
        if not match:
            run.fail(f"unparsed report line {number}: {line}")
            continue
        if run.complete:
            run.fail(f"report line {number} follows the end: {line}")
        take_line(run, keyword, match)
    if not run.complete:
        run.fail("the report ends before its last line, so the session stopped early")


def take_line(run, keyword, match):
    groups = match.groups()
    if keyword == "run":
        run.mode, run.corner = groups
    elif keyword == "input":
        run.inputs[groups[0]] = groups[1]
    elif keyword == "missing":
        run.fail(f"missing input {groups[0]}: {groups[1]}")
    elif keyword == "unlinked":
        run.fail(f"unlinked instance {groups[0]} of {groups[1]}")
    elif keyword == "link":
        run.link = tuple(int(value) for value in groups)
    elif keyword == "partition":
        run.partitions[groups[0]] = groups[1]
        if groups[1] != "linked":
            run.fail(f"partition {groups[0]} is not linked to its netlist ({groups[1]})")
    elif keyword == "unmatched":
        run.fail(f"{groups[0]}: {groups[1]} matches nothing: {groups[2]}")
    elif keyword == "exception":
        run.exceptions[groups[0]].append((groups[1], groups[2] + groups[3]))
    elif keyword == "clock":
        run.clocks.append((groups[0], float(groups[1]), groups[3]))
        if "/" in groups[3]:
            run.fail(f"clock {groups[0]} is created inside the hierarchy at {groups[3]}")
        if groups[2] != "propagated":
            run.fail(f"clock {groups[0]} is ideal, not propagated through the trees")
    elif keyword == "annotation":
        run.annotation = tuple(int(value) for value in groups)
    elif keyword == "unannotated":
        run.unannotated.append((groups[0], int(groups[1])))
    elif keyword == "slack":
        check, kind, key = groups[:3]
        worst, wns, tns = (float(value) for value in groups[3:6])
        failing, count = int(groups[6]), int(groups[7])
        run.slack[(check, kind, key)] = (worst, wns, tns, failing, count)
    elif keyword == "port":
        instance, port, clock, direction, check, untimed, slack, start, end = groups
        if clock:
            run.clock_ports.add((instance, port))
        elif untimed:
            run.ports.append((instance, port, direction, check, None, None, None))
        else:
            run.ports.append((instance, port, direction, check, float(slack), start, end))
    elif keyword == "arrival":
        run.arrivals.append((groups[0], groups[1], float(groups[2]), int(groups[3])))
    elif keyword == "end":
        run.complete = True


def judge(run, instances, unannotated_limit):
    if not run.complete:
        return

    # partitions
    for instance in instances:
        if instance not in run.partitions:
            run.fail(f"partition {instance} is not in the report")
    if run.link is None:
        run.fail("no link count")

    # partition exceptions, the same under every instance and all of them
    sdc = run.inputs.get("partition_sdc")
    try:
        expected = count_exceptions(sdc)
    except (OSError, TypeError):
        expected = None
        run.fail(f"the partition's constraints {sdc} can't be read to count their exceptions")
    reference = None
    for instance in instances:
        entries = run.exceptions.get(instance, [])
        kept = [entry for entry in entries if entry[0] == "kept"]
        applied = [entry for entry in entries if entry[0] == "kept" or entry[1].startswith("set_case_analysis")]
        if expected is not None and len(applied) != expected:
            run.fail(f"{instance}: {len(applied)} of the partition's {expected} exceptions reached the flat design")
        if reference is None:
            reference = entries
        elif entries != reference:
            run.fail(f"{instance}: its translated exceptions differ from those of {instances[0]}")
        if any("objects:0" in entry[1] for entry in kept):
            run.fail(f"{instance}: an exception names no object")

    # clocks
    if not run.clocks:
        run.fail("no clock is defined")

    # parasitics
    if run.annotation is None:
        run.fail("no parasitics count")
    else:
        unannotated, partial, dangling, loaded = run.annotation
        if partial:
            run.fail(f"{partial} drivers are only partly annotated")
        if loaded > unannotated_limit:
            run.fail(f"{loaded} drivers with loads have no parasitics (at most {unannotated_limit} allowed)")

    # endpoint slack, and the breakdowns adding up to the total
    for check in ("setup", "hold"):
        total = run.slack.get((check, "total", "all"))
        if total is None:
            run.fail(f"no {check} total")
            continue
        worst, wns, tns, failing, count = total
        if worst < 0 or failing:
            run.fail(f"{check} slack {worst:.2f} ps, TNS {tns:.2f} ps, {failing} failing endpoints")
        for kind in ("clock", "part"):
            counted = sum(value[4] for key, value in run.slack.items() if key[0] == check and key[1] == kind)
            if counted != count:
                run.fail(f"{check}: {counted} endpoints by {kind} against {count} in all")

    # partition ports
    for instance in instances:
        if not any(port[0] == instance for port in run.ports):
            run.fail(f"{instance}: no port path reported")
    for instance, port, direction, check, slack, start, end in run.ports:
        if slack is not None and slack < 0:
            run.fail(f"{check} through {instance}/{port} ({direction}): {slack:.2f} ps from {start} to {end}")


def worst_ports(run, check, count):
    timed = [port for port in run.ports if port[3] == check and port[4] is not None]
    return sorted(timed, key=lambda port: port[4])[:count]


def summary_lines(runs, worst_count):
    lines = ["Flat timing of the top with its partitions", ""]

    lines.append("1 Endpoint slack (ps)")
    lines.append("")
    header = f"{'mode':<6} {'corner':<6} {'check':<6} {'worst':>9} {'WNS':>9} {'TNS':>10} {'failing':>8} {'endpoints':>10}"
    lines.append(header)
    lines.append("-" * len(header))
    for run in runs:
        for check in ("setup", "hold"):
            value = run.slack.get((check, "total", "all"))
            if value is None:
                lines.append(f"{run.mode:<6} {run.corner:<6} {check:<6} {'not timed':>9}")
                continue
            worst, wns, tns, failing, count = value
            lines.append(f"{run.mode:<6} {run.corner:<6} {check:<6} {worst:9.2f} {wns:9.2f} {tns:10.2f} {failing:8d} {count:10d}")
    lines.append("")

    lines.append("2 Worst path to each endpoint by where it starts and ends (ps)")
    lines.append("")
    for run in runs:
        parts = sorted({key[2] for key in run.slack if key[1] == "part"})
        if not parts:
            continue
        lines.append(f"{run.mode} {run.corner}")
        header = f"  {'start>end':<22} {'setup':>9} {'hold':>9} {'endpoints':>10}"
        lines.append(header)
        for part in parts:
            setup = run.slack.get(("setup", "part", part))
            hold = run.slack.get(("hold", "part", part))
            setup_text = f"{setup[0]:9.2f}" if setup else f"{'-':>9}"
            hold_text = f"{hold[0]:9.2f}" if hold else f"{'-':>9}"
            count = setup[4] if setup else hold[4]
            lines.append(f"  {part:<22} {setup_text} {hold_text} {count:10d}")
        lines.append("")

    lines.append(f"3 Worst partition port paths (ps), {worst_count} for each check")
    lines.append("")
    for run in runs:
        lines.append(f"{run.mode} {run.corner}")
        for check in ("setup", "hold"):
            for instance, port, direction, _, slack, start, end in worst_ports(run, check, worst_count):
                lines.append(f"  {check:<5} {slack:8.2f}  {instance}/{port} ({direction})  {start} -> {end}")
        untimed = sorted({f"{port[0]}/{port[1]}" for port in run.ports if port[4] is None})
        timed = len({(port[0], port[1]) for port in run.ports if port[4] is not None})
        lines.append(f"  ports timed {timed}, clock ports {len(run.clock_ports)}, "
                     f"without a data path {len(untimed)}{': ' + ' '.join(untimed) if untimed else ''}")
        lines.append("")

    lines.append("4 Mean clock arrival at registers (ps)")
    lines.append("")
    for run in runs:
        if not run.arrivals:
            continue
        lines.append(f"{run.mode} {run.corner}")
        top = {clock: mean for clock, part, mean, _ in run.arrivals if part == "top"}
        for clock, part, mean, count in run.arrivals:
            offset = f"{mean - top[clock]:+8.2f}" if part != "top" and clock in top else f"{'':>8}"
            lines.append(f"  {clock:<9} {part:<8} {mean:9.2f} {offset} {count:7d} registers")
        lines.append("")

    lines.append("5 Inputs, parasitics and messages")
    lines.append("")
    for run in runs:
        lines.append(f"{run.mode} {run.corner}")
        for name, path in sorted(run.inputs.items()):
            digest = sha256(path)[:16] if os.path.exists(path) else "absent"
            lines.append(f"  {name:<18} {digest}  {path}")
        if run.link:
            lines.append(f"  leaf cells {run.link[0]}, fill and tap boxes {run.link[1]}, unlinked {run.link[2]}")
        if run.annotation:
            unannotated, partial, dangling, loaded = run.annotation
            lines.append(f"  drivers without parasitics {unannotated} (no load {dangling}, with loads {loaded}), "
                         f"partly annotated {partial}")
        for pin, loads in run.unannotated:
            lines.append(f"    {pin} drives {loads} loads without parasitics")
        kept = sum(1 for entry in run.exceptions.get(next(iter(run.exceptions), ""), []) if entry[0] == "kept")
        lines.append(f"  partition exceptions applied under each instance {kept}")
        if run.warnings:
            lines.append("  warnings " + ", ".join(f"{code} x{count}" for code, count in sorted(run.warnings.items())))
        lines.append("")

    lines.append("6 Verdict")
    lines.append("")
    for run in runs:
        if run.faults:
            for fault in run.faults:
                lines.append(f"FAIL {run.mode} {run.corner}: {fault}")
        else:
            lines.append(f"PASS {run.mode} {run.corner}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", action="append", required=True, help="folder of one timing session")
    parser.add_argument("--instances", nargs="+", required=True, help="partition instances")
    parser.add_argument("--unannotated-limit", type=int, default=0,
                        help="drivers with loads that may lack parasitics")
    parser.add_argument("--worst", type=int, default=5, help="port paths listed for each check")
    parser.add_argument("--summary", required=True, help="summary file")
    arguments = parser.parse_args()

    runs = []
    for folder in arguments.run:
        run = Run(folder)
        read_status(run)
        read_report(run)
        read_log(run)
        judge(run, arguments.instances, arguments.unannotated_limit)
        runs.append(run)

    lines = summary_lines(runs, arguments.worst)
    os.makedirs(os.path.dirname(os.path.abspath(arguments.summary)), exist_ok=True)
    with open(arguments.summary, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    failed = [run for run in runs if run.faults]
    print(f"flat timing {'failed' if failed else 'passed'}: {len(runs) - len(failed)} of {len(runs)} runs clean")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
