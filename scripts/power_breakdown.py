#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py : cell power by category and design unit
# ============================================================================
import argparse
import re
import sys
from collections import Counter, defaultdict

MILLIWATTS = 1e3
SUM_TOLERANCE_W = 1e-9

# Specification figures for the memories, mW each.
MEMORY_FIGURES_MW = {"fakeregfile_64x64": 2.5, "fakeregfile_128x64": 3.0}

CLOCK_PORTS = ("clk_host", "clk_line", "clk_axi")

# ----------------------------------------------------------------------------
# Cell kinds
# ----------------------------------------------------------------------------
MEMORY = re.compile(r"^fakeregfile_")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB)")
CLOCK_BUFFER = re.compile(r"^(BUF|INV|HB)")
SEQUENTIAL = re.compile(r"^(ASYNC|DFF|SDF|DHL|DLL)")
SPARE = re.compile(r"^spare_")
PORT_BUFFER = re.compile(r"^(input|output)\d")

# Pin directions follow the kit's naming, and every net is checked to have
# a single driver.
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rdata_out"}
CLOCK_PINS = {"CLK", "wclk", "rclk"}

# The scan chains are stitched by placement, so the scan pins say nothing
# about which unit a cell serves and are left out of the search.
SCAN_PINS = {"SI", "SE"}

# ----------------------------------------------------------------------------
# Design units
# ----------------------------------------------------------------------------
PARTITION_UNITS = [
    ("host input", ["host_word_q", "host_valid_q", "host_frame_q"]),
    ("interleaver", ["u_interleaver"]),
    ("repacker", ["u_repacker"]),
    ("staging", ["u_staging"]),
    ("encoder", ["u_encoder"]),
    ("elastic buffer", ["u_eb_write", "g_eb_bank"]),
    ("gearbox", ["u_eb_read", "u_pad_sequencer", "line_word_q", "sched_start_q", "sched_pad_q"]),
    ("BIST", ["u_lane_bist", "bist_start_q"]),
    ("lane control and resets", ["host_rst_n", "line_rst_n", "host_clock_enable_q",
                                 "line_clock_enable_q", "host_bypass_q", "host_flush_q",
                                 "line_bypass_q", "line_flush_q", "u_host_gate", "u_line_gate"]),
]

TOP_UNITS = [
    ("realignment", ["g_align"]),
    ("deskew", ["u_deskew"]),
    ("register block", ["u_axi_regs"]),
    ("lane control and resets", ["u_lane_control", "u_reset_host", "u_reset_line", "u_reset_axi"]),
    ("BIST", ["u_mbist_ctrl"]),
    ("gearbox", ["u_pad_scheduler"]),
]

OTHER = "other"


def unit_matcher(table):
    prefixes = {prefix: unit for unit, names in table for prefix in names}
    pattern = re.compile(r"^(" + "|".join(re.escape(prefix) for prefix in prefixes) + r")(?=[.\[$]|$)")

    def unit_of(name):
        match = pattern.match(name)
        return prefixes[match.group(1)] if match else None
    return unit_of


# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------
# Each cell lands in one (category, part) row.
MEMORIES = "memories"
CLOCK = "clock network"
REGISTERS = "registers"
HOLD = "hold buffers"
TIMING = "timing buffers"
PORTS = "port buffers"
SPARES = "spare cells"
LOGIC = "logic"
MISSING = "not in the netlists"
CATEGORY_ORDER = [MEMORIES, CLOCK, REGISTERS, HOLD, TIMING, PORTS, SPARES, LOGIC, MISSING]
SPLIT_CATEGORIES = {MEMORIES, CLOCK, REGISTERS, TIMING, LOGIC}


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# Power report
# ----------------------------------------------------------------------------
class Report:
    def __init__(self, path):
        self.path = path
        self.header = {}
        self.spefs = []
        self.cells = {}
        self.annotated = None
        self.unannotated = None
        self.unannotated_pins = []
        self.read()

    def fail(self, number, message):
        raise InputError(f"{self.path}:{number}: {message}")

    def read(self):
        try:
            lines = open(self.path).read().split("\n")
        except OSError as error:
            raise InputError(f"{self.path}: {error.strerror}")
        if lines and lines[-1] == "":
            lines.pop()
        ended = False
        for number, line in enumerate(lines, 1):
            words = line.split()
            key = words[0] if words else ""
            if ended:
                self.fail(number, f"line after 'end': {line!r}")
            if line.startswith("#") and not self.cells:
                continue
            if key in ("design", "corner", "scope", "saif") and len(words) == 2 and not self.cells:
                self.single(number, key, words[1])
            elif key == "spef" and len(words) == 3 and not self.cells:
                self.spefs.append((words[1], words[2]))
            elif key in ("cells", "physical") and len(words) == 2 and words[1].isdigit() and not self.cells:
                self.single(number, key, int(words[1]))
            elif key == "cell" and len(words) == 7 and self.annotated is None:
                self.cell(number, words)
            elif key in ("annotated", "unannotated") and len(words) == 2 and words[1].isdigit():
                if getattr(self, key) is not None:
                    self.fail(number, f"second '{key}' line")
                setattr(self, key, int(words[1]))
            elif key == "unannotated_pin" and len(words) == 2 and self.unannotated is not None:
                self.unannotated_pins.append(words[1])
            elif key == "end" and len(words) == 1:
                ended = True
            else:
                self.fail(number, f"unreadable line {line!r}")
        if not ended:
            raise InputError(f"{self.path}: no 'end' line, the report is cut short")
        for key in ("design", "cells"):
            if key not in self.header:
                raise InputError(f"{self.path}: no '{key}' line")
        if self.annotated is None or self.unannotated is None:
            raise InputError(f"{self.path}: no annotation counts")
        if self.header["cells"] != len(self.cells):
            raise InputError(f"{self.path}: header gives {self.header['cells']} cells, "
                             f"the report lists {len(self.cells)}")

    def single(self, number, key, value):
        if key in self.header:
            self.fail(number, f"second '{key}' line")
        self.header[key] = value

    def cell(self, number, words):
        name, master = words[1], words[2]
        try:
            power = tuple(float(word) for word in words[3:])
        except ValueError:
            self.fail(number, f"power of {name} is not a number")
        if name in self.cells:
            self.fail(number, f"cell {name} is listed twice")
        self.cells[name] = (master, power)


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
MODULE = re.compile(r"^module\s+(\w+)\s*\((.*)\)$", re.S)
DECLARATION = re.compile(r"^(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.+)$", re.S)
INSTANCE = re.compile(r"^([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
BIT = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[(\d+)(?::(\d+))?\])?$")


def bit_range(msb, lsb):
    step = -1 if msb >= lsb else 1
    return range(msb, lsb + step, step)


class Module:
    """One flat module: ports, and instances with their pins by bit."""

    def __init__(self, path):
        self.path = path
        self.name = None
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.read()

    def fail(self, message):
        raise InputError(f"{self.path}: {message}")

    def read(self):
        try:
            text = open(self.path).read()
        except OSError as error:
            self.fail(error.strerror)
        statements = [statement.strip() for statement in COMMENT.sub("", text).split(";")]
        ended = False
        for statement in statements:
            if not statement:
                continue
            if statement.startswith("endmodule"):
                if ended or self.name is None:
                    self.fail("misplaced 'endmodule'")
                ended = True
                if statement != "endmodule":
                    self.fail("a netlist must hold exactly one module")
                continue
            if ended:
                self.fail("text after 'endmodule'")
            if self.name is None:
                match = MODULE.match(statement)
                if not match:
                    self.fail(f"expected a module header, found {statement[:60]!r}")
                self.name = match.group(1)
                continue
            match = DECLARATION.match(statement)
            if match:
                self.declare(match)
                continue
            match = INSTANCE.match(statement)
            if not match or match.group(1) in ("assign", "module"):
                self.fail(f"unreadable statement {statement[:60]!r}")
            master, name, body = match.groups()
            pins = {}
            for pin, value in CONNECTION.findall(body):
                pins[pin] = self.bits(value)
            if CONNECTION.sub("", body).replace(",", "").strip():
                self.fail(f"unreadable connections of {name}")
            self.instances.append((master, name.lstrip("\\"), pins))
        if not ended:
            self.fail("no 'endmodule'")

    def declare(self, match):
        kind, msb, lsb, names = match.groups()
        for name in names.split(","):
            name = name.strip().lstrip("\\")
            if msb is not None:
                self.widths[name] = (int(msb), int(lsb))
            if kind != "wire":
                self.directions[name] = kind

    def bits(self, value):
        value = value.strip()
        if not value:
            return []
        if value.startswith("{") and value.endswith("}"):
            return [bit for part in value[1:-1].split(",") for bit in self.bits(part)]
        match = BIT.match(value)
        if not match:
            self.fail(f"unreadable connection {value!r}")
        name, msb, lsb = match.groups()
        name = name.lstrip("\\")
        if msb is None and name in self.widths:
            msb, lsb = self.widths[name]
        elif msb is None:
            return [name]
        lsb = msb if lsb is None else lsb
        return [f"{name}[{bit}]" for bit in bit_range(int(msb), int(lsb))]

    def port_bits(self, port):
        if port in self.widths:
            return [f"{port}[{bit}]" for bit in bit_range(*self.widths[port])]
        return [port]


