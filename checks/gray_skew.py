#!/usr/bin/env python3
# ============================================================================
# gray_skew.py : judge of the Gray pointer's arrival spread
# ============================================================================
"""Judge the arrival spread of the Gray write pointer's bits at each corner."""
import argparse
import os
import re
import sys

NUMBER = r"-?\d+(?:\.\d+)?"
LINE_FORMS = {
    "run": re.compile(r"run (\S+)$"),
    "input": re.compile(r"input (\S+) (\S+)$"),
    "missing": re.compile(r"missing (\S+) (\S+)$"),
    "library": re.compile(r"library (\S+)$"),
    "clock": re.compile(rf"clock (\S+) ({NUMBER}) (propagated|ideal)$"),
    "annotation": re.compile(r"annotation unannotated (\d+) loaded (\d+)$"),
    "unannotated": re.compile(r"unannotated (\S+) loads (\d+)$"),
    "pointer": re.compile(r"pointer registers (\d+)$"),
    "stage": re.compile(r"stage (\S+) (.+)$"),
    "bit": re.compile(rf"bit (\d+) (\S+) (\S+) (untimed|{NUMBER})$"),
    "path": re.compile(rf"path (\d+) (\S+) (\S+) latency ({NUMBER}) data ({NUMBER})$"),
    "end": re.compile(r"end$"),
}

# latency plus data is rounded apart from the arrival
ROUNDING_PS = 0.02


class Report:
    """One corner's report and the faults found in it."""

    def __init__(self, path):
        self.path = path
        self.corner = None
        self.faults = []
        self.clocks = {}
        self.annotation = None
        self.pointer_registers = None
        self.bits = {}
        self.paths = {}
        self.complete = False

    def fault(self, text):
        self.faults.append(text)

    def read(self):
        if not os.path.isfile(self.path):
            self.fault(f"report {self.path} is missing")
            return
        with open(self.path) as report:
            lines = report.read().splitlines()
        for number, line in enumerate(lines, 1):
            if self.complete:
                self.fault(f"{self.path}:{number}: text after the end line")
                break
            self.read_line(number, line.strip())
        if not self.complete:
            self.fault(f"{self.path} has no end line, so its session did not finish")

    def read_line(self, number, line):
        for kind, form in LINE_FORMS.items():
            match = form.match(line)
            if match:
                break
        else:
            self.fault(f"{self.path}:{number}: unparsed line: {line}")
            return
        fields = match.groups()

        if kind == "run":
            if self.corner is not None:
                self.fault(f"{self.path}:{number}: a second run line")
            self.corner = fields[0]
        elif kind == "missing":
            self.fault(f"input {fields[0]} ({fields[1]}) is missing")
        elif kind == "clock":
            self.clocks[fields[0]] = (float(fields[1]), fields[2])
        elif kind == "annotation":
            self.annotation = (int(fields[0]), int(fields[1]))
        elif kind == "pointer":
            self.pointer_registers = int(fields[0])
        elif kind == "stage":
            self.fault(f"first stage {fields[0]} not taken: {fields[1]}")
        elif kind == "bit":
            bit = int(fields[0])
            if bit in self.bits:
                self.fault(f"bit {bit} reported twice")
            elif fields[3] == "untimed":
                self.fault(f"bit {bit} has no timed path from {fields[1]} to {fields[2]}")
            else:
                self.bits[bit] = (fields[1], fields[2], float(fields[3]))
        elif kind == "path":
            self.paths[int(fields[0])] = (fields[1], fields[2], float(fields[3]), float(fields[4]))
        elif kind == "end":
            self.complete = True


