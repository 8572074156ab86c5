#!/usr/bin/env python3
# ============================================================================
# handoff_judge.py : checks of the hand-off views and their README
# ============================================================================

import argparse
import gzip
import hashlib
import os
import re
import sys

# ============================================================================
# Constraints
# ============================================================================
# Commands of the SDC standard. Tcl's own set and expr are left out, because
# a hand-off file carries plain numbers and no variables.
SDC_COMMANDS = {
    "all_clocks", "all_inputs", "all_outputs", "all_registers", "create_clock",
    "create_generated_clock", "create_voltage_area", "current_design", "current_instance",
    "get_cells", "get_clocks", "get_lib_cells", "get_lib_pins", "get_libs", "get_nets",
    "get_pins", "get_ports", "group_path", "list", "set_case_analysis",
    "set_clock_gating_check", "set_clock_groups", "set_clock_latency", "set_clock_sense",
    "set_clock_transition", "set_clock_uncertainty", "set_data_check", "set_disable_timing",
    "set_drive", "set_driving_cell", "set_false_path", "set_fanout_load",
    "set_hierarchy_separator", "set_ideal_latency", "set_ideal_network",
    "set_ideal_transition", "set_input_delay", "set_input_transition", "set_level_shifter_strategy",
    "set_level_shifter_threshold", "set_load", "set_logic_dc", "set_logic_one", "set_logic_zero",
    "set_max_area", "set_max_capacitance", "set_max_delay", "set_max_dynamic_power",
    "set_max_fanout", "set_max_leakage_power", "set_max_time_borrow", "set_max_transition",
    "set_min_capacitance", "set_min_delay", "set_min_porosity", "set_multicycle_path",
    "set_operating_conditions", "set_output_delay", "set_port_fanout_number",
    "set_propagated_clock", "set_resistance", "set_sense", "set_timing_derate", "set_units",
    "set_voltage", "set_wire_load_min_block_size", "set_wire_load_mode", "set_wire_load_model",
    "set_wire_load_selection_group",
}


def sdc_commands(text):
    """Yield (line, words) of each command, nested ones too. A word is
    ('plain', text), ('braced', text) or ('command', text)."""
    text = text.replace("\\\n", " ")
    pending = [(text, 1)]
    while pending:
        body, first_line = pending.pop()
        position = 0
        line = first_line
        length = len(body)
        while position < length:
            while position < length and body[position] in " \t\n;":
                line += body[position] == "\n"
                position += 1
            if position >= length:
                break
            if body[position] == "#":
                while position < length and body[position] != "\n":
                    position += 1
                continue
            start_line = line
            words = []
            while position < length and body[position] not in "\n;":
                if body[position] in " \t":
                    position += 1
                    continue
                word, kind, position, nested = read_word(body, position)
                for inner in nested:
                    pending.append((inner, start_line))
                words.append((kind, word))
            yield start_line, words


def read_word(body, position):
    """One Tcl word from position: its text outside brackets, its kind, the
    next position and the bodies of the bracketed commands in it."""
    nested = []
    if body[position] == "{":
        depth = 0
        start = position
        while position < len(body):
            if body[position] == "{":
                depth += 1
            elif body[position] == "}":
                depth -= 1
                if depth == 0:
                    return body[start + 1:position], "braced", position + 1, nested
            position += 1
        raise ValueError("unbalanced braces")
    start = position
    surface = []
    quoted = body[position] == '"'
    if quoted:
        position += 1
    while position < len(body):
        char = body[position]
        if char == "\\":
            position += 2
            continue
        if char == "[":
            depth = 0
            inner_start = position
            while position < len(body):
                if body[position] == "[":
                    depth += 1
                elif body[position] == "]":
                    depth -= 1
                    if depth == 0:
                        break
                elif body[position] == "{":
                    _, _, position, _ = read_word(body, position)
                    continue
                position += 1
            if position >= len(body):
                raise ValueError("unbalanced brackets")
            nested.append(body[inner_start + 1:position])
            position += 1
            continue
        if quoted and char == '"':
            return "".join(surface), "plain", position + 1, nested
        if not quoted and char in " \t\n;":
            break
        surface.append(char)
        position += 1
    return "".join(surface), "plain", position, nested


