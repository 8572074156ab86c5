#!/usr/bin/env python3
# ============================================================================
# activity.py : virus activity and idle power of the final netlists
# ============================================================================
"""Pin activity for the power session, and the idle-power and R3 checks.

    activity.py pins  --saif NETS --netlist F [--netlist F] --top T --scope S --out PINS
    activity.py judge --top-netlist F --partition-netlist F --lef F... \\
                      --virus NETS --random NETS --idle NETS \\
                      --virus-power R --idle-power R \\
                      [--random-power R] --summary FILE [--parity-outputs N]

The simulator writes the activity of each net of the netlist modules. The
power session takes activity on cell pins, so "pins" gives every pin of a
leaf cell the activity of its net, and ties the pins on constants to them.

"judge" prints a PASS or FAIL line for each limit and exits 1 on any
failure, on a missing input or on a line of a report that it cannot read.
"""
import argparse
import re
import sys
from collections import defaultdict

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
# Hase-GBX specification, sections 12 and 15, and review item R3. Rates
# are toggles per host cycle.
IDLE_SHARE_LIMIT = 0.15
SHIFTER_RATE_LOW = 0.98
SHIFTER_RATE_HIGH = 1.02
PARITY_RATE_LOW = 0.78
PARITY_RATE_HIGH = 0.82
XOR_RATE_TARGETS = {"staging": 0.59, "encoder": 0.64}
UNANNOTATED_LIMIT = 0.005
MIN_CYCLES = 1000

# Registers keep their RTL paths in the netlists.
SHIFTER_OUTPUT = re.compile(r"^g_align\[(\d+)\]\.u_lane_align\.fine_q\[(\d+)\]")
PARTITION_UNITS = {"staging": re.compile(r"^u_staging\."), "encoder": re.compile(r"^u_encoder\.")}
PARITY_OUTPUT = re.compile(r"^u_encoder\.code_q\[(\d+)\]")
CODEWORD_BITS = 128
INFO_BITS = 120
PARTITIONS = re.compile(r"^u_lane(\d+)$")

SEQUENTIAL = re.compile(r"^(ASYNC_)?(DFF|SDF|DHL|DLL|ICG)")
MACRO = re.compile(r"^fakeregfile_")
# The sum of a full adder is a three-input XOR.
XOR_OUTPUTS = [(re.compile(r"^(XOR|XNOR)\d"), "Y"), (re.compile(r"^FA"), "SN")]
SCAN_INPUTS = {"SI", "SE"}