def judge(report, clock, bits, window):
    """Check one complete report, and give its spread and bound."""
    if clock not in report.clocks:
        report.fault(f"no clock {clock} in the constraints")
        return None
    period = report.clocks[clock][0]
    for name, (_, state) in sorted(report.clocks.items()):
        if state != "propagated":
            report.fault(f"clock {name} is {state}, not propagated")
    if report.annotation is None:
        report.fault("no parasitic annotation line")
    elif report.annotation[1]:
        report.fault(f"{report.annotation[1]} drivers with loads have no extracted wires")
    if report.pointer_registers != bits:
        report.fault(f"{report.pointer_registers} pointer registers, {bits} expected")

    for bit in range(bits):
        if bit not in report.bits:
            report.fault(f"bit {bit} missing")
    for bit in sorted(set(report.bits) - set(range(bits))):
        report.fault(f"bit {bit} is outside the {bits}-bit pointer")
    for bit, (_, _, arrival) in sorted(report.bits.items()):
        if bit not in report.paths:
            report.fault(f"bit {bit} has no path line")
            continue
        start, _, latency, data = report.paths[bit]
        if start != clock:
            report.fault(f"bit {bit} is launched by {start}, not {clock}")
        if abs(latency + data - arrival) > ROUNDING_PS:
            report.fault(f"bit {bit}: arrival {arrival:.2f} ps is not latency {latency:.2f} "
                         f"plus data {data:.2f} ps")

    bound = period - window
    if len(report.bits) < 2:
        return period, bound, None
    arrivals = {bit: entry[2] for bit, entry in report.bits.items()}
    earliest = min(arrivals, key=arrivals.get)
    latest = max(arrivals, key=arrivals.get)
    spread = arrivals[latest] - arrivals[earliest]
    if spread > bound:
        report.fault(f"spread {spread:.2f} ps over the bound {bound:.2f} ps "
                     f"(bit {latest} at {arrivals[latest]:.2f}, bit {earliest} at {arrivals[earliest]:.2f})")
    return period, bound, (spread, earliest, latest)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", action="append", default=[], help="one corner's report")
    parser.add_argument("--corners", nargs="+", required=True, help="corners that must be reported")
    parser.add_argument("--clock", required=True, help="clock that launches the pointer")
    parser.add_argument("--bits", type=int, required=True, help="width of the pointer")
    parser.add_argument("--setup", type=float, required=True, help="setup uncertainty (ps)")
    parser.add_argument("--hold", type=float, required=True, help="hold uncertainty (ps)")
    arguments = parser.parse_args()
    window = arguments.setup + arguments.hold

    faults = []
    reports = {}
    for path in arguments.report:
        report = Report(path)
        report.read()
        if report.corner is None:
            faults += [f"FAIL {path}: {text}" for text in report.faults or ["no run line"]]
        elif report.corner in reports:
            faults.append(f"FAIL {report.corner}: reported twice")
        elif report.corner not in arguments.corners:
            faults.append(f"FAIL {report.corner}: corner not asked for")
        else:
            reports[report.corner] = report

    # ------------------------------------------------------------------------
    # Bits
    # ------------------------------------------------------------------------
    results = {}
    print("Gray write pointer at the first synchronizer stage, arrival from the "
          f"{arguments.clock} edge (ps)")
    print()
    print(f"{'corner':<7}{'bit':>4}  {'launch register':<34}{'capture register':<58}"
          f"{'latency':>9}{'data':>9}{'arrival':>9}")
    for corner in arguments.corners:
        report = reports.get(corner)
        if report is None:
            faults.append(f"FAIL {corner}: no report")
            continue
        if report.complete and not report.faults:
            results[corner] = judge(report, arguments.clock, arguments.bits, window)
        for bit, (launch, capture, arrival) in sorted(report.bits.items()):
            latency, data = report.paths.get(bit, (None, None, None, None))[2:]
            latency_text = "-" if latency is None else f"{latency:.2f}"
            data_text = "-" if data is None else f"{data:.2f}"
            print(f"{corner:<7}{bit:>4}  {launch:<34}{capture:<58}"
                  f"{latency_text:>9}{data_text:>9}{arrival:>9.2f}")
        faults += [f"FAIL {corner}: {text}" for text in report.faults]

    # ------------------------------------------------------------------------
    # Spread against the bound
    # ------------------------------------------------------------------------
    print()
    print(f"Bound: the {arguments.clock} period less {arguments.setup:g} ps setup and "
          f"{arguments.hold:g} ps hold uncertainty")
    print()
    print(f"{'corner':<7}{'period':>9}{'bound':>9}{'earliest':>14}{'latest':>14}{'spread':>9}{'margin':>9}")
    for corner in arguments.corners:
        result = results.get(corner)
        if result is None or result[2] is None:
            print(f"{corner:<7}{'-':>9}{'-':>9}{'-':>14}{'-':>14}{'-':>9}{'-':>9}")
            continue
        period, bound, (spread, earliest, latest) = result
        arrivals = {bit: entry[2] for bit, entry in reports[corner].bits.items()}
        earliest_text = f"{arrivals[earliest]:.2f} b{earliest}"
        latest_text = f"{arrivals[latest]:.2f} b{latest}"
        print(f"{corner:<7}{period:>9.2f}{bound:>9.2f}{earliest_text:>14}{latest_text:>14}"
              f"{spread:>9.2f}{bound - spread:>9.2f}")

    print()
    for line in faults:
        print(line)
    if faults:
        print(f"gray-skew: FAIL, {len(faults)} fault{'' if len(faults) == 1 else 's'}")
        return 1
    print(f"gray-skew: PASS, spread within the bound at {', '.join(arguments.corners)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