def check_sdc(path):
    """Faults that keep a constraints file from standing alone."""
    faults = []
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        return [f"{path}: cannot be read ({error.strerror})"]
    commands = 0
    try:
        for line, words in sdc_commands(text):
            if not words:
                continue
            commands += 1
            kind, name = words[0]
            if kind != "plain" or name not in SDC_COMMANDS:
                faults.append(f"{path}:{line}: command {name}")
            for kind, word in words:
                if kind == "plain":
                    for variable in re.findall(r"\$\{?([A-Za-z0-9_:]+)", word):
                        faults.append(f"{path}:{line}: variable {variable}")
    except ValueError as error:
        faults.append(f"{path}: {error}")
    if commands == 0:
        faults.append(f"{path}: no commands")
    return faults


# ============================================================================
# Read-back sessions
# ============================================================================
WARNING = re.compile(r"\b(warning|error)\b", re.IGNORECASE)


def read_lines(path):
    with open(path) as file:
        return [line.rstrip("\n") for line in file]


def judge_session(folder, log, status, reference=None, corner=None):
    """Faults of one read-back session, and its findings of check_setup."""
    faults = []
    findings = []
    if not os.path.isfile(status):
        return [f"{folder}: no exit status"], findings
    code = open(status).read().strip()
    if code != "0":
        faults.append(f"{folder}: session exit {code}")
    if not os.path.isfile(log):
        faults.append(f"{log}: missing")
    else:
        for line in read_lines(log):
            if WARNING.search(line):
                faults.append(f"{log}: warning: {line.strip()}")
    report = os.path.join(folder, "check.rpt")
    if not os.path.isfile(report):
        return faults + [f"{report}: missing"], findings
    lines = read_lines(report)
    if not lines or lines[-1] != "end":
        faults.append(f"{report}: incomplete")
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        if fields[0] in ("missing", "unlinked", "unmatched", "error", "unannotated"):
            faults.append(f"{report}: {line}")
        elif fields[0] == "annotation" and fields[-1] != "0":
            faults.append(f"{report}: {line}")
    for name in ("setup.rpt", "slack.rpt"):
        path = os.path.join(folder, name)
        if not os.path.isfile(path) or read_lines(path)[-1:] != ["end"]:
            faults.append(f"{path}: missing or incomplete")
    if faults:
        return faults, findings
    findings = [line for line in read_lines(os.path.join(folder, "setup.rpt")) if line != "end"]
    if reference:
        pairs = [("setup.rpt", "setup.rpt"), ("slack.rpt", f"slack_{corner.lower()}.rpt")]
        for name, reference_name in pairs:
            expected = os.path.join(reference, reference_name)
            if not os.path.isfile(expected):
                faults.append(f"{expected}: missing")
                continue
            got = read_lines(os.path.join(folder, name))
            want = read_lines(expected)
            for line in sorted(set(got) ^ set(want)):
                side = "read back" if line in got else "project"
                faults.append(f"{folder}: {name} differs, {side}: {line}")
    return faults, findings


# ============================================================================
# Views
# ============================================================================
def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def expand_range(name, bits):
    match = re.match(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]", bits or "")
    if not match:
        return [name]
    high, low = int(match.group(1)), int(match.group(2))
    step = 1 if high >= low else -1
    return [f"{name}[{index}]" for index in range(low, high + step, step)]


def read_netlist(path):
    """Modules of a flat Verilog netlist: ports by bit, and instances."""
    with open(path) as file:
        text = re.sub(r"//[^\n]*", "", file.read())
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\)\s*;(.*?)\bendmodule", text, re.S):
        name, body = match.group(1), match.group(3)
        ports = {}
        instances = []
        for statement in body.split(";"):
            statement = statement.strip()
            declaration = re.match(r"(input|output|inout)\s+(\[[^\]]+\])?\s*(.+)$", statement, re.S)
            if declaration:
                for port in declaration.group(3).split(","):
                    for bit in expand_range(port.strip(), declaration.group(2)):
                        ports[bit] = declaration.group(1)
                continue
            instance = re.match(r"(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*)\)$",
                                statement, re.S)
            if instance and instance.group(1) not in ("wire", "assign", "reg", "supply0", "supply1"):
                connected = re.findall(r"\.(\w+)\s*\(", instance.group(3))
                instances.append((instance.group(1), instance.group(2), connected))
        modules[name] = (ports, instances)
    return modules