CONSTANT_0 = "'0"
CONSTANT_1 = "'1"


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
NETLIST_TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=#])
""", re.S | re.X)


def netlist_tokens(path):
    text = open(path).read()
    position = 0
    tokens = []
    for match in NETLIST_TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group()
        if kind == "escaped":
            kind, value = "name", value[1:]
        tokens.append((kind, value))
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise InputError(f"{path}:{line}: unparsed text {text[position:position + 40]!r}")
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.vectors = {}
        self.instances = []


class NetlistReader:
    """Structural Verilog as the router writes it: ports, wires and
    instances with named connections."""

    def __init__(self, path):
        self.path = path
        self.tokens = netlist_tokens(path)
        self.index = 0

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else ("end", "")

    def take(self, value=None, kind=None):
        token = self.peek()
        if (value is not None and token[1] != value) or (kind is not None and token[0] != kind) \
                or token[0] == "end":
            raise InputError(f"{self.path}: expected {value or kind} at token {self.index}, found {token[1]!r}")
        self.index += 1
        return token[1]

    def modules(self):
        modules = {}
        while self.peek()[0] != "end":
            self.take("module")
            module = Module(self.take(kind="name"))
            self.module_body(module)
            modules[module.name] = module
        return modules

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = int(self.take(kind="number"))
        self.take(":")
        lsb = int(self.take(kind="number"))
        self.take("]")
        return msb, lsb

    def module_body(self, module):
        self.take("(")
        while self.peek()[1] != ")":
            self.take(kind="name")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while True:
            word = self.take(kind="name")
            if word == "endmodule":
                return
            if word in ("input", "output", "inout", "wire"):
                width = self.range()
                while True:
                    name = self.take(kind="name")
                    if width:
                        module.vectors[name] = width
                    if word != "wire":
                        module.ports[name] = word
                    if self.peek()[1] != ",":
                        break
                    self.take(",")
                self.take(";")
            elif word in ("assign", "reg", "parameter", "localparam", "always", "initial", "supply0", "supply1"):
                raise InputError(f"{self.path}: module {module.name} has '{word}', which this reader does not take")
            else:
                self.instance(module, word)

    def instance(self, module, master):
        name = self.take(kind="name")
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take(kind="name")
            self.take("(")
            pins[pin] = self.expression(module) if self.peek()[1] != ")" else []
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((master, name, pins))

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = self.expression(module)
            while self.peek()[1] == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        if kind == "number":
            self.take()
            return constant_bits(value, self.path)
        name = self.take(kind="name")
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take(kind="number"))
            lsb = msb
            if self.peek()[1] == ":":
                self.take(":")
                lsb = int(self.take(kind="number"))
            self.take("]")
            return [f"{name}[{bit}]" for bit in bit_range(msb, lsb)]
        if name in module.vectors:
            return [f"{name}[{bit}]" for bit in bit_range(*module.vectors[name])]
        return [name]


def bit_range(msb, lsb):
    step = -1 if msb >= lsb else 1
    return range(msb, lsb + step, step)


def constant_bits(text, path):
    match = re.fullmatch(r"(\d*)'[bB]([01]+)", text)
    if not match:
        raise InputError(f"{path}: constant {text} is not a binary one")
    digits = match.group(2)
    width = int(match.group(1) or len(digits))
    digits = digits.rjust(width, "0")[-width:]
    return [CONSTANT_1 if digit == "1" else CONSTANT_0 for digit in digits]


def read_netlists(paths):
    modules = {}
    for path in paths:
        for name, module in NetlistReader(path).modules().items():
            if name in modules:
                raise InputError(f"module {name} is defined twice")
            modules[name] = module
    return modules


def leaf_instances(modules, top):
    """(path of the module instance, leaf instance, master, pins), depth
    first, with the module instances' paths as lists of names."""
    def walk(module, path):
        for master, name, pins in module.instances:
            if master in modules:
                yield from walk(modules[master], path + [name])
            else:
                yield path, name, master, pins
    if top not in modules:
        raise InputError(f"no module {top} in the netlists")
    yield from walk(modules[top], [])


# ----------------------------------------------------------------------------
# LEF pin directions
# ----------------------------------------------------------------------------
def read_directions(paths):
    directions = defaultdict(dict)
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].lower()
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return directions


# ----------------------------------------------------------------------------
# SAIF
# ----------------------------------------------------------------------------
SAIF_TOKEN = re.compile(r'\s+|(\()|(\))|("[^"]*")|((?:\\.|[^\s()\\"])+)', re.S)
SAIF_HEADER = {"SAIFVERSION", "DIRECTION", "DESIGN", "DATE", "VENDOR", "PROGRAM_NAME", "VERSION", "DIVIDER"}
TIME_UNITS = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}
STATES = ("T0", "T1", "TX", "TC")


def saif_tree(path):
    """Nested lists of atoms and lists, names unescaped."""
    text = open(path).read()
    stack = [[]]
    position = 0
    for match in SAIF_TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        opening, closing, string, atom = match.groups()
        if opening:
            stack.append([])
        elif closing:
            if len(stack) < 2:
                raise InputError(f"{path}: unbalanced ')'")
            done = stack.pop()
            stack[-1].append(done)
        elif string is not None:
            stack[-1].append(string)
        elif atom is not None:
            stack[-1].append(re.sub(r"\\(.)", r"\1", atom))
    if position != len(text) or len(stack) != 1 or len(stack[0]) != 1:
        raise InputError(f"{path}: not a whole SAIF file (stopped at character {position})")
    return stack[0][0]


class Scope:
    def __init__(self):
        self.nets = {}
        self.children = {}