# ----------------------------------------------------------------------------
# Connectivity and units of one level
# ----------------------------------------------------------------------------
TRAVERSE, REGISTER, MEMORY_CELL, GATE, PARTITION, BLOCKED = range(6)


class Level:
    def __init__(self, module, unit_of, partition=None, boundary=None):
        self.module = module
        self.unit_of = unit_of
        self.partition = partition
        self.boundary = boundary or {}
        self.names = []
        self.masters = []
        self.index = {}
        self.inputs = []
        self.outputs = []
        self.drivers = {}
        self.loads = defaultdict(list)
        self.roles = []
        self.units = []
        self.connect()
        self.trace_clocks()

    # Pins and nets
    def connect(self):
        module = self.module
        for port, direction in module.directions.items():
            if direction == "input":
                for bit in module.port_bits(port):
                    self.drivers[bit] = (None, port)
        for master, name, pins in module.instances:
            cell = len(self.names)
            self.names.append(name)
            self.masters.append(master)
            self.index[name] = cell
            inputs, outputs = [], []
            for pin, bits in pins.items():
                if self.partition and master == self.partition.name:
                    direction = self.partition.directions.get(pin)
                    if direction is None:
                        raise InputError(f"{module.path}: {name} has no port {pin} in {master}")
                    names = self.partition.port_bits(pin)
                    if len(names) != len(bits):
                        raise InputError(f"{module.path}: {name}.{pin} has {len(bits)} bits, not {len(names)}")
                    pairs = list(zip(names, bits))
                    output = direction == "output"
                else:
                    if len(bits) > 1 and not MEMORY.match(master):
                        raise InputError(f"{module.path}: {name}.{pin} has {len(bits)} bits")
                    pairs = [(pin, bit) for bit in bits]
                    output = pin in OUTPUT_PINS
                for pin_bit, net in pairs:
                    if output:
                        if net in self.drivers:
                            raise InputError(f"{module.path}: net {net} has a second driver, {name}.{pin_bit}")
                        self.drivers[net] = (cell, pin_bit)
                        outputs.append(net)
                    else:
                        self.loads[net].append((cell, pin_bit))
                        inputs.append((pin_bit, net))
            self.inputs.append(inputs)
            self.outputs.append(outputs)
        for port, direction in module.directions.items():
            if direction == "output":
                for bit in module.port_bits(port):
                    self.loads[bit].append((None, port))
        self.undriven = sum(1 for net in self.loads if net not in self.drivers)

    # Clock network
    def trace_clocks(self):
        self.clock_cells = {}
        parents = {}
        sinks = []
        self.clock_data_loads = 0
        queue = [port for port in CLOCK_PORTS if self.module.directions.get(port) == "input"]
        seen = set(queue)
        while queue:
            net = queue.pop()
            for cell, pin in self.loads[net]:
                if cell is None:
                    continue
                master = self.masters[cell]
                if self.partition and master == self.partition.name:
                    sinks.append(net)
                    continue
                if SPARE.match(self.names[cell]):
                    self.clock_data_loads += 1
                elif CLOCK_GATE.match(master) and pin == "CLK":
                    self.clock_cells[cell] = "clock gates"
                elif CLOCK_BUFFER.match(master):
                    self.clock_cells[cell] = "tree buffers"
                elif pin in CLOCK_PINS:
                    sinks.append(net)
                    continue
                else:
                    self.clock_data_loads += 1
                    continue
                if cell in parents:
                    continue
                parents[cell] = net
                for output in self.outputs[cell]:
                    if output not in seen:
                        seen.add(output)
                        queue.append(output)
        self.clock_sinks = len(sinks)

        # keep only the cells with a clock pin somewhere below them
        kept = set()
        for net in sinks:
            driver = self.drivers.get(net, (None, None))[0]
            while driver is not None and driver in self.clock_cells and driver not in kept:
                kept.add(driver)
                driver = self.drivers.get(parents[driver], (None, None))[0]
        self.dead_clock_cells = len(self.clock_cells) - len(kept)
        self.clock_cells = {cell: part for cell, part in self.clock_cells.items() if cell in kept}

    # Categories
    def classify(self, physical):
        self.rows = {}
        self.roles = [BLOCKED] * len(self.names)
        self.units = [None] * len(self.names)
        registers = []
        logic = []
        for cell, (name, master) in enumerate(zip(self.names, self.masters)):
            if physical(name, master):
                continue
            if self.partition and master == self.partition.name:
                self.roles[cell] = PARTITION
                continue
            unit = self.unit_of(name)
            if MEMORY.match(master):
                self.roles[cell] = MEMORY_CELL
                self.units[cell] = unit or OTHER
                self.rows[cell] = (MEMORIES, self.units[cell])
            elif SPARE.match(name):
                self.rows[cell] = (SPARES, "")
            elif cell in self.clock_cells or CLOCK_GATE.match(master):
                if CLOCK_GATE.match(master):
                    self.roles[cell] = GATE
                    self.units[cell] = unit or OTHER
                self.rows[cell] = (CLOCK, self.clock_cells.get(cell, "clock gates"))
            elif SEQUENTIAL.match(master) or any(pin == "CLK" for pin, _ in self.inputs[cell]):
                self.roles[cell] = REGISTER
                self.units[cell] = unit
                registers.append(cell)
            elif name.startswith("hold"):
                self.roles[cell] = TRAVERSE
                self.rows[cell] = (HOLD, "")
            elif name.startswith("rebuffer"):
                self.roles[cell] = TRAVERSE
                self.rows[cell] = (TIMING, "rebuffer")
            elif BUFFER.match(master) and PORT_BUFFER.match(name):
                self.roles[cell] = TRAVERSE
                self.rows[cell] = (PORTS, "")
            elif BUFFER.match(master):
                self.roles[cell] = TRAVERSE
                self.rows[cell] = (TIMING, "other")
            else:
                self.roles[cell] = TRAVERSE
                logic.append(cell)

        # registers without a unit in their name take their neighbours' unit
        self.search_ties = 0
        unnamed = [cell for cell in registers if self.units[cell] is None]
        resolved = {cell: self.nearest_unit(cell) for cell in unnamed}
        for cell in registers:
            unit = self.units[cell] or resolved[cell] or OTHER
            self.units[cell] = unit
            self.rows[cell] = (REGISTERS, unit)
        self.unnamed_registers = Counter(self.units[cell] for cell in unnamed)
        for cell in logic:
            self.rows[cell] = (LOGIC, self.nearest_unit(cell) or OTHER)

    def nearest_unit(self, cell):
        inputs = [net for pin, net in self.inputs[cell] if pin not in SCAN_PINS and pin not in CLOCK_PINS]
        ahead = self.search(self.outputs[cell], True, {cell})
        if len(ahead) == 1:
            return ahead[0]
        behind = self.search(inputs, False, {cell})
        if not ahead:
            return self.decide(behind)
        # a tie ahead goes to the unit that also drives the cell
        common = [unit for unit in ahead if unit in behind]
        return common[0] if len(common) == 1 else self.decide(ahead)

    def decide(self, units):
        if len(units) > 1:
            self.search_ties += 1
        return min(units) if units else None

    def search(self, nets, forward, seen):
        """Units with the most registers among the nearest, fewest cells away."""
        frontier = list(nets)
        seen_nets = set(frontier)
        while frontier:
            reached = {}
            following = []
            for net in frontier:
                if forward:
                    steps = self.loads.get(net, ())
                else:
                    driver = self.drivers.get(net)
                    steps = (driver,) if driver else ()
                for cell, pin in steps:
                    if cell is None:
                        continue
                    role = self.roles[cell]
                    if role == TRAVERSE:
                        if cell not in seen:
                            seen.add(cell)
                            following.append(cell)
                    elif role == PARTITION:
                        # Logic of this level that feeds a partition is left to its
                        # own level's units, so only partition outputs count.
                        unit = None if forward else self.boundary.get(pin)
                        if unit:
                            reached[(cell, pin)] = unit
                    elif role in (REGISTER, MEMORY_CELL, GATE):
                        if pin in SCAN_PINS or pin in CLOCK_PINS or (role == GATE and not forward):
                            continue
                        if self.units[cell]:
                            reached[cell] = self.units[cell]
            if reached:
                votes = Counter(reached.values())
                best = max(votes.values())
                return sorted(unit for unit, count in votes.items() if count == best)
            frontier = []
            for cell in following:
                if forward:
                    nets = self.outputs[cell]
                else:
                    nets = [net for pin, net in self.inputs[cell]
                            if pin not in SCAN_PINS and pin not in CLOCK_PINS]
                for net in nets:
                    if net not in seen_nets:
                        seen_nets.add(net)
                        frontier.append(net)
        return []

    def output_units(self):
        """Unit behind each output port bit, for the level above."""
        units = {}
        for port, direction in self.module.directions.items():
            if direction != "output":
                continue
            for bit in self.module.port_bits(port):
                unit = self.decide(self.search([bit], False, set()))
                if unit:
                    units[bit] = unit
        return units

    def physical_cells(self):
        return [cell for cell in range(len(self.names))
                if cell not in self.rows and self.roles[cell] != PARTITION]