def read_lef(path):
    """Outline, pins with their rectangles and blockage layers of one macro."""
    macro = {"name": None, "class": None, "size": None, "pins": {}, "obs": set()}
    pin = None
    use = None
    layer = None
    section = None
    for raw in read_lines(path):
        fields = raw.replace(";", " ").split()
        if not fields:
            continue
        keyword = fields[0]
        if keyword == "MACRO":
            macro["name"] = fields[1]
        elif keyword == "CLASS" and section is None:
            macro["class"] = fields[1]
        elif keyword == "SIZE":
            macro["size"] = (float(fields[1]), float(fields[3]))
        elif keyword == "PIN":
            pin = fields[1]
            section = "pin"
            macro["pins"][pin] = {"use": "SIGNAL", "direction": None, "rects": []}
        elif keyword == "OBS":
            section = "obs"
        elif keyword == "USE" and section == "pin":
            macro["pins"][pin]["use"] = fields[1]
        elif keyword == "DIRECTION" and section == "pin":
            macro["pins"][pin]["direction"] = fields[1]
        elif keyword == "LAYER":
            layer = fields[1]
            if section == "obs":
                macro["obs"].add(layer)
        elif keyword == "RECT" and section == "pin":
            macro["pins"][pin]["rects"].append((layer, *map(float, fields[-4:])))
        elif keyword == "END" and len(fields) > 1 and section == "pin" and fields[1] == pin:
            section = None
        elif keyword == "END" and len(fields) == 1 and section == "obs":
            section = None
    return macro


def pin_sides(rects, size, tolerance=0.001):
    width, height = size
    sides = set()
    for layer, x1, y1, x2, y2 in rects:
        if x1 <= tolerance:
            sides.add("W")
        if x2 >= width - tolerance:
            sides.add("E")
        if y1 <= tolerance:
            sides.add("S")
        if y2 >= height - tolerance:
            sides.add("N")
    return sides


def read_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as file:
        text = file.read()
    library = re.search(r"^\s*library\s*\(\s*\"?([^\")\s]+)", text, re.M)
    cell = re.search(r"^\s*cell\s*\(\s*\"?([^\")\s]+)", text, re.M)
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
    return {
        "library": library.group(1) if library else None,
        "cell": cell.group(1) if cell else None,
        "voltage": float(voltage.group(1)) if voltage else None,
        "pins": set(re.findall(r"^\s*pin\s*\(\s*\"?([^\")]+?)\"?\s*\)", text, re.M)),
        "arcs": len(re.findall(r"^\s*timing\s*\(\s*\)", text, re.M)),
        "body": text.split("\n", 1)[-1],
    }


def kit_voltage(platform, corner):
    views = sorted(f for f in os.listdir(os.path.join(platform, "lib", "NLDM"))
                   if f.startswith(f"asap7sc7p5t_INVBUF_RVT_{corner}_nldm_"))
    if not views:
        return None
    return read_liberty(os.path.join(platform, "lib", "NLDM", views[0]))["voltage"]