class Activity:
    """Net activity of a SAIF file: its time unit, its duration and a
    scope for each instance."""

    def __init__(self, path):
        self.path = path
        tree = saif_tree(path)
        if not tree or tree[0] != "SAIFILE":
            raise InputError(f"{path}: no SAIFILE")
        self.unit = None
        self.duration = None
        self.root = Scope()
        for item in tree[1:]:
            if not isinstance(item, list) or not item:
                raise InputError(f"{path}: unexpected {item!r} in SAIFILE")
            key = item[0]
            if key in SAIF_HEADER:
                continue
            if key == "TIMESCALE":
                if len(item) != 3 or item[2] not in TIME_UNITS:
                    raise InputError(f"{path}: unread TIMESCALE {item[1:]}")
                self.unit = float(item[1]) * TIME_UNITS[item[2]]
            elif key == "DURATION":
                self.duration = float(item[1])
            elif key == "INSTANCE":
                self.instance(item, self.root)
            else:
                raise InputError(f"{path}: unread SAIFILE entry {key}")
        if self.unit is None or not self.duration:
            raise InputError(f"{path}: no TIMESCALE or a zero DURATION")

    def instance(self, item, parent):
        if len(item) < 2 or isinstance(item[1], list):
            raise InputError(f"{self.path}: INSTANCE without a name")
        scope = parent.children.setdefault(item[1], Scope())
        for entry in item[2:]:
            if not isinstance(entry, list) or not entry:
                raise InputError(f"{self.path}: unexpected {entry!r} in INSTANCE {item[1]}")
            if entry[0] in ("NET", "PORT"):
                for net in entry[1:]:
                    scope.nets[net[0]] = self.states(net)
            elif entry[0] == "INSTANCE":
                self.instance(entry, scope)
            else:
                raise InputError(f"{self.path}: unread entry {entry[0]} in INSTANCE {item[1]}")

    def states(self, net):
        values = {}
        for state in net[1:]:
            if not isinstance(state, list) or len(state) != 2:
                raise InputError(f"{self.path}: unread state {state!r} of net {net[0]}")
            values[state[0]] = int(state[1])
        if any(state not in values for state in STATES):
            raise InputError(f"{self.path}: net {net[0]} lacks one of {STATES}")
        return values

    def scope(self, path):
        scope = self.root
        for name in path:
            if name not in scope.children:
                raise InputError(f"{self.path}: no instance {'/'.join(path)}")
            scope = scope.children[name]
        return scope