# ----------------------------------------------------------------------------
# Sums
# ----------------------------------------------------------------------------
class Sum:
    def __init__(self):
        self.count = 0
        self.power = [0.0, 0.0, 0.0, 0.0]

    def add(self, power, count=1):
        self.count += count
        for index, value in enumerate(power):
            self.power[index] += value

    def merge(self, other):
        self.add(other.power, other.count)


def breakdown(report, rows_of, levels, masters_seen):
    """Per level: row sums and the plain sum of the level's cells."""
    rows = {level: defaultdict(Sum) for level in levels}
    plain = {level: Sum() for level in levels}
    for name, (master, power) in report.cells.items():
        level, leaf = name.split("/", 1) if "/" in name else ("top", name)
        if level not in rows:
            raise InputError(f"{report.path}: cell {name} lies in no level of the netlists")
        plain[level].add(power)
        row = rows_of(level, leaf, master)
        rows[level][row].add(power)
        if row[0] == MEMORIES:
            masters_seen[level][master] += 1
    return rows, plain


def combine(rows, plain, names):
    total_rows = defaultdict(Sum)
    total = Sum()
    for name in names:
        for row, value in rows[name].items():
            total_rows[row].merge(value)
        total.merge(plain[name])
    return total_rows, total


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
def ordered_rows(rows, unit_order):
    def key(row):
        category, part = row
        parts = unit_order if category in (MEMORIES, REGISTERS, LOGIC) else \
            ["tree buffers", "clock gates", "rebuffer", "other", ""]
        return (CATEGORY_ORDER.index(category), parts.index(part) if part in parts else len(parts), part)
    return sorted(rows, key=key)