# ============================================================================
# One level
# ============================================================================
class Level:
    def __init__(self, options, name):
        self.options = options
        self.name = name
        self.folder = os.path.join(options.handoff, name)
        self.work = os.path.join(options.work, name)
        self.results = {}
        self.notes = []

    def path(self, file_name):
        return os.path.join(self.folder, file_name)

    def need(self, faults, *names):
        present = True
        for file_name in names:
            path = self.path(file_name)
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                faults.append(f"{path}: missing")
                present = False
        return present

    def netlist_ports(self):
        modules = read_netlist(self.path(f"{self.name}.v"))
        return modules.get(self.name, ({}, []))[0]

    # ------------------------------------------------------------------------
    def gds(self):
        import klayout.db as db

        faults = []
        name = f"{self.name}.gds"
        if not self.need(faults, name):
            return faults, ""
        layout = db.Layout()
        layout.read(self.path(name))
        tops = [cell.name for cell in layout.top_cells()]
        if tops != [self.name]:
            return [f"{name}: top cells {tops}, not {self.name}"], ""
        top = layout.top_cells()[0]
        empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
        unexpected = [cell for cell in empty if not re.match(self.options.empty_cells, cell)]
        if unexpected:
            faults.append(f"{name}: empty cells {' '.join(unexpected)}")
        fills = [cell.name for cell in layout.each_cell() if cell.name.startswith("FILLER")]
        if not fills:
            faults.append(f"{name}: no fill cells")
        box = top.dbbox()
        detail = f"{box.width():.3f} x {box.height():.3f} um, {layout.cells()} cells, {len(fills)} fill masters"
        if self.name != self.options.partition:
            partition = self.options.partition
            if not layout.has_cell(partition):
                faults.append(f"{name}: no cell {partition}")
            else:
                cell = layout.cell(partition)
                placed = sum(instance.size() for instance in top.each_inst()
                             if instance.cell_index == cell.cell_index())
                own = db.Layout()
                own.read(os.path.join(self.options.handoff, partition, f"{partition}.gds"))
                own_cell = own.cell(partition)
                inside = (cell.child_instances(), sum(cell.shapes(layer).size() for layer in layout.layer_indexes()))
                alone = (own_cell.child_instances(),
                         sum(own_cell.shapes(layer).size() for layer in own.layer_indexes()))
                if placed != len(self.options.instances):
                    faults.append(f"{name}: {partition} placed {placed} times, not {len(self.options.instances)}")
                if inside != alone:
                    faults.append(f"{name}: {partition} holds {inside[0]} instances and {inside[1]} shapes, "
                                  f"its own GDS {alone[0]} and {alone[1]}")
                detail += f", {partition} x{placed} with {inside[0]} instances as in its own GDS"
        if empty:
            self.notes.append(f"{name}: empty cells {' '.join(empty)} (the kit has no layout of them)")
        return faults, detail

    # ------------------------------------------------------------------------
    def lef(self):
        faults = []
        name = f"{self.name}.lef"
        if not self.need(faults, name, f"{self.name}.v"):
            return faults, ""
        macro = read_lef(self.path(name))
        if macro["name"] != self.name or macro["class"] != "BLOCK" or not macro["size"]:
            return [f"{name}: macro {macro['name']} class {macro['class']} size {macro['size']}"], ""
        signals = {pin: data for pin, data in macro["pins"].items() if data["use"] not in ("POWER", "GROUND")}
        supplies = {data["use"]: pin for pin, data in macro["pins"].items() if data["use"] in ("POWER", "GROUND")}
        by_side = {}
        for pin, data in sorted(signals.items()):
            if not data["rects"]:
                faults.append(f"{name}: pin {pin} has no shape")
                continue
            sides = pin_sides(data["rects"], macro["size"])
            if not sides:
                faults.append(f"{name}: pin {pin} is not on the outline")
            for side in sides:
                layers = by_side.setdefault(side, {})
                for rect in data["rects"]:
                    layers.setdefault(rect[0], set()).add(pin)
        for use in ("POWER", "GROUND"):
            if use not in supplies:
                faults.append(f"{name}: no {use.lower()} pin")
            elif not macro["pins"][supplies[use]]["rects"]:
                faults.append(f"{name}: supply pin {supplies[use]} has no shape")
        if not macro["obs"]:
            faults.append(f"{name}: no blockages")
        ports = set(self.netlist_ports())
        if set(signals) != ports:
            missing = sorted(ports - set(signals))[:3]
            extra = sorted(set(signals) - ports)[:3]
            faults.append(f"{name}: pins differ from the netlist's ports (missing {missing}, extra {extra})")
        sides = "; ".join(f"{side} " + " ".join(f"{layer}:{len(pins)}" for layer, pins in sorted(layers.items()))
                          for side, layers in sorted(by_side.items()))
        supply_layers = sorted({rect[0] for pin in supplies.values() for rect in macro["pins"][pin]["rects"]})
        detail = (f"{macro['size'][0]:.3f} x {macro['size'][1]:.3f} um, {len(signals)} pins ({sides}), "
                  f"supply {' '.join(sorted(supplies.values()))} on {' '.join(supply_layers)}, "
                  f"blockages {' '.join(sorted(macro['obs']))}")
        return faults, detail

    # ------------------------------------------------------------------------
    def liberty(self):
        faults = []
        names = [f"{self.name}_{corner.lower()}.lib" for corner in self.options.corners]
        if not self.need(faults, *names, f"{self.name}.v"):
            return faults, ""
        ports = set(self.netlist_ports())
        parts = []
        for corner, name in zip(self.options.corners, names):
            view = read_liberty(self.path(name))
            expected = kit_voltage(self.options.platform, corner)
            if view["library"] != f"{self.name}_{corner.lower()}" or view["cell"] != self.name:
                faults.append(f"{name}: library {view['library']} cell {view['cell']}")
            if view["voltage"] is None or expected is None or abs(view["voltage"] - expected) > 1e-6:
                faults.append(f"{name}: nominal voltage {view['voltage']}, the kit's {corner} is {expected}")
            if view["arcs"] == 0:
                faults.append(f"{name}: no timing arcs")
            if view["pins"] != ports:
                faults.append(f"{name}: pins differ from the netlist's ports")
            parts.append(f"{corner} {view['voltage']} V {view['arcs']} arcs")
        if self.name != self.options.partition:
            partition = self.options.partition
            for corner in self.options.corners:
                lib_name = f"{partition}_{corner.lower()}.lib"
                used = os.path.join(self.options.work, "inputs", partition, "abstract", lib_name)
                handed = os.path.join(self.options.handoff, partition, lib_name)
                if not os.path.isfile(used) or not os.path.isfile(handed):
                    faults.append(f"{lib_name}: missing beside the top's layout or in the hand-off")
                elif read_liberty(used)["body"] != read_liberty(handed)["body"]:
                    faults.append(f"{lib_name}: the top's layout read another {partition} view than the hand-off's")
            parts.append(f"{partition} views as the top's layout read them")
        return faults, ", ".join(parts)

    # ------------------------------------------------------------------------
    def netlist(self):
        faults = []
        names = [f"{self.name}.v", f"{self.name}_physical.v"]
        partition = self.options.partition
        if self.name != partition:
            names.append(f"{partition}.v")
        if not self.need(faults, *names):
            return faults, ""
        modules = read_netlist(self.path(f"{self.name}.v"))
        if self.name not in modules:
            return [f"{self.name}.v: no module {self.name}"], ""
        ports, instances = modules[self.name]
        masters = [master for master, _, _ in instances]
        scan = sum(master.startswith("SDF") for master in masters)
        tree = sum(instance.startswith("clkbuf") for _, instance, _ in instances)
        physical = sum(master.startswith(("FILLER", "TAPCELL")) for master in masters)
        if scan == 0:
            faults.append(f"{self.name}.v: no scan flops")
        if tree == 0:
            faults.append(f"{self.name}.v: no clock tree buffers")
        if physical:
            faults.append(f"{self.name}.v: {physical} fill or tap cells")
        physical_modules = read_netlist(self.path(f"{self.name}_physical.v"))
        physical_ports = physical_modules.get(self.name, ({}, []))[0]
        if not {"VDD", "VSS"} <= set(physical_ports):
            faults.append(f"{self.name}_physical.v: no supply ports")
        detail = f"{len(instances)} cells, {scan} scan flops, {tree} clock tree buffers"
        if self.name != partition:
            placed = [(instance, connected) for master, instance, connected in instances if master == partition]
            beside = read_netlist(self.path(f"{partition}.v"))
            if partition not in beside:
                faults.append(f"{partition}.v: no module {partition}")
            else:
                partition_ports = {re.sub(r"\[\d+\]$", "", port) for port in beside[partition][0]}
                for instance, connected in placed:
                    unknown = set(connected) - partition_ports
                    if unknown:
                        faults.append(f"{self.name}.v: {instance} connects {sorted(unknown)[:3]}, "
                                      f"which {partition}.v lacks")
            if sorted(instance for instance, _ in placed) != sorted(self.options.instances):
                faults.append(f"{self.name}.v: {partition} instances {[i for i, _ in placed]}")
            detail += f", {partition} x{len(placed)} as a module, {partition}.v beside it"
        return faults, detail

    # ------------------------------------------------------------------------
    def spef(self):
        faults = []
        names = [f"{self.name}_{corner.lower()}.spef" for corner in self.options.corners]
        if not self.need(faults, *names):
            return faults, ""
        nets = []
        for name in names:
            count = 0
            design = None
            with open(self.path(name)) as file:
                for line in file:
                    if line.split(maxsplit=1)[:1] == ["*DESIGN"]:
                        design = line.split()[1].strip('"')
                    elif line.startswith("*D_NET"):
                        count += 1
            if design != self.name or count == 0:
                faults.append(f"{name}: design {design}, {count} nets")
            nets.append(count)
        # every read-back session must find each loaded driver annotated
        for mode in self.options.modes:
            for corner in self.options.corners:
                report = os.path.join(self.work, f"check_{mode}_{corner.lower()}", "check.rpt")
                lines = read_lines(report) if os.path.isfile(report) else []
                if "annotation loaded_unannotated 0" not in lines:
                    faults.append(f"{report}: loaded drivers without parasitics, or no result")
        rules = os.path.basename(self.options.rules)
        return faults, f"{nets[0]} nets, every loaded driver annotated, {rules} at {' '.join(self.options.corners)}"

    # ------------------------------------------------------------------------
    def sdc(self):
        faults = []
        pairs = [(mode, corner) for mode in self.options.modes for corner in self.options.corners]
        names = [f"{self.name}_{mode}_{corner.lower()}.sdc" for mode, corner in pairs]
        if not self.need(faults, *names):
            return faults, ""
        for (mode, corner), name in zip(pairs, names):
            faults += check_sdc(self.path(name))
            folder = os.path.join(self.work, f"check_{mode}_{corner.lower()}")
            session_faults, findings = judge_session(
                folder, os.path.join(folder, "check.log"), os.path.join(folder, "status"),
                os.path.join(self.work, f"reference_{mode}_{corner.lower()}"), corner)
            faults += session_faults
            if findings and corner == self.options.corners[0]:
                self.notes.append(f"{name}: check_setup, as with the project's constraints: "
                                  + "; ".join(line[len("setup "):] for line in findings))
        return faults, (f"{' '.join(self.options.modes)} at {' '.join(self.options.corners)} "
                        f"({len(names)} files), standard commands only, each read back at its corner "
                        f"without a warning, slack as with the project's constraints there")