def saif_name(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


# ----------------------------------------------------------------------------
# Pin activity
# ----------------------------------------------------------------------------
def write_pins(arguments):
    activity = Activity(arguments.saif)
    modules = read_netlists(arguments.netlist)
    scope_path = arguments.scope.split("/")
    duration = int(activity.duration)
    constant = {CONSTANT_0: {"T0": duration, "T1": 0, "TX": 0, "TC": 0},
                CONSTANT_1: {"T0": 0, "T1": duration, "TX": 0, "TC": 0}}
    counts = defaultdict(int)
    missing = []

    def states(values):
        return " ".join(f"({state} {values[state]})" for state in STATES)

    def write_scope(out, module, path):
        scope = activity.scope(scope_path + path)
        if not path:
            out.write("(NET\n")
            for port in module.ports:
                bits = [f"{port}[{bit}]" for bit in bit_range(*module.vectors[port])] \
                    if port in module.vectors else [port]
                for bit in bits:
                    if bit in scope.nets:
                        out.write(f"({saif_name(bit)} {states(scope.nets[bit])})\n")
            out.write(")\n")
        for master, name, pins in module.instances:
            if master in modules:
                out.write(f"(INSTANCE {saif_name(name)}\n")
                write_scope(out, modules[master], path + [name])
                out.write(")\n")
                continue
            lines = []
            for pin, bits in pins.items():
                if not bits:
                    counts["unconnected"] += 1
                    continue
                # a bus pin of a memory is declared [N-1:0]
                names = [pin] if len(bits) == 1 else [f"{pin}[{bit}]" for bit in range(len(bits) - 1, -1, -1)]
                for pin_name, net in zip(names, bits):
                    values = constant.get(net) or scope.nets.get(net)
                    if values is None:
                        counts["missing"] += 1
                        missing.append("/".join(path + [name, pin_name]) + f" on net {net}")
                        continue
                    counts["constant" if net in constant else "annotated"] += 1
                    lines.append(f"({saif_name(pin_name)} {states(values)})\n")
            if lines:
                out.write(f"(INSTANCE {saif_name(name)}\n(NET\n{''.join(lines)})\n)\n")

    with open(arguments.out, "w") as out:
        unit_name, unit_scale = "fs", 1e-15
        out.write("(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DIVIDER / )\n")
        out.write(f"(TIMESCALE {round(activity.unit / unit_scale)} {unit_name})\n(DURATION {duration})\n")
        for name in scope_path:
            out.write(f"(INSTANCE {saif_name(name)}\n")
        write_scope(out, modules[arguments.top], [])
        out.write(")\n" * len(scope_path))
        out.write(")\n")

    print(f"pin activity: {counts['annotated']} pins from their nets, {counts['constant']} on constants, "
          f"{counts['unconnected']} unconnected, {counts['missing']} on nets without activity, "
          f"window {duration * activity.unit * 1e9:.3f} ns")
    for line in missing[:10]:
        print(f"  no activity: {line}")
    return 0 if counts["missing"] == 0 else 1


# ----------------------------------------------------------------------------
# Fan-in cones
# ----------------------------------------------------------------------------
def cone_cells(module, directions, units):
    """Combinational cells in the fan-in cones of each unit's registers,
    through D pins, up to any register, memory, tie or port."""
    cells = {}
    drivers = {}
    for master, name, pins in module.instances:
        if master not in directions:
            if pins:
                raise InputError(f"{module.name}: no LEF for {master} of {name}")
            continue
        cells[name] = (master, pins)
        for pin, bits in pins.items():
            if directions[master].get(pin) == "output" and len(bits) == 1:
                if bits[0] in drivers:
                    raise InputError(f"{module.name}: net {bits[0]} has two drivers")
                drivers[bits[0]] = name

    cones = {}
    for unit, pattern in units.items():
        registers = [name for name, (master, _) in cells.items()
                     if pattern.match(name) and SEQUENTIAL.match(master)]
        if not registers:
            raise InputError(f"{module.name}: no registers of {unit}")
        seen = set()
        stack = []
        for register in registers:
            master, pins = cells[register]
            stack += [bit for pin, bits in pins.items() if pin not in SCAN_INPUTS and pin != "CLK"
                      and directions[master].get(pin) == "input" for bit in bits]
        while stack:
            net = stack.pop()
            driver = drivers.get(net)
            if driver is None or driver in seen:
                continue
            master, pins = cells[driver]
            if SEQUENTIAL.match(master) or MACRO.match(master):
                continue
            seen.add(driver)
            stack += [bit for pin, bits in pins.items() if directions[master].get(pin) == "input" for bit in bits]
        cones[unit] = {"registers": len(registers), "cells": sorted(seen)}
    return cells, cones


def xor_output(master):
    for pattern, pin in XOR_OUTPUTS:
        if pattern.match(master):
            return pin
    return None


# ----------------------------------------------------------------------------
# Reports of the power session
# ----------------------------------------------------------------------------
def read_power(path):
    """Cell powers and the annotation count of a power report."""
    report = {"cells": [], "annotated": None, "unannotated": None, "unannotated_pins": [], "header": {}}
    ended = False
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0] == "#":
            continue
        if ended:
            raise InputError(f"{path}:{number}: text after the end")
        key = words[0]
        try:
            if key == "cell" and len(words) == 7:
                report["cells"].append((words[1], words[2], *map(float, words[3:])))
            elif key in ("annotated", "unannotated") and len(words) == 2:
                report[key] = int(words[1])
            elif key == "unannotated_pin" and len(words) == 2:
                report["unannotated_pins"].append(words[1])
            elif key in ("design", "scope", "saif", "spef", "corner", "cells", "physical") and len(words) >= 2:
                report["header"].setdefault(key, []).append(" ".join(words[1:]))
            elif key == "end" and len(words) == 1:
                ended = True
            else:
                raise ValueError
        except ValueError:
            raise InputError(f"{path}:{number}: unparsed line: {line.rstrip()}") from None
    if not ended:
        raise InputError(f"{path}: the report has no end line, so the power session did not finish")
    if report["annotated"] is None or report["unannotated"] is None or not report["cells"]:
        raise InputError(f"{path}: no cells or no annotation count")
    if int(report["header"].get("cells", ["-1"])[0]) != len(report["cells"]):
        raise InputError(f"{path}: {len(report['cells'])} cell lines where the header gives "
                         f"{report['header'].get('cells')}")
    return report