def milliwatts(value):
    return f"{round(value * MILLIWATTS, 4) + 0.0:.4f}"


def table(title, rows, plain, before_rows, unit_order, fixed_memory, note_lines):
    standard = Sum()
    memories = Sum()
    for (category, _), value in rows.items():
        (memories if category == MEMORIES else standard).merge(value)
    share_base = standard.power[3]

    heading = ["category", "part", "cells", "internal", "switching", "leakage"]
    heading += ["before", "after", "difference", "share"] if before_rows is not None else ["total", "share"]
    lines = []

    def line(category, part, value, before=None, share=True):
        cells = [category, part, str(value.count)] + [milliwatts(number) for number in value.power]
        if before_rows is not None:
            cells.insert(6, milliwatts(before.power[3]) if before else "-")
            cells.append(milliwatts(value.power[3] - (before.power[3] if before else 0.0)))
        percent = 100.0 * value.power[3] / share_base if share and share_base else None
        cells.append(f"{percent:.1f}%" if percent is not None else "-")
        lines.append(cells)

    all_rows = set(rows) | set(before_rows or ())
    previous = None
    groups = defaultdict(list)
    for row in ordered_rows(all_rows, unit_order):
        groups[row[0]].append(row)
    for category in CATEGORY_ORDER:
        members = groups.get(category, [])
        for row in members:
            value = rows.get(row, Sum())
            before = before_rows.get(row) if before_rows is not None else None
            label = category if row[0] != previous else ""
            previous = row[0]
            line(label, row[1], value, before, category != MEMORIES)
        if len(members) > 1 and category in SPLIT_CATEGORIES:
            value = Sum()
            before = Sum() if before_rows is not None else None
            for row in members:
                value.merge(rows.get(row, Sum()))
                if before is not None and row in before_rows:
                    before.merge(before_rows[row])
            line("", "all", value, before, category != MEMORIES)

    summary = []

    def summary_line(label, value, before=None, share=True):
        line(label, "", value, before, share)
        summary.append(lines.pop())

    before_standard = before_memories = None
    if before_rows is not None:
        before_standard, before_memories = Sum(), Sum()
        for (category, _), value in before_rows.items():
            (before_memories if category == MEMORIES else before_standard).merge(value)
    summary_line("standard cells", standard, before_standard)
    summary_line("memories", memories, before_memories, False)
    everything = Sum()
    everything.merge(standard)
    everything.merge(memories)
    before_everything = None
    if before_rows is not None:
        before_everything = Sum()
        before_everything.merge(before_standard)
        before_everything.merge(before_memories)
    summary_line("all cells", everything, before_everything, False)

    widths = [max(len(cells[column]) for cells in [heading] + lines + summary)
              for column in range(len(heading))]

    def render(cells):
        text = [cells[0].ljust(widths[0]), cells[1].ljust(widths[1])]
        text += [cell.rjust(width) for cell, width in zip(cells[2:], widths[2:])]
        return "  ".join(text).rstrip()

    rule = "  ".join("-" * width for width in widths)
    output = [title, "", render(heading), rule]
    output += [render(cells) for cells in lines]
    output += [rule]
    output += [render(cells) for cells in summary]
    output += [""]

    fixed_total = sum(MEMORY_FIGURES_MW[master] * count for master, count in fixed_memory.items())
    fixed_text = ", ".join(f"{count} x {master} at {MEMORY_FIGURES_MW[master]:.1f} mW"
                           for master, count in sorted(fixed_memory.items()))
    if fixed_memory:
        output.append(f"memories at the specification's figures: {fixed_total:.1f} mW ({fixed_text}), "
                      f"against {memories.power[3] * MILLIWATTS:.4f} mW computed")
        output.append(f"standard cells and memories at those figures: "
                      f"{standard.power[3] * MILLIWATTS + fixed_total:.4f} mW")
    output.append(f"leakage: {standard.power[2] * MILLIWATTS:.4f} mW of standard cells, "
                  f"{memories.power[2] * MILLIWATTS:.4f} mW of memories, already inside each row's total")
    output += note_lines
    output.append("")

    check_sum(title, rows, plain)
    return output