VIEWS = ["GDS", "LEF", "Liberty", "Netlist", "SPEF", "SDC"]


# ============================================================================
# README
# ============================================================================
def session_warnings(options, levels):
    """Distinct warnings of the sessions that wrote the views, with counts.
    They come from the project's constraints and the kit, and are listed for
    the reader, not judged."""
    notes = []
    for level in levels:
        counts = {}
        for file_name in sorted(os.listdir(level.work)) if os.path.isdir(level.work) else []:
            if not file_name.endswith(".log"):
                continue
            for line in read_lines(os.path.join(level.work, file_name)):
                if WARNING.search(line):
                    text = re.sub(r"/?(?:[\w.-]+/)+(?=[\w.-]+\.(?:lib|gz|sdc|v|lef|spef|odb)\b)", "", line.strip())
                    counts[text] = counts.get(text, 0) + 1
        notes += [f"{level.name} writing sessions, {count}x: {text}" for text, count in sorted(counts.items())]
    return notes


def write_readme(options, levels, lines):
    corners = " ".join(options.corners)
    text = [
        "Hase-GBX hand-off views",
        "=======================",
        "",
        "Generated by make handoff from the final routed databases of both levels.",
        "Each level's folder holds its own views. The top's netlist instantiates",
        f"{options.partition} as a module, and {options.partition}.v lies beside it.",
        "",
        "Parasitics",
        "----------",
    ]
    for corner in options.corners:
        text.append(f"{corner:3} extracted with {options.rules}")
    text += [
        "The kit has one set of extraction rules, so every corner's SPEF comes",
        "from the same rules and the corners differ in their Liberty alone.",
        "",
        "Constraints",
        "-----------",
        "One file a mode and corner, <level>_<mode>_<corner>.sdc, written back by",
        "the timer from the routed level with the project's constraints in a",
        "session that held that corner alone, as sign-off times each corner. Port",
        "budgets count from one register clock pin (-reference_pin), the one",
        "nearest that corner's mean clock arrival, so the files of one mode",
        "differ in that pin and in the comment that lists the session's",
        f"libraries. Corners: {corners}.",
        "Each file was read back at its corner on the hand-off netlist and SPEF",
        "alone, and gave the same slack and check_setup findings as the project's",
        "constraints in the writing session.",
        "",
        "Timing models and netlists",
        "--------------------------",
        "Each Liberty model was written from its own corner's session, with the",
        "input ports undriven, so no arc holds a driving cell's delay. The netlist",
        "<level>.v leaves out fill and tap cells, which have no timing view.",
        "<level>_physical.v keeps them, with the supply connections.",
        "",
        "Results",
        "-------",
    ]
    text += lines
    notes = [note for level in levels for note in level.notes]
    notes += session_warnings(options, levels)
    if notes:
        text += ["", "Notes", "-----"] + notes
    text += ["", "Files", "-----"]
    for level in levels:
        for file_name in sorted(os.listdir(level.folder)):
            path = os.path.join(level.folder, file_name)
            text.append(f"{level.name}/{file_name:28} {os.path.getsize(path):>11} {sha256(path)[:16]}")
    with open(os.path.join(options.handoff, "README.txt"), "w") as file:
        file.write("\n".join(text) + "\n")


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description="hand-off views")
    parser.add_argument("--handoff")
    parser.add_argument("--work")
    parser.add_argument("--levels", nargs="+")
    parser.add_argument("--partition")
    parser.add_argument("--instances", nargs="+")
    parser.add_argument("--corners", nargs="+")
    parser.add_argument("--modes", nargs="+")
    parser.add_argument("--rules")
    parser.add_argument("--platform")
    parser.add_argument("--empty-cells", default=r"fakeregfile_.*$")
    parser.add_argument("--sdc", help="one constraints file, alone or with its read-back session")
    parser.add_argument("--session")
    parser.add_argument("--log")
    parser.add_argument("--status")
    parser.add_argument("--reference", help="the writing session's results that the read-back must give")
    parser.add_argument("--corner")
    options = parser.parse_args()

    if options.sdc:
        faults = check_sdc(options.sdc)
        if options.session:
            faults += judge_session(options.session, options.log, options.status,
                                    options.reference, options.corner)[0]
        for fault in faults[:40]:
            print(f"FAIL {fault}")
        if len(faults) > 40:
            print(f"FAIL {options.sdc}: {len(faults) - 40} more faults")
        print(f"{'FAIL' if faults else 'PASS'} {options.sdc}")
        return 1 if faults else 0

    levels = [Level(options, name) for name in options.levels]
    lines = []
    failed = 0
    details = []
    for level in levels:
        for view in VIEWS:
            try:
                faults, detail = getattr(level, view.lower())()
            except Exception as error:
                faults, detail = [f"{view}: {type(error).__name__}: {error}"], ""
            verdict = "FAIL" if faults else "PASS"
            failed += bool(faults)
            text = detail if not faults else f"{faults[0]}" + (f" (and {len(faults) - 1} more)" if len(faults) > 1 else "")
            line = f"{verdict} {level.name:10} {view:8} {text}"
            lines.append(line)
            print(line)
            details += [f"{level.name} {view}: {fault}" for fault in faults]
    os.makedirs(options.work, exist_ok=True)
    with open(os.path.join(options.work, "faults.txt"), "w") as file:
        file.write("\n".join(details) + "\n")
    write_readme(options, levels, lines)
    if failed:
        print(f"handoff: {failed} views failed, every fault in {os.path.join(options.work, 'faults.txt')}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