def standard_cell_power(report):
    """Standard-cell power in W, all and by level (top's own, each partition)."""
    total = 0.0
    levels = defaultdict(float)
    for name, master, _, _, _, power in report["cells"]:
        if MACRO.match(master):
            continue
        total += power
        first = name.split("/")[0]
        levels[first if PARTITIONS.match(first) and "/" in name else "top"] += power
    return total, levels


# ----------------------------------------------------------------------------
# Judging
# ----------------------------------------------------------------------------
class Verdicts:
    def __init__(self):
        self.lines = []
        self.failed = 0

    def add(self, passed, text):
        self.lines.append(f"{'PASS' if passed else 'FAIL'} {text}")
        self.failed += 0 if passed else 1
        print(self.lines[-1])

    def note(self, text):
        self.lines.append(f"     {text}")
        print(self.lines[-1])


def unknown_nets(activity):
    """Nets unknown over the whole window, and over a part of it."""
    whole = part = total = 0
    stack = [activity.scope(["hase_gbx_tb", "dut"])]
    while stack:
        scope = stack.pop()
        stack += scope.children.values()
        for values in scope.nets.values():
            total += 1
            if values["TX"] >= activity.duration:
                whole += 1
            elif values["TX"]:
                part += 1
    return whole, part, total


def host_cycles(activity):
    """Host cycles in the window, from the clock's own edges."""
    clock = activity.scope(["hase_gbx_tb", "dut"]).nets.get("clk_host")
    if clock is None:
        raise InputError(f"{activity.path}: no activity of clk_host")
    return clock["TC"] / 2.0


def rate(activity, path, net, cycles):
    values = activity.scope(["hase_gbx_tb", "dut"] + path).nets.get(net)
    if values is None:
        raise InputError(f"{activity.path}: no activity of {'/'.join(path + [net])}")
    if values["TX"]:
        raise InputError(f"{activity.path}: {'/'.join(path + [net])} is unknown for {values['TX']} time units")
    return values["TC"] / cycles