def check_sum(title, rows, plain):
    total = Sum()
    for value in rows.values():
        total.merge(value)
    if abs(total.power[3] - plain.power[3]) > SUM_TOLERANCE_W:
        raise InputError(f"{title}: the rows add up to {total.power[3]:.12e} W, "
                         f"the level's cells to {plain.power[3]:.12e} W")
    if total.count != plain.count:
        raise InputError(f"{title}: the rows hold {total.count} cells, the level {plain.count}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Power of the final netlists by category and design unit.")
    parser.add_argument("--report", required=True, help="cell power report of checks/power.tcl")
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--compare", help="report of the same design before a change")
    parser.add_argument("--out", help="text tables, else standard output")
    parser.add_argument("--tsv", help="rows as tab-separated values")
    arguments = parser.parse_args()

    try:
        report = Report(arguments.report)
        before = Report(arguments.compare) if arguments.compare else None
        partition_module = Module(arguments.partition_netlist)
        top_module = Module(arguments.top_netlist)
        text, tsv = run(report, before, partition_module, top_module)
    except InputError as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        return 1

    if arguments.out:
        with open(arguments.out, "w") as out:
            out.write(text)
    else:
        sys.stdout.write(text)
    if arguments.tsv:
        with open(arguments.tsv, "w") as out:
            out.write(tsv)
    return 0


def run(report, before, partition_module, top_module):
    design = report.header["design"]
    if design != top_module.name:
        raise InputError(f"{report.path}: design {design}, but the top netlist holds {top_module.name}")
    if before and before.header["design"] != design:
        raise InputError(f"{before.path}: design {before.header['design']}, not {design}")

    # cells of each level that the report lists, the rest being physical
    listed = {"top": set(), "partition": set()}
    for name in report.cells:
        listed["partition" if "/" in name else "top"].add(name.split("/", 1)[-1])

    # partition first, its ports give units to the top's search
    partition = Level(partition_module, unit_matcher(PARTITION_UNITS))
    partition.classify(lambda name, master: name not in listed["partition"])
    boundary = partition.output_units()
    top = Level(top_module, unit_matcher(TOP_UNITS), partition_module, boundary)
    top.classify(lambda name, master: name not in listed["top"] and master != partition_module.name)

    instances = sorted(name for name, master in zip(top.names, top.masters) if master == partition_module.name)
    if not instances:
        raise InputError(f"{top_module.path}: no instance of {partition_module.name}")
    levels = ["top"] + instances

    # The cells of a report from before a change are matched by name alone,
    # because an ECO may resize them.
    def rows_of(level, leaf, master, strict=True):
        graph = top if level == "top" else partition
        name = leaf if level == "top" else f"{level}/{leaf}"
        cell = graph.index.get(leaf)
        if cell is None or cell not in graph.rows:
            if strict:
                raise InputError(f"{report.path}: cell {name} is not in the netlists")
            return (MISSING, "")
        if strict and graph.masters[cell] != master:
            raise InputError(f"{report.path}: {name} is a {master}, the netlist has {graph.masters[cell]}")
        return graph.rows[cell]

    memory_counts = {level: Counter() for level in levels}
    rows, plain = breakdown(report, rows_of, levels, memory_counts)
    before_rows = before_plain = None
    if before:
        before_counts = {level: Counter() for level in levels}
        before_rows, before_plain = breakdown(before, lambda level, leaf, master: rows_of(level, leaf, master, False),
                                   levels, before_counts)

    # the cells of the netlists that the report leaves out must be physical
    physical = 0
    for graph, copies in ((top, 1), (partition, len(instances))):
        for cell in graph.physical_cells():
            if graph.inputs[cell] or graph.outputs[cell]:
                raise InputError(f"{report.path}: netlist cell {graph.names[cell]} "
                                 f"({graph.masters[cell]}) is missing")
            physical += copies
    if report.header.get("physical", physical) != physical:
        raise InputError(f"{report.path}: header gives {report.header['physical']} physical cells, "
                         f"the netlists hold {physical}")
    for instance in instances:
        for cell in partition.rows:
            if f"{instance}/{partition.names[cell]}" not in report.cells:
                raise InputError(f"{report.path}: netlist cell {instance}/{partition.names[cell]} is missing")

    # unit orders
    partition_units = [unit for unit, _ in PARTITION_UNITS]
    top_units = [unit for unit, _ in TOP_UNITS]
    extra_top = sorted({row[1] for row in top.rows.values() if row[0] in (REGISTERS, LOGIC)}
                       - set(top_units) - {OTHER})
    top_order = top_units + extra_top + [OTHER]
    partition_order = partition_units + [OTHER]
    all_order = top_units + [unit for unit in partition_units + extra_top if unit not in top_units] + [OTHER]

    def graph_notes(graph):
        notes = []
        if graph.unnamed_registers:
            spread = ", ".join(f"{count} {unit}" for unit, count in graph.unnamed_registers.most_common())
            notes.append(f"registers with no unit in their name, placed by their neighbours: {spread}")
        notes.append(f"clock network: {graph.clock_sinks} clock pins reached, "
                     f"{len(graph.clock_cells)} cells on the paths, {graph.dead_clock_cells} clock cells "
                     f"with no clock pin below, {graph.clock_data_loads} clock loads on other pins")
        notes.append(f"unit searches with a tie left after the backward vote, taken by name: "
                     f"{graph.search_ties}")
        if graph.undriven:
            notes.append(f"nets with loads but no driver: {graph.undriven}")
        return notes

    sections = [
        ("top", f"Top level, {design} own cells", ["top"], top_order, graph_notes(top)),
        (instances[0], f"One partition, {instances[0]}", [instances[0]], partition_order,
         graph_notes(partition)),
        ("partitions", f"All partitions, {', '.join(instances)}", instances, partition_order, []),
        ("all", f"All levels, {design}", levels, all_order, []),
    ]

    output = [f"Power of {design} by category and unit, mW",
              f"report {report.path}",
              f"corner {report.header.get('corner', '-')}, activity {report.header.get('saif', '-')}"]
    if before:
        output.append(f"before {before.path}, activity {before.header.get('saif', '-')}")
    output.append("")
    tsv = ["\t".join(["level", "category", "unit", "count", "internal_mw", "switching_mw", "leakage_mw",
                      "total_mw"] + (["before_total_mw", "difference_mw"] if before else []))]
    for key, title, names, order, notes in sections:
        level_rows, level_plain = combine(rows, plain, names)
        level_before, level_before_plain = combine(before_rows, before_plain, names) if before else (None, None)
        fixed = Counter()
        for name in names:
            fixed.update(memory_counts[name])
        other_registers = level_rows[(REGISTERS, OTHER)].count if (REGISTERS, OTHER) in level_rows else 0
        other_logic = level_rows[(LOGIC, OTHER)].count if (LOGIC, OTHER) in level_rows else 0
        notes = [f"registers in 'other': {other_registers}, logic cells in 'other': {other_logic}"] + notes
        if before:
            missing = level_before[(MISSING, "")].count if (MISSING, "") in level_before else 0
            notes.append(f"cells of the earlier report that the netlists do not hold: {missing}")
        output += table(title, level_rows, level_plain, level_before, order, fixed, notes)
        if before:
            check_sum(f"{title}, before", level_before, level_before_plain)
        for row in ordered_rows(set(level_rows) | set(level_before or ()), order):
            value = level_rows.get(row, Sum())
            fields = [key, row[0], row[1], str(value.count)] + [milliwatts(number) for number in value.power]
            if before:
                previous = level_before.get(row, Sum()).power[3]
                fields += [milliwatts(previous), milliwatts(value.power[3] - previous)]
            tsv.append("\t".join(fields))

    output += [
        "Notes",
        "",
        "A register's internal power includes that of its clock pin, which the report",
        "does not give apart, so the registers have no clock-pin row. The switching",
        "power of a net goes to the cell that drives it, so the clock nets into the",
        "registers count with the clock network. Logic takes the unit of the",
        "registers or memories that it reaches first going forward, or else of those",
        "that drive it, with scan pins left out. At the top, a partition output counts",
        "as the unit that drives it inside the partition, and logic that feeds a",
        "partition keeps a unit of the top. Memories are left out of the share.",
        "",
    ]
    return "\n".join(output), "\n".join(tsv) + "\n"


if __name__ == "__main__":
    sys.exit(main())