def judge(arguments):
    verdicts = Verdicts()
    modules = read_netlists([arguments.partition_netlist, arguments.top_netlist])
    directions = read_directions(arguments.lef)
    virus = Activity(arguments.virus)
    random_data = Activity(arguments.random)
    idle = Activity(arguments.idle)

    # power
    virus_power = read_power(arguments.virus_power)
    idle_power = read_power(arguments.idle_power)
    reports = [("virus", virus_power), ("idle", idle_power)]
    if arguments.random_power:
        reports.append(("random", read_power(arguments.random_power)))
    powers = {}
    for run, report in reports:
        total, levels = standard_cell_power(report)
        powers[run] = total
        pins = report["annotated"] + report["unannotated"]
        share = report["unannotated"] / pins if pins else 1.0
        verdicts.add(share <= UNANNOTATED_LIMIT,
                     f"annotation {run}: {report['unannotated']} of {pins} pins without activity "
                     f"({100 * share:.3f}%, limit {100 * UNANNOTATED_LIMIT:.1f}%)")
        for pin in report["unannotated_pins"][:5]:
            verdicts.note(f"without activity: {pin}")
        parts = ", ".join(f"{level} {1e3 * value:.3f}" for level, value in sorted(levels.items()))
        verdicts.note(f"standard-cell power {run}: {1e3 * total:.3f} mW ({parts} mW)")
    if powers["virus"] <= 0:
        raise InputError("the virus run has no standard-cell power")
    share = powers["idle"] / powers["virus"]
    verdicts.add(share < IDLE_SHARE_LIMIT,
                 f"idle power: {1e3 * powers['idle']:.3f} mW idle, {1e3 * powers['virus']:.3f} mW virus, "
                 f"{100 * share:.2f}% (limit {100 * IDLE_SHARE_LIMIT:.0f}%)")

    # windows
    cycles = {"virus": host_cycles(virus), "random": host_cycles(random_data)}
    for run, count in cycles.items():
        verdicts.add(count >= MIN_CYCLES, f"window {run}: {count:.1f} host cycles (at least {MIN_CYCLES})")
    lengths = {run: activity.duration * activity.unit * 1e9
               for run, activity in (("virus", virus), ("random", random_data), ("idle", idle))}
    host_ns = lengths["virus"] / cycles["virus"]
    verdicts.add(abs(lengths["idle"] - lengths["virus"]) <= host_ns,
                 f"idle window: {lengths['idle']:.3f} ns against the virus's {lengths['virus']:.3f} ns "
                 f"(within one host cycle)")

    # A net that is unknown over the whole window never switches, as in a
    # gated or unused block. One that leaves or enters the unknown state in
    # the window has toggles that are not counted.
    for run, activity in (("virus", virus), ("random", random_data), ("idle", idle)):
        whole, part, total = unknown_nets(activity)
        verdicts.add(part == 0, f"unknown nets {run}: {part} of {total} unknown over part of the window "
                                f"(none allowed), {whole} over all of it and counted as still")

    # shifter outputs
    top = modules["hase_gbx"]
    shifter = defaultdict(list)
    for master, name, pins in top.instances:
        match = SHIFTER_OUTPUT.match(name)
        if not match or not SEQUENTIAL.match(master):
            continue
        outputs = [bits[0] for pin, bits in pins.items()
                   if directions.get(master, {}).get(pin) == "output" and len(bits) == 1]
        if len(outputs) != 1:
            raise InputError(f"shifter register {name} has {len(outputs)} connected outputs")
        shifter[int(match.group(1))].append(rate(virus, [], outputs[0], cycles["virus"]))
    if sorted(shifter) != [0, 1, 2, 3] or any(len(rates) != arguments.word_bits for rates in shifter.values()):
        raise InputError(f"shifter outputs found: { {lane: len(rates) for lane, rates in shifter.items()} }, "
                         f"where four lanes of {arguments.word_bits} are expected")
    for lane, rates in sorted(shifter.items()):
        low, mean = min(rates), sum(rates) / len(rates)
        verdicts.add(SHIFTER_RATE_LOW <= low and max(rates) <= SHIFTER_RATE_HIGH,
                     f"shifter outputs lane {lane}: {len(rates)} registers, toggles per host cycle "
                     f"min {low:.4f} mean {mean:.4f} max {max(rates):.4f} "
                     f"(limits {SHIFTER_RATE_LOW} to {SHIFTER_RATE_HIGH})")

    # parity outputs of every codeword
    lane = modules["hase_lane"]
    partitions = sorted(name for master, name, _ in top.instances if master == "hase_lane")
    if len(partitions) != 4:
        raise InputError(f"the top has {len(partitions)} partitions, not 4")
    parity_nets = []
    for master, name, pins in lane.instances:
        match = PARITY_OUTPUT.match(name)
        if not match or not SEQUENTIAL.match(master) or int(match.group(1)) % CODEWORD_BITS < INFO_BITS:
            continue
        outputs = [bits[0] for pin, bits in pins.items()
                   if directions.get(master, {}).get(pin) == "output" and len(bits) == 1]
        if len(outputs) != 1:
            raise InputError(f"parity register {name} has {len(outputs)} connected outputs")
        parity_nets.append(outputs[0])
    if len(parity_nets) != arguments.parity_outputs:
        raise InputError(f"{len(parity_nets)} parity output registers found, where "
                         f"{arguments.parity_outputs} are expected")
    for partition in partitions:
        rates = [rate(virus, [partition], net, cycles["virus"]) for net in parity_nets]
        low, mean = min(rates), sum(rates) / len(rates)
        verdicts.add(PARITY_RATE_LOW <= low and max(rates) <= PARITY_RATE_HIGH,
                     f"parity outputs {partition}: {len(rates)} registers, toggles per host cycle "
                     f"min {low:.4f} mean {mean:.4f} max {max(rates):.4f} "
                     f"(limits {PARITY_RATE_LOW} to {PARITY_RATE_HIGH})")

    # XOR cells of staging and encoder
    cells, cones = cone_cells(lane, directions, PARTITION_UNITS)
    for unit, cone in cones.items():
        xors = [(name, xor_output(cells[name][0])) for name in cone["cells"] if xor_output(cells[name][0])]
        verdicts.note(f"{unit}: {cone['registers']} registers, {len(cone['cells'])} cells in their fan-in, "
                      f"{len(xors)} of them XOR, XNOR or full-adder sums")
        if not xors:
            verdicts.add(False, f"{unit}: no XOR cells found in the fan-in of its registers")
            continue
        for partition in partitions:
            means = {}
            for run, activity in (("virus", virus), ("random", random_data)):
                rates = [rate(activity, [partition], cells[name][1][pin][0], cycles[run])
                         for name, pin in xors]
                means[run] = sum(rates) / len(rates)
                means[f"{run} quiet"] = sum(1 for value in rates if value < 0.01)
                logic = [rate(activity, [partition], bits[0], cycles[run])
                         for name in cone["cells"] for pin, bits in cells[name][1].items()
                         if directions[cells[name][0]].get(pin) == "output" and len(bits) == 1]
                means[f"{run} logic"] = sum(logic) / len(logic)
            target = XOR_RATE_TARGETS[unit]
            verdicts.add(means["virus"] >= target,
                         f"{partition} {unit} XOR cells: mean toggles per host cycle {means['virus']:.4f} virus "
                         f"(at least {target:.2f}), {means['random']:.4f} random data "
                         f"(ratio {means['virus'] / means['random'] if means['random'] else float('inf'):.3f})")
            verdicts.note(f"{partition} {unit}: {means['virus quiet']} of {len(xors)} XOR cells never switch "
                          f"with the virus, {means['random quiet']} with random data; all {len(cone['cells'])} "
                          f"cells of the fan-in {means['virus logic']:.4f} virus, {means['random logic']:.4f} random")

    with open(arguments.summary, "w") as summary:
        summary.write("\n".join(verdicts.lines) + "\n")
        summary.write(f"power-activity: {'PASS' if verdicts.failed == 0 else 'FAIL'}, "
                      f"{verdicts.failed} failed\n")
    print(f"power-activity: {'PASS' if verdicts.failed == 0 else 'FAIL'}, {verdicts.failed} failed")
    return 0 if verdicts.failed == 0 else 1


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)

    pins = commands.add_parser("pins", help="pin activity from net activity")
    pins.add_argument("--saif", required=True)
    pins.add_argument("--netlist", action="append", required=True)
    pins.add_argument("--top", required=True)
    pins.add_argument("--scope", required=True)
    pins.add_argument("--out", required=True)

    checks = commands.add_parser("judge", help="idle power and R3 activity")
    checks.add_argument("--top-netlist", required=True)
    checks.add_argument("--partition-netlist", required=True)
    checks.add_argument("--lef", action="append", required=True)
    checks.add_argument("--virus", required=True)
    checks.add_argument("--random", required=True)
    checks.add_argument("--idle", required=True)
    checks.add_argument("--virus-power", required=True)
    checks.add_argument("--idle-power", required=True)
    checks.add_argument("--random-power")
    checks.add_argument("--summary", required=True)
    checks.add_argument("--word-bits", type=int, default=192, help="shifter registers a lane")
    checks.add_argument("--parity-outputs", type=int, default=16, help="parity registers a partition")

    arguments = parser.parse_args()
    try:
        if arguments.command == "pins":
            return write_pins(arguments)
        return judge(arguments)
    except (InputError, OSError) as error:
        print(f"FAIL input: {error}")
        if arguments.command == "judge":
            with open(arguments.summary, "w") as summary:
                summary.write(f"FAIL input: {error}\npower-activity: FAIL\n")
        return 1


if __name__ == "__main__":
    sys.exit(main())
