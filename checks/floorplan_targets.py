#!/usr/bin/env python3
# ============================================================================
# floorplan_targets.py : floorplan and scan targets of a placed level
# ============================================================================
"""Hold a level's settings and its floorplan and placed DEF to the targets.

Exits 1 on any miss, and on any target that cannot be judged.
"""
import argparse
import csv
import fnmatch
import os
import re
import sys
import tomllib

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
START_UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.005
ASPECT_TOLERANCE = 0.05
MIN_PIN_CHANNEL = 4.0
ORIENTATIONS = {"R0": "N", "MY": "FN"}
LAYER_RANGE = ("M1", "M6")
CHAINS_PER_CLOCK = {"clk_host": 2, "clk_line": 2}
EDGE_TOLERANCE = 1.0

# The top: partitions stacked against the east edge, channels of at most
# 10 um, a strip of rows of about 3 um, signal routing on M1 to M7 and the
# top's own chains on ports 16 to 19.
TOP_LAYER_RANGE = ("M1", "M7")
TOP_CHAINS = {"clk_host": [16, 17], "clk_line": [18], "clk_axi": [19]}
TOP_PARTITION_ORIENTATIONS = {"R0"}
MAX_CHANNEL = 10.0
EAST_STRIP = (2.5, 3.5)
# Bumps and feed points are written to 1 nm
ORIGIN_NET = "VDD"
GRID_TOLERANCE = 0.001
DEF_ORIENTATIONS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX",
                    "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


def tcl_pattern(pattern):
    """Tcl glob to fnmatch, with bus indices taken literally."""
    return re.sub(r"\[(\d+)\]", r"[[]\1[]]", pattern)


def plain(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_settings(path):
    import tkinter
    interpreter = tkinter.Tcl()
    interpreter.eval(f"source {{{path}}}")

    def value(name):
        return interpreter.eval(f"set {name}")

    def words(name):
        return list(interpreter.splitlist(value(name)))

    def optional(name, default=None):
        return value(name) if interpreter.eval(f"info exists {name}") == "1" else default

    if optional("lane_partitions") is not None:
        return read_top_settings(interpreter, value, words, optional)

    settings = {
        "level": "partition",
        "core_utilization": float(value("core_utilization")),
        "core_aspect": float(value("core_aspect")),
        "placed_utilization": float(value("placed_utilization")),
        "macro_halo": float(value("macro_halo")),
        "pin_channel": float(value("pin_channel")),
        "allowed_orientations": words("allowed_orientations"),
        "pin_layers": words("pin_layers"),
        "west_pins": words("west_pins"),
        "east_pins": words("east_pins"),
        "bottom_layer": value("bottom_layer"),
        "top_layer": value("top_layer"),
        "signal_layers": value("signal_layers"),
        "clock_layers": value("clock_layers"),
        "supply_pin_layer": value("supply_pin_layer"),
        "sync_first_stage": value("sync_first_stage"),
        "scan_prefix": words("scan_flop_twins")[1],
        "scan_exempt": list(interpreter.splitlist(optional("scan_exempt", ""))),
        "memories": [words("interleaver_memories"), words("buffer_memories")],
        "start_utilization": float(optional("start_utilization", START_UTILIZATION)),
    }
    settings["scan_chains"] = read_chains(interpreter, words("scan_chains"))
    return settings


def read_chains(interpreter, chains):
    return {chains[index]: [int(bit) for bit in interpreter.splitlist(chains[index + 1])]
            for index in range(0, len(chains), 2)}


def read_top_settings(interpreter, value, words, optional):
    deskew = words("deskew_memories")
    settings = {
        "level": "top",
        "lane_partitions": words("lane_partitions"),
        "partition_masters": words("partition_masters"),
        "partition_channel": float(value("partition_channel")),
        "partition_halo": float(value("partition_halo")),
        "partition_orientations": words("partition_orientations"),
        "east_strip": float(value("east_strip")),
        "column_utilization": float(value("column_utilization")),
        "start_utilization": optional("start_utilization"),
        "min_die_width": optional("min_die_width"),
        "placed_utilization": float(value("placed_utilization")),
        "macro_halo": float(value("macro_halo")),
        "pin_channel": float(value("pin_channel")),
        "allowed_orientations": words("allowed_orientations"),
        "deskew_prefix": deskew[0],
        "deskew_master": deskew[1],
        "deskew_orientation": deskew[2],
        "pin_layers": words("pin_layers"),
        "west_pins": words("west_pins"),
        "east_pins": words("east_pins"),
        "south_pins": words("south_pins"),
        "west_bus": value("west_bus"),
        "east_bus": value("east_bus"),
        "bottom_layer": value("bottom_layer"),
        "top_layer": value("top_layer"),
        "signal_layers": value("signal_layers"),
        "clock_layers": value("clock_layers"),
        "supply_pin_layer": value("supply_pin_layer"),
        "sync_first_stage": value("sync_first_stage"),
        "scan_prefix": words("scan_flop_twins")[1],
        "scan_exempt": list(interpreter.splitlist(optional("scan_exempt", ""))),
    }
    settings["scan_chains"] = read_chains(interpreter, words("scan_chains"))
    if optional("partition_connects") is not None:
        connect = interpreter.splitlist(words("partition_connects")[0])
        settings["partition_pin_layer"], settings["partition_strap_layer"] = connect[0], connect[1]
    if optional("bump_pitch") is not None:
        settings.update({
            "bump_pitch": float(value("bump_pitch")),
            "bump_pad": float(value("bump_pad")),
            "bump_nets": words("bump_nets"),
            "bump_layer": value("bump_layer"),
        })
    return settings


def read_lef(platform, extra=()):
    """Cell sizes and pin directions of the kit's cells, memories and partitions."""
    cells = {}
    folder = os.path.join(platform, "lef")
    paths = [os.path.join(folder, name) for name in sorted(os.listdir(folder))
             if name.startswith("asap7sc7p5t_28_") or name.startswith("fakeregfile")]
    for path in paths + list(extra):
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    cells[macro] = {"size": (0.0, 0.0), "pins": {}, "class": ""}
                elif macro and words[0] == "CLASS" and pin is None:
                    cells[macro]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif macro and words[0] == "SIZE":
                    cells[macro]["size"] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    cells[macro]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return cells


def read_def(path):
    text = open(path).read()
    layout = {"path": path}
    layout["units"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    layout["die"] = tuple(int(value) / layout["units"] for value in die.groups())

    rows = re.findall(r"\nROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text)
    layout["rows"] = [tuple(int(value) / layout["units"] if index < 2 else int(value)
                            for index, value in enumerate(row)) for row in rows]

    components = {}
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    if section:
        for entry in re.split(r"\n\s*- ", section.group(1))[1:]:
            words = entry.split()
            placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
            components[plain(words[0])] = {
                "master": words[1],
                "status": placed.group(1) if placed else "UNPLACED",
                "origin": (int(placed.group(2)) / layout["units"], int(placed.group(3)) / layout["units"]) if placed else None,
                "orientation": placed.group(4) if placed else None,
            }
    layout["components"] = components

    pins = {}
    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
    if section:
        for entry in re.split(r"\n\s*- ", section.group(1))[1:]:
            name = plain(entry.split()[0])
            use = re.search(r"\+ USE (\S+)", entry)
            ports = []
            for port in re.split(r"\+ PORT", entry)[1:] or [entry]:
                shape = re.search(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
                where = re.search(r"(?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", port)
                if shape and where:
                    x = int(where.group(1)) / layout["units"]
                    y = int(where.group(2)) / layout["units"]
                    ports.append((shape.group(1), x, y))
            pins[name] = {"use": use.group(1) if use else "SIGNAL", "ports": ports}
    layout["pins"] = pins

    nets = {}
    section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    if section:
        for entry in re.split(r"\n\s*- ", section.group(1))[1:]:
            name = plain(entry.split()[0])
            head = entry.split("+")[0]
            nets[name] = [(plain(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
    layout["nets"] = nets
    # Metal that carries shapes: pins, supply wiring and signal wiring, not
    # the track and via definitions.
    shapes = "".join(re.findall(r"\n(?:PINS|SPECIALNETS|NETS) \d+ ;(.*?)\nEND (?:PINS|SPECIALNETS|NETS)", text, re.S))
    layout["layers_used"] = sorted({int(number) for number in re.findall(r"\bM(\d+)\b", shapes)})
    pin_layers = {layer for pin in pins.values() if pin["use"] not in ("POWER", "GROUND")
                  for layer, _, _ in pin["ports"]}
    signal_nets = "".join(re.findall(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S))
    layout["signal_layers_used"] = sorted({int(number) for number in re.findall(r"\bM(\d+)\b", signal_nets)}
                                          | {layer_number(layer) for layer in pin_layers if layer_number(layer)})
    supply = "".join(re.findall(r"\nSPECIALNETS \d+ ;(.*?)\nEND SPECIALNETS", text, re.S))
    layout["supply_layers_used"] = sorted({int(number) for number in re.findall(r"\bM(\d+)\b", supply)})
    layout["supply_wires"], layout["supply_unparsed"] = read_special_wires(supply, layout["units"])
    return layout


def read_special_wires(section, units):
    """Straight special wires of each net as (layer, x1, y1, x2, y2, width) in um.

    Special wires end at their points, with no extension. Vias are skipped.
    Segments whose head cannot be read are returned apart.
    """
    wires = {}
    unparsed = []
    for entry in re.split(r"\n\s*- ", section)[1:]:
        net = plain(entry.split()[0])
        for segment in re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)\s|\bNEW\s", entry)[1:]:
            head = re.match(r"\s*(\S+) (\d+)((?: \+ (?:SHAPE|STYLE|MASK) \S+)*) (.*)", segment, re.S)
            if not head:
                unparsed.append(f"{net}: {segment.strip()[:60]}")
                continue
            layer, width = head.group(1), int(head.group(2)) / units
            points = []
            for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", head.group(4)):
                previous = points[-1] if points else (None, None)
                point = (previous[0] if x == "*" else int(x) / units,
                         previous[1] if y == "*" else int(y) / units)
                if None in point:
                    unparsed.append(f"{net}: {segment.strip()[:60]}")
                    points = []
                    break
                points.append(point)
            for start, end in zip(points, points[1:]):
                wires.setdefault(net, []).append((layer, start[0], start[1], end[0], end[1], width))
    return wires, unparsed


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
class Report:
    def __init__(self):
        self.failed = 0

    def check(self, passed, name, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failed += 1


def core_box(layout):
    rows = layout["rows"]
    if not rows:
        return None
    left = min(row[0] for row in rows)
    bottom = min(row[1] for row in rows)
    right = max(row[0] + row[2] * row[4] / layout["units"] for row in rows)
    top = max(row[1] + row[3] * 0.27 for row in rows)
    return left, bottom, right, top


def instance_box(component, cells):
    width, height = cells[component["master"]]["size"]
    if component["orientation"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x, y = component["origin"]
    return x, y, x + width, y + height


def is_macro(master, cells):
    return cells.get(master, {}).get("class", "").startswith("BLOCK")


def check_settings(settings, report):
    report.check(abs(settings["core_utilization"] - settings["start_utilization"]) < 1e-6, "settings utilization",
                 f"{settings['core_utilization']} against {settings['start_utilization']}")
    report.check(settings["pin_channel"] >= MIN_PIN_CHANNEL, "settings pin channel",
                 f"{settings['pin_channel']} um, at least {MIN_PIN_CHANNEL}")
    report.check(settings["macro_halo"] > 0, "settings halo", f"{settings['macro_halo']} um")
    orientations = set(settings["allowed_orientations"]) | {group[4] for group in settings["memories"]}
    report.check(orientations <= set(ORIENTATIONS), "settings orientation",
                 f"{sorted(orientations)} within {sorted(ORIENTATIONS)}")
    low, high = (layer_number(name) for name in LAYER_RANGE)
    layers = [settings["bottom_layer"], settings["top_layer"], settings["supply_pin_layer"]] + settings["pin_layers"]
    for span in (settings["signal_layers"], settings["clock_layers"]):
        layers += span.split("-")
    numbers = [layer_number(name) for name in layers]
    report.check(all(number is not None and low <= number <= high for number in numbers)
                 and settings["top_layer"] == LAYER_RANGE[1] and settings["bottom_layer"] == LAYER_RANGE[0],
                 "settings layers", f"{' '.join(layers)} within {LAYER_RANGE[0]}-{LAYER_RANGE[1]}")
    counts = {clock: len(bits) for clock, bits in settings["scan_chains"].items()}
    report.check(counts == CHAINS_PER_CLOCK, "settings chains", f"{counts} against {CHAINS_PER_CLOCK}")


def check_floorplan(layout, settings, cells, report):
    core = core_box(layout)
    if core is None:
        report.check(False, "floorplan utilization", f"{layout['path']} has no rows")
        return
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area = 0.0
    unknown = set()
    for component in layout["components"].values():
        master = component["master"]
        if master not in cells:
            unknown.add(master)
        elif cells[master]["class"] != "CORE WELLTAP":
            width, height = cells[master]["size"]
            area += width * height
    utilization = area / core_area
    report.check(not unknown and abs(utilization - settings["core_utilization"]) <= UTILIZATION_TOLERANCE,
                 "floorplan utilization",
                 f"{100 * utilization:.2f} % of a {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um core"
                 + (f", unknown cells {sorted(unknown)}" if unknown else ""))
    aspect = (core[2] - core[0]) / (core[3] - core[1])
    report.check(abs(aspect / settings["core_aspect"] - 1) <= ASPECT_TOLERANCE, "floorplan aspect",
                 f"{aspect:.3f} against {settings['core_aspect']}")


def check_macros(layout, settings, cells, report):
    core = core_box(layout)
    macros = {name: component for name, component in layout["components"].items()
              if is_macro(component["master"], cells)}
    if not macros or core is None:
        report.check(False, "macros", "no memories or no core")
        return
    centre = (core[0] + core[2]) / 2
    boxes = {}
    for name, component in sorted(macros.items()):
        group = next((group for group in settings["memories"]
                      if fnmatch.fnmatchcase(name, group[0]) and component["master"] == group[1]), None)
        if group is None:
            report.check(False, "macro group", f"{name} matches no memory group")
            continue
        if component["origin"] is None or component["status"] not in ("FIXED", "FIRM", "PLACED"):
            report.check(False, "macro placed", f"{name} is {component['status']}")
            continue
        orientation = DEF_ORIENTATIONS.get(component["orientation"], component["orientation"])
        report.check(orientation in settings["allowed_orientations"] and orientation in ORIENTATIONS,
                     "macro orientation", f"{name} {orientation}")
        box = instance_box(component, cells)
        boxes[name] = (box, orientation)
        pattern, master, edge, half, _ = group
        on_edge = abs(box[3] - core[3]) <= EDGE_TOLERANCE if edge == "north" else abs(box[1] - core[1]) <= EDGE_TOLERANCE
        in_half = box[2] <= centre if half == "west" else box[0] >= centre
        inside = box[0] >= core[0] - 1e-6 and box[2] <= core[2] + 1e-6 and box[1] >= core[1] - 1e-6 and box[3] <= core[3] + 1e-6
        report.check(on_edge and in_half and inside, "macro place",
                     f"{name} at ({box[0]:.3f}, {box[1]:.3f}) on the {edge} edge, {half} half")

    # Pin channels: the kit memories have their pins on the west edge, so R0
    # faces west and MY faces east.
    for name, (box, orientation) in sorted(boxes.items()):
        faces_west = orientation == "R0"
        gap = (box[0] - core[0]) if faces_west else (core[2] - box[2])
        for other, (other_box, _) in boxes.items():
            if other == name or other_box[3] <= box[1] or other_box[1] >= box[3]:
                continue
            if faces_west and other_box[2] <= box[0] + 1e-6:
                gap = min(gap, box[0] - other_box[2])
            if not faces_west and other_box[0] >= box[2] - 1e-6:
                gap = min(gap, other_box[0] - box[2])
        needed = max(settings["pin_channel"], MIN_PIN_CHANNEL) - 0.06
        report.check(gap >= needed, "macro pin channel",
                     f"{name} faces {'west' if faces_west else 'east'} onto {gap:.3f} um")
    return boxes


def check_keepouts(layout, settings, cells, boxes, report):
    halo = settings["macro_halo"]
    intruders = []
    for name, component in layout["components"].items():
        if component["origin"] is None or is_macro(component["master"], cells) or component["master"] not in cells:
            continue
        cell = instance_box(component, cells)
        for macro, (box, _) in boxes.items():
            if (cell[0] < box[2] + halo - 1e-6 and cell[2] > box[0] - halo + 1e-6
                    and cell[1] < box[3] + halo - 1e-6 and cell[3] > box[1] - halo + 1e-6):
                intruders.append(f"{name} in {macro}")
    report.check(not intruders, "keep-out", f"{len(intruders)} cells within {halo} um of a memory"
                 + (f", such as {intruders[0]}" if intruders else ""))


def check_pins(layout, settings, report):
    die = layout["die"]
    signal = {name: pin for name, pin in layout["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    supply = {name: pin for name, pin in layout["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    if not signal:
        report.check(False, "pin side", "no signal pins")
        return
    misplaced = []
    for name, pin in sorted(signal.items()):
        west = any(fnmatch.fnmatchcase(name, tcl_pattern(pattern)) for pattern in settings["west_pins"])
        east = any(fnmatch.fnmatchcase(name, tcl_pattern(pattern)) for pattern in settings["east_pins"])
        wanted = "west" if west and not east else "east" if east and not west else None
        for layer, x, y in pin["ports"] or [(None, None, None)]:
            if x is None:
                side = "unplaced"
            elif abs(x - die[0]) < 0.2:
                side = "west"
            elif abs(x - die[2]) < 0.2:
                side = "east"
            elif abs(y - die[1]) < 0.2:
                side = "south"
            elif abs(y - die[3]) < 0.2:
                side = "north"
            else:
                side = "inside"
            if wanted is None or side != wanted or layer not in settings["pin_layers"]:
                misplaced.append(f"{name} on the {side} edge ({layer}), wanted {wanted or 'no side given'}")
    report.check(not misplaced, "pin side", f"{len(signal)} pins, {len(misplaced)} misplaced"
                 + "".join(f"\n    {line}" for line in misplaced[:10]))
    wrong = [name for name, pin in supply.items() if any(layer != settings["supply_pin_layer"] for layer, _, _ in pin["ports"])]
    report.check(bool(supply) and not wrong, "supply pins",
                 f"{', '.join(sorted(supply)) or 'none'} on {settings['supply_pin_layer']}")


def check_layers(layout, settings, report):
    top = layer_number(LAYER_RANGE[1])
    above = [number for number in layout["layers_used"] if number > top]
    report.check(not above, "routing layers", f"metal used {layout['layers_used']}, top M{top}")


def check_top_layers(layout, settings, report):
    top = layer_number(TOP_LAYER_RANGE[1])
    above = [number for number in layout["signal_layers_used"] if number > top]
    report.check(not above, "routing layers", f"signal metal used {layout['signal_layers_used']}, top M{top}")
    supply_top = layer_number(settings["supply_pin_layer"])
    above = [number for number in layout["supply_layers_used"] if number > supply_top]
    report.check(not above and supply_top in layout["supply_layers_used"], "supply layers",
                 f"supply metal used {layout['supply_layers_used']}, top {settings['supply_pin_layer']}")


def check_scan(layout, settings, cells, report, spares=None):
    nets = layout["nets"]
    components = layout["components"]
    if not nets:
        report.check(False, "scan chains", "the DEF has no nets")
        return
    net_of = {}
    for net, connections in nets.items():
        for connection in connections:
            net_of[connection] = net

    def direction(inst, pin):
        if inst == "PIN":
            return "INPUT" if layout["pins"].get(pin, {}).get("use") else "INPUT"
        master = components.get(inst, {}).get("master", "")
        return cells.get(master, {}).get("pins", {}).get(pin, "")

    def driver(net):
        for inst, pin in nets.get(net, []):
            if inst == "PIN":
                return inst, pin
            if direction(inst, pin) == "OUTPUT":
                return inst, pin
        return None

    def clock_port(flop):
        net = net_of.get((flop, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            for inst, pin in nets[net]:
                if inst == "PIN":
                    return pin
            source = driver(net)
            if source is None:
                return None
            master = components[source[0]]["master"]
            inputs = [pin for pin, way in cells[master]["pins"].items() if way == "INPUT"]
            step = "CLK" if "CLK" in inputs else inputs[0] if len(inputs) == 1 else None
            if step is None:
                return None
            net = net_of.get((source[0], step))
        return None

    def follow(net, inverted):
        """Loads of a chain net through buffers: the next SI, or the scan output."""
        stops = []
        for inst, pin in nets.get(net, []):
            if inst == "PIN" and pin.startswith("scan_out"):
                stops.append(("port", pin, inverted))
            elif inst != "PIN" and pin == "SI":
                stops.append(("flop", inst, inverted))
            elif inst != "PIN" and direction(inst, pin) == "INPUT":
                master = components[inst]["master"]
                outputs = [name for name, way in cells[master]["pins"].items() if way == "OUTPUT"]
                inputs = [name for name, way in cells[master]["pins"].items() if way == "INPUT"]
                if len(inputs) == 1 and len(outputs) == 1 and master.startswith(("BUF", "HB", "INV", "CKINV")):
                    following = net_of.get((inst, outputs[0]))
                    if following:
                        stops += follow(following, inverted ^ ("INV" in master))
        return stops

    scan_flops = {name for name, component in components.items()
                  if component["master"].startswith(settings["scan_prefix"] + "x")}
    seen = set()
    expected = {bit: clock for clock, bits in settings["scan_chains"].items() for bit in bits}
    found = 0
    for bit, clock in sorted(expected.items()):
        start = net_of.get(("PIN", f"scan_in[{bit}]"))
        if start is None:
            report.check(False, "scan chain", f"scan_in[{bit}] has no net")
            continue
        order = []
        stops = follow(start, False)
        end = None
        while True:
            if len(stops) != 1:
                break
            kind, name, _ = stops[0]
            if kind == "port":
                end = name
                break
            if name in seen or name in order:
                break
            order.append(name)
            stops = follow(net_of.get((name, "QN")), False)
        clocks = {clock_port(flop) for flop in order}
        tail = order[-1] if order else ""
        ok = (end == f"scan_out[{bit}]" and clocks == {clock} and order
              and not fnmatch.fnmatchcase(tail, settings["sync_first_stage"]))
        report.check(bool(ok), "scan chain",
                     f"scan_in[{bit}] to {end}: {len(order)} flops on {sorted(str(c) for c in clocks)}, tail {tail}")
        seen.update(order)
        found += 1 if ok else 0
    report.check(found == len(expected), "scan chain count", f"{found} of {len(expected)} chains whole")
    # Spare flip-flops join no chain.
    spare_flops = {name for name in scan_flops if spares and name.startswith(spares)}
    report.check(seen == scan_flops - spare_flops and bool(scan_flops), "scan coverage",
                 f"{len(seen)} of {len(scan_flops) - len(spare_flops)} scan flops on a chain")
    if spares:
        report.check(bool(spare_flops) and not spare_flops & seen, "scan spares",
                     f"{len(spare_flops)} spare flip-flops, {len(spare_flops & seen)} of them on a chain")
    plain_flops = [name for name, component in components.items()
                   if component["master"].startswith(("DFF", "DHL", "DLL"))
                   and not any(fnmatch.fnmatchcase(name, pattern) for pattern in settings["scan_exempt"])]
    report.check(not plain_flops, "scan swap", f"{len(plain_flops)} storage cells without scan"
                 + (f", such as {plain_flops[0]}" if plain_flops else ""))


def check_placed(layout, settings, cells, report):
    core = core_box(layout)
    unplaced = [name for name, component in layout["components"].items() if component["origin"] is None]
    report.check(not unplaced, "placed", f"{len(unplaced)} unplaced instances")
    if core is None:
        return
    area = sum(cells[component["master"]]["size"][0] * cells[component["master"]]["size"][1]
               for component in layout["components"].values() if component["master"] in cells)
    utilization = area / ((core[2] - core[0]) * (core[3] - core[1]))
    report.check(utilization <= settings["placed_utilization"], "placed utilization",
                 f"{100 * utilization:.1f} %, at most {100 * settings['placed_utilization']:.0f} %")


# ----------------------------------------------------------------------------
# Checks of the top
# ----------------------------------------------------------------------------
def check_top_settings(settings, report):
    if settings["start_utilization"] is not None:
        target = float(settings["start_utilization"])
        report.check(abs(settings["column_utilization"] - target) < 1e-6, "settings utilization",
                     f"column {settings['column_utilization']} against {target}")
    report.check(0 < settings["partition_channel"] <= MAX_CHANNEL, "settings channel",
                 f"{settings['partition_channel']} um, at most {MAX_CHANNEL}")
    report.check(EAST_STRIP[0] <= settings["east_strip"] <= EAST_STRIP[1], "settings east strip",
                 f"{settings['east_strip']} um within {EAST_STRIP}")
    report.check(settings["pin_channel"] >= MIN_PIN_CHANNEL, "settings pin channel",
                 f"{settings['pin_channel']} um, at least {MIN_PIN_CHANNEL}")
    orientations = set(settings["allowed_orientations"]) | {settings["deskew_orientation"]}
    report.check(orientations <= set(ORIENTATIONS), "settings orientation",
                 f"{sorted(orientations)} within {sorted(ORIENTATIONS)}")
    report.check(set(settings["partition_orientations"]) <= TOP_PARTITION_ORIENTATIONS, "settings orientation",
                 f"partitions {settings['partition_orientations']} within {sorted(TOP_PARTITION_ORIENTATIONS)}")
    low, high = (layer_number(name) for name in TOP_LAYER_RANGE)
    layers = [settings["bottom_layer"], settings["top_layer"]] + settings["pin_layers"]
    for span in (settings["signal_layers"], settings["clock_layers"]):
        layers += span.split("-")
    numbers = [layer_number(name) for name in layers]
    report.check(all(number is not None and low <= number <= high for number in numbers)
                 and settings["top_layer"] == TOP_LAYER_RANGE[1] and settings["bottom_layer"] == TOP_LAYER_RANGE[0],
                 "settings layers", f"{' '.join(layers)} within {TOP_LAYER_RANGE[0]}-{TOP_LAYER_RANGE[1]}")
    report.check(settings["scan_chains"] == TOP_CHAINS, "settings chains",
                 f"{settings['scan_chains']} against {TOP_CHAINS}")


def partition_boxes(layout, settings, cells, report):
    """Boxes of the partitions in the settings' order, north first."""
    boxes = []
    for name in settings["lane_partitions"]:
        component = layout["components"].get(name)
        if component is None or component["origin"] is None or component["master"] not in cells:
            report.check(False, "partition placed", f"{name} is missing or unplaced")
            return None
        orientation = DEF_ORIENTATIONS.get(component["orientation"], component["orientation"])
        report.check(orientation in settings["partition_orientations"] and orientation in TOP_PARTITION_ORIENTATIONS,
                     "partition orientation", f"{name} {orientation}")
        boxes.append((name, instance_box(component, cells)))
    return boxes


def check_partitions(layout, settings, cells, report):
    core = core_box(layout)
    boxes = partition_boxes(layout, settings, cells, report)
    if not boxes or core is None:
        report.check(False, "partition order", "no partitions or no core")
        return None
    ordered = all(upper[1][1] > lower[1][3] for upper, lower in zip(boxes, boxes[1:]))
    report.check(ordered, "partition order",
                 ", ".join(f"{name} at y {box[1]:.3f}" for name, box in boxes) + ", north to south")
    for (upper, upper_box), (lower, lower_box) in zip(boxes, boxes[1:]):
        gap = upper_box[1] - lower_box[3]
        report.check(0 < gap <= MAX_CHANNEL and abs(gap - settings["partition_channel"]) <= 0.2,
                     "partition channel", f"{upper} to {lower}: {gap:.3f} um, at most {MAX_CHANNEL}")
    lefts = {round(box[0], 3) for _, box in boxes}
    strip = min(core[2] - box[2] for _, box in boxes) - settings["partition_halo"]
    report.check(len(lefts) == 1 and EAST_STRIP[0] <= strip <= EAST_STRIP[1], "partition east edge",
                 f"stack in one column, rows of {strip:.3f} um to the east core edge")
    return boxes


def check_top_utilization(layout, settings, cells, partitions, report):
    if settings["min_die_width"] is not None:
        width = layout["die"][2] - layout["die"][0]
        report.check(width >= float(settings["min_die_width"]), "die width",
                     f"{width:.3f} um, at least {float(settings['min_die_width']):.1f}")
    core = core_box(layout)
    if core is None or not partitions:
        report.check(False, "floorplan utilization", f"{layout['path']} has no rows or partitions")
        return
    column_right = min(box[0] for _, box in partitions) - settings["partition_halo"]
    column_area = (column_right - core[0]) * (core[3] - core[1])
    area = 0.0
    for component in layout["components"].values():
        master = component["master"]
        if master in cells and cells[master]["class"] != "CORE WELLTAP" and master not in settings["partition_masters"]:
            width, height = cells[master]["size"]
            area += width * height
    utilization = area / column_area
    report.check(abs(utilization - settings["column_utilization"]) <= UTILIZATION_TOLERANCE, "floorplan utilization",
                 f"{100 * utilization:.2f} % of a {column_right - core[0]:.3f} um west column")


def check_deskew(layout, settings, cells, partitions, report):
    core = core_box(layout)
    column_right = min(box[0] for _, box in partitions) - settings["partition_halo"]
    boxes = {}
    for lane, (partition, band) in enumerate(partitions):
        prefix = settings["deskew_prefix"].replace("%d", str(lane))
        members = {name: component for name, component in layout["components"].items()
                   if name.startswith(prefix) and component["master"] == settings["deskew_master"]}
        report.check(len(members) == 3, "deskew memories", f"lane {lane}: {len(members)} memories")
        low = band[1] - settings["partition_channel"] / 2
        high = band[3] + settings["partition_channel"] / 2
        for name, component in sorted(members.items()):
            if component["origin"] is None:
                report.check(False, "macro placed", f"{name} is unplaced")
                continue
            orientation = DEF_ORIENTATIONS.get(component["orientation"], component["orientation"])
            report.check(orientation in settings["allowed_orientations"] and orientation in ORIENTATIONS,
                         "macro orientation", f"{name} {orientation}")
            box = instance_box(component, cells)
            boxes[name] = (box, orientation)
            report.check(box[0] >= core[0] - 1e-6 and box[2] <= column_right + 1e-6 and box[1] >= low and box[3] <= high,
                         "macro place", f"{name} at ({box[0]:.3f}, {box[1]:.3f}) in the band of {partition}")

    # The memories' pins lie on their west edge, so R0 faces west.
    for name, (box, orientation) in sorted(boxes.items()):
        faces_west = orientation == "R0"
        gap = (box[0] - core[0]) if faces_west else (column_right - box[2])
        for other, (other_box, _) in boxes.items():
            if other == name or other_box[3] <= box[1] or other_box[1] >= box[3]:
                continue
            if faces_west and other_box[2] <= box[0] + 1e-6:
                gap = min(gap, box[0] - other_box[2])
            if not faces_west and other_box[0] >= box[2] - 1e-6:
                gap = min(gap, other_box[0] - box[2])
        report.check(gap >= max(settings["pin_channel"], MIN_PIN_CHANNEL) - 0.06, "macro pin channel",
                     f"{name} faces {'west' if faces_west else 'east'} onto {gap:.3f} um")
    return boxes


def check_top_keepouts(layout, settings, cells, memories, partitions, report):
    keepouts = [(name, box, settings["macro_halo"]) for name, (box, _) in memories.items()]
    keepouts += [(name, box, settings["partition_halo"]) for name, box in partitions]
    intruders = []
    for name, component in layout["components"].items():
        master = component["master"]
        if component["origin"] is None or master not in cells or is_macro(master, cells):
            continue
        cell = instance_box(component, cells)
        for macro, box, halo in keepouts:
            if (cell[0] < box[2] + halo - 1e-6 and cell[2] > box[0] - halo + 1e-6
                    and cell[1] < box[3] + halo - 1e-6 and cell[3] > box[1] - halo + 1e-6):
                intruders.append(f"{name} in {macro}")
    report.check(not intruders, "keep-out", f"{len(intruders)} cells within the halo of a memory or partition"
                 + (f", such as {intruders[0]}" if intruders else ""))


def check_top_pins(layout, settings, partitions, report):
    die = layout["die"]
    signal = {name: pin for name, pin in layout["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    if not signal:
        report.check(False, "pin side", "no signal pins")
        return
    sides = {"west": settings["west_pins"], "east": settings["east_pins"], "south": settings["south_pins"]}
    bands = {}
    for bus in (settings["west_bus"], settings["east_bus"]):
        for lane, (_, box) in enumerate(partitions or []):
            bands[tcl_pattern(bus.replace("%d", str(lane)))] = (box[1], box[3])
    misplaced = []
    for name, pin in sorted(signal.items()):
        wanted = [side for side, patterns in sides.items()
                  if any(fnmatch.fnmatchcase(name, tcl_pattern(pattern)) for pattern in patterns)]
        band = next((span for pattern, span in bands.items() if fnmatch.fnmatchcase(name, pattern)), None)
        for layer, x, y in pin["ports"] or [(None, None, None)]:
            if x is None:
                side = "unplaced"
            elif abs(x - die[0]) < 0.2:
                side = "west"
            elif abs(x - die[2]) < 0.2:
                side = "east"
            elif abs(y - die[1]) < 0.2:
                side = "south"
            elif abs(y - die[3]) < 0.2:
                side = "north"
            else:
                side = "inside"
            level = band is None or (band[0] - 1e-6 <= y <= band[1] + 1e-6)
            if len(wanted) != 1 or side != wanted[0] or layer not in settings["pin_layers"] or not level:
                misplaced.append(f"{name} on the {side} edge ({layer}), wanted {wanted or 'no side given'}"
                                 + ("" if level else ", not level with its partition"))
    report.check(not misplaced, "pin side", f"{len(signal)} pins, {len(misplaced)} misplaced"
                 + "".join(f"\n    {line}" for line in misplaced[:10]))


def check_top_placed(layout, settings, cells, report):
    core = core_box(layout)
    unplaced = [name for name, component in layout["components"].items() if component["origin"] is None]
    report.check(not unplaced, "placed", f"{len(unplaced)} unplaced instances")
    if core is None:
        return
    area = 0.0
    partition_area = 0.0
    for component in layout["components"].values():
        master = component["master"]
        if master not in cells:
            continue
        width, height = cells[master]["size"]
        if master in settings["partition_masters"]:
            partition_area += width * height
        else:
            area += width * height
    utilization = area / ((core[2] - core[0]) * (core[3] - core[1]) - partition_area)
    report.check(utilization <= settings["placed_utilization"], "placed utilization",
                 f"{100 * utilization:.1f} % of the core outside the partitions, "
                 f"at most {100 * settings['placed_utilization']:.0f} %")


# ----------------------------------------------------------------------------
# Bumps
# ----------------------------------------------------------------------------
def read_bumps(path):
    with open(path, newline="") as table:
        rows = list(csv.reader(line for line in table if line.strip() and not line.startswith("#")))
    if not rows or rows[0][:4] != ["bump", "net", "x_um", "y_um"]:
        raise ValueError(f"{path} does not begin with the header bump,net,x_um,y_um")
    bumps = []
    for row in rows[1:]:
        if len(row) != len(rows[0]):
            raise ValueError(f"{path}: unparsed row {','.join(row)}")
        bumps.append({"name": row[0], "net": row[1], "x": float(row[2]), "y": float(row[3])})
    if not bumps:
        raise ValueError(f"{path} holds no bumps")
    return bumps


def read_sources(path, table=None):
    """Feed points of each net, from [power] of a sign-off config or the top of the grid stage's file."""
    with open(path, "rb") as source:
        data = tomllib.load(source)
    if table:
        data = data.get(table, {})
    sources = data.get("sources")
    if not isinstance(sources, dict) or not sources:
        raise ValueError(f"{path} holds no sources" + (f" under [{table}]" if table else ""))
    points = {}
    for net, entries in sources.items():
        if not isinstance(entries, list) or not entries:
            raise ValueError(f"{path}: sources.{net} holds no points")
        for entry in entries:
            if (not isinstance(entry, list) or len(entry) != 3 or not isinstance(entry[0], str)
                    or not all(isinstance(value, (int, float)) for value in entry[1:])):
                raise ValueError(f"{path}: sources.{net} has the malformed point {entry!r}")
        points[net] = [(layer, float(x), float(y)) for layer, x, y in entries]
    return points


def listed(items, limit=8):
    return "".join(f"\n    {item}" for item in items[:limit]) + (
        f"\n    and {len(items) - limit} more" if len(items) > limit else "")


def on_strap(wire, x, y):
    _, x1, y1, x2, y2, width = wire
    half = width / 2 + GRID_TOLERANCE / 2
    if abs(x1 - x2) < GRID_TOLERANCE:
        return abs(x - x1) <= half and min(y1, y2) - GRID_TOLERANCE / 2 <= y <= max(y1, y2) + GRID_TOLERANCE / 2
    if abs(y1 - y2) < GRID_TOLERANCE:
        return abs(y - y1) <= half and min(x1, x2) - GRID_TOLERANCE / 2 <= x <= max(x1, x2) + GRID_TOLERANCE / 2
    return False


def check_bumps(layout, settings, arguments, report):
    given = [arguments.bumps, arguments.power_sources, arguments.signoff_config]
    if "bump_pitch" not in settings:
        if any(given):
            report.check(False, "bump inputs", "bump files given, but the settings define no bump_pitch")
        return
    if not all(given):
        report.check(False, "bump inputs", "the settings define bump_pitch, so --bumps, --power-sources "
                     "and --signoff-config are all needed")
        return
    try:
        bumps = read_bumps(arguments.bumps)
        generated = read_sources(arguments.power_sources)
        sources = read_sources(arguments.signoff_config, "power")
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        report.check(False, "bump inputs", str(error))
        return

    pitch = settings["bump_pitch"]
    half_pad = settings["bump_pad"] / 2
    nets = settings["bump_nets"]
    layer = settings["bump_layer"]
    left, bottom, right, top = layout["die"]

    # Grid and nets
    grid = {}
    off_grid = []
    wrong_net = []
    for bump in bumps:
        column = round((bump["x"] - left) / pitch)
        row = round((bump["y"] - bottom) / pitch)
        x, y = left + column * pitch, bottom + row * pitch
        inside = left - GRID_TOLERANCE <= bump["x"] <= right + GRID_TOLERANCE and \
            bottom - GRID_TOLERANCE <= bump["y"] <= top + GRID_TOLERANCE
        if abs(bump["x"] - x) > GRID_TOLERANCE or abs(bump["y"] - y) > GRID_TOLERANCE or not inside:
            off_grid.append(f"{bump['name']} at ({bump['x']:.3f}, {bump['y']:.3f}) is "
                            f"{max(abs(bump['x'] - x), abs(bump['y'] - y)):.3f} um off the grid point "
                            f"({x:.3f}, {y:.3f})" + ("" if inside else ", outside the die"))
            continue
        grid.setdefault((column, row), []).append(bump)
        wanted = nets[(column + row) % len(nets)]
        if bump["net"] != wanted:
            wrong_net.append(f"{bump['name']} at ({x:.3f}, {y:.3f}) is {bump['net']}, wanted {wanted}")
    report.check(not off_grid, "bump grid", f"{len(bumps)} bumps, {len(off_grid)} off the {pitch} um grid "
                 f"from the die's origin ({left:.3f}, {bottom:.3f})" + listed(off_grid))
    report.check(not wrong_net and nets[0] == ORIGIN_NET, "bump nets",
                 f"{' and '.join(nets)} alternate along rows and columns from {nets[0]} at the origin "
                 f"({ORIGIN_NET} wanted), {len(wrong_net)} bumps on the wrong net" + listed(wrong_net))

    columns = int((right - left + GRID_TOLERANCE) // pitch) + 1
    rows = int((top - bottom + GRID_TOLERANCE) // pitch) + 1
    missing = [f"({left + column * pitch:.3f}, {bottom + row * pitch:.3f}) has no bump"
               for column in range(columns) for row in range(rows) if (column, row) not in grid]
    doubled = [f"({left + column * pitch:.3f}, {bottom + row * pitch:.3f}) has "
               + ", ".join(bump["name"] for bump in placed)
               for (column, row), placed in sorted(grid.items()) if len(placed) > 1]
    report.check(not missing and not doubled, "bump coverage",
                 f"{columns} x {rows} grid points on the die, {len(missing)} without a bump, "
                 f"{len(doubled)} with more than one" + listed(missing + doubled))

    # Feed points against the straps and the pads
    wires = layout["supply_wires"]
    unparsed = layout["supply_unparsed"]
    straps = {net: [wire for wire in wires.get(net, []) if wire[0] == layer] for net in nets}
    report.check(all(straps.values()) and not unparsed, "bump straps",
                 ", ".join(f"{len(found)} {net} straps" for net, found in straps.items())
                 + f" on {layer} in {layout['path']}" + listed(unparsed))

    off_strap = []
    off_pad = []
    for net, points in sorted(sources.items()):
        for point_layer, x, y in points:
            where = f"{net} point ({point_layer}, {x:.3f}, {y:.3f})"
            if point_layer != layer or not any(on_strap(wire, x, y) for wire in straps.get(net, [])):
                off_strap.append(f"{where} lies on no {layer} strap of {net}")
            if not any(bump["net"] == net and max(abs(x - bump["x"]), abs(y - bump["y"])) <= half_pad + GRID_TOLERANCE
                       for bump in bumps):
                off_pad.append(f"{where} lies under no {net} pad ({settings['bump_pad']} um)")
    count = sum(len(points) for points in sources.values())
    unknown = sorted(set(sources) - set(nets))
    report.check(not off_strap and not unknown, "bump feed strap",
                 f"{count} feed points of {arguments.signoff_config}, {len(off_strap)} off their net's "
                 f"{layer} straps" + (f", nets {unknown} have no bumps" if unknown else "") + listed(off_strap))
    report.check(not off_pad, "bump feed pad",
                 f"{count} feed points, {len(off_pad)} outside every pad of their net" + listed(off_pad))

    unfed = [f"{bump['name']} ({bump['net']}) at ({bump['x']:.3f}, {bump['y']:.3f}) has no feed point under its pad"
             for bump in bumps
             if not any(max(abs(x - bump["x"]), abs(y - bump["y"])) <= half_pad + GRID_TOLERANCE
                        for _, x, y in sources.get(bump["net"], []))]
    report.check(not unfed, "bump fed", f"{len(bumps)} bumps, {len(unfed)} without a feed point" + listed(unfed))

    # The settings' copy against the grid stage's file
    def rounded(points):
        return {net: sorted((point_layer, round(x, 3), round(y, 3)) for point_layer, x, y in entries)
                for net, entries in points.items()}
    copy, written = rounded(sources), rounded(generated)
    differences = []
    for net in sorted(set(copy) | set(written)):
        extra = sorted(set(copy.get(net, [])) - set(written.get(net, [])))
        lost = sorted(set(written.get(net, [])) - set(copy.get(net, [])))
        if extra or lost or len(copy.get(net, [])) != len(written.get(net, [])):
            differences.append(f"{net}: {len(copy.get(net, []))} points against {len(written.get(net, []))}, "
                               f"{len(extra)} not in the grid stage's file, {len(lost)} missing")
    report.check(not differences, "bump sources",
                 f"{arguments.signoff_config} against {arguments.power_sources}" + listed(differences))


# ----------------------------------------------------------------------------
# Partition feed points
# ----------------------------------------------------------------------------
def read_partition_pins(path):
    """Name of a partition and its supply pin shapes by net, from its DEF or LEF abstract.

    Shapes are (layer, x1, y1, x2, y2) in um from the partition's origin.
    Shapes that cannot be read are returned apart.
    """
    with open(path) as view:
        text = view.read()
    if path.endswith(".lef"):
        return read_abstract_supply_pins(path, text)
    return read_layout_supply_pins(path, text)


def read_layout_supply_pins(path, text):
    design = re.search(r"\nDESIGN (\S+) ;", text)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \)", text)
    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
    if not (design and units and die and section):
        raise ValueError(f"{path} lacks its DESIGN, UNITS, DIEAREA or PINS")
    units = float(units.group(1))
    left, bottom = (int(value) for value in die.groups())
    pins = {}
    unparsed = []
    for entry in re.split(r"\n\s*- ", section.group(1))[1:]:
        use = re.search(r"\+ USE (\S+)", entry)
        if not use or use.group(1) not in ("POWER", "GROUND"):
            continue
        net = re.search(r"\+ NET (\S+)", entry)
        net = plain(net.group(1) if net else entry.split()[0])
        pins.setdefault(net, [])
        # Pin shapes turn about the pin's own origin, and supply pins are
        # written N, so any other orientation is left unread.
        for port in re.split(r"\+ PORT\b", entry)[1:] or [entry]:
            shapes = re.findall(r"\+ LAYER (\S+)(?: [A-Z]+ \d+)* \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            where = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if (len(shapes) != len(re.findall(r"\+ (?:LAYER|POLYGON|VIA)\b", port))
                    or not where or where.group(3) != "N"):
                unparsed.append(f"{net}: {' '.join(port.split())[:60]}")
                continue
            x = int(where.group(1)) - left
            y = int(where.group(2)) - bottom
            for layer, x1, y1, x2, y2 in shapes:
                x1, x2 = sorted((x + int(x1), x + int(x2)))
                y1, y2 = sorted((y + int(y1), y + int(y2)))
                pins[net].append((layer, x1 / units, y1 / units, x2 / units, y2 / units))
    return design.group(1), pins, unparsed


def read_abstract_supply_pins(path, text):
    macros = re.findall(r"^\s*MACRO (\S+)", text, re.M)
    if len(macros) != 1:
        raise ValueError(f"{path} holds {len(macros)} macros, one wanted")
    origin = re.search(r"^\s*ORIGIN (\S+) (\S+) ;", text, re.M)
    shift = (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0)
    pins = {}
    unparsed = []
    for name, body in re.findall(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
        use = re.search(r"^\s*USE (\S+) ;", body, re.M)
        if not use or use.group(1) not in ("POWER", "GROUND"):
            continue
        pins.setdefault(name, [])
        for port in re.findall(r"^\s*PORT\s*\n(.*?)^\s*END\s*$", body, re.M | re.S):
            layer = None
            for statement in port.split(";"):
                words = statement.split()
                if not words:
                    continue
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT" and layer and len(words) in (5, 7):
                    x1, y1, x2, y2 = (float(value) for value in words[-4:])
                    pins[name].append((layer, min(x1, x2) + shift[0], min(y1, y2) + shift[1],
                                       max(x1, x2) + shift[0], max(y1, y2) + shift[1]))
                else:
                    unparsed.append(f"{name}: {' '.join(words)[:60]}")
    return macros[0], pins, unparsed


def strap_box(wire):
    _, x1, y1, x2, y2, width = wire
    half = width / 2
    if abs(x1 - x2) < GRID_TOLERANCE:
        return x1 - half, min(y1, y2), x1 + half, max(y1, y2)
    if abs(y1 - y2) < GRID_TOLERANCE:
        return min(x1, x2), y1 - half, max(x1, x2), y1 + half
    return None


def inside(box, x, y):
    margin = GRID_TOLERANCE / 2
    return box[0] - margin <= x <= box[2] + margin and box[1] - margin <= y <= box[3] + margin


def centre_distance(wire, x, y):
    """Distance of a point from a strap's centre line."""
    _, x1, y1, x2, y2, _ = wire
    nearest_x = min(max(x, min(x1, x2)), max(x1, x2))
    nearest_y = min(max(y, min(y1, y2)), max(y1, y2))
    return ((x - nearest_x) ** 2 + (y - nearest_y) ** 2) ** 0.5


def match_points(copy, written):
    """Points of both lists paired within the grid tolerance: the unpaired of each and the worst distance."""
    table = {}
    for point_layer, x, y in written:
        table.setdefault((point_layer, round(x * 1000), round(y * 1000)), []).append((x, y))
    extra = []
    worst = 0.0
    for point_layer, x, y in copy:
        keys = [(point_layer, round(x * 1000) + step_x, round(y * 1000) + step_y)
                for step_x in (0, -1, 1) for step_y in (0, -1, 1)]
        found = next(((key, other) for key in keys for other in table.get(key, [])
                      if max(abs(other[0] - x), abs(other[1] - y)) <= GRID_TOLERANCE + 1e-9), None)
        if found is None:
            extra.append((point_layer, x, y))
            continue
        table[found[0]].remove(found[1])
        worst = max(worst, abs(found[1][0] - x), abs(found[1][1] - y))
    lost = [(key[0], x, y) for key, entries in sorted(table.items()) for x, y in entries]
    return extra, lost, worst


def check_partition_feed(layout, settings, arguments, report):
    given = [arguments.partition_config, arguments.partition_layout, arguments.partition_sources]
    if not settings.get("partition_masters"):
        if any(given):
            report.check(False, "partition feed inputs", "partition feed files given, but the settings place no partitions")
        return
    if not all(given):
        report.check(False, "partition feed inputs", "the settings place partitions, so --partition-config, "
                     "--partition-layout and --partition-sources are all needed")
        return
    if "partition_pin_layer" not in settings:
        report.check(False, "partition feed inputs", "the settings give no partition_connects")
        return
    try:
        design, shapes, unparsed = read_partition_pins(arguments.partition_layout)
        sources = read_sources(arguments.partition_config, "power")
        generated = read_sources(arguments.partition_sources)
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        report.check(False, "partition feed inputs", str(error))
        return

    # Pins of the partition, straps of the top and the instances
    pin_layer = settings["partition_pin_layer"]
    strap_layer = settings["partition_strap_layer"]
    pins = {net: [shape[1:] for shape in found if shape[0] == pin_layer] for net, found in sorted(shapes.items())}
    wires = {net: [wire for wire in layout["supply_wires"].get(net, []) if wire[0] == strap_layer] for net in pins}
    straps = {net: [(wire, strap_box(wire)) for wire in found] for net, found in wires.items()}
    instances = {name: component for name, component in sorted(layout["components"].items())
                 if component["master"] == design}
    problems = unparsed + layout["supply_unparsed"]
    if design not in settings["partition_masters"]:
        problems.append(f"{design} is not among the partition masters {settings['partition_masters']}")
    if not instances:
        problems.append(f"{layout['path']} places no {design}")
    if not pins:
        problems.append(f"{design} has no supply pins")
    problems += [f"{net} has no {pin_layer} pins" for net, found in pins.items() if not found]
    problems += [f"{net} has no {strap_layer} straps in {layout['path']}" for net, found in wires.items() if not found]
    problems += [f"{net} has a slanted {strap_layer} wire at ({wire[1]:.3f}, {wire[2]:.3f})"
                 for net, found in straps.items() for wire, box in found if box is None]
    # Partitions are placed R0 alone, so their points are only shifted
    problems += [f"{name} is placed {component['orientation']}, only N is transformed"
                 for name, component in instances.items() if component["orientation"] != "N"]
    report.check(not problems, "partition feed inputs",
                 f"{design} of {arguments.partition_layout} with "
                 + ", ".join(f"{len(found)} {net}" for net, found in pins.items()) + f" {pin_layer} pin shapes, "
                 + ", ".join(f"{len(found)} {net}" for net, found in wires.items())
                 + f" {strap_layer} straps and {len(instances)} instances in {layout['path']}" + listed(problems))
    if problems:
        return

    # Points on the partition's pins
    off_pin = []
    for net, points in sorted(sources.items()):
        for point_layer, x, y in points:
            if point_layer != pin_layer or not any(inside(pin, x, y) for pin in pins.get(net, [])):
                off_pin.append(f"{net} point ({point_layer}, {x:.3f}, {y:.3f}) lies on no {pin_layer} pin of {net}")
    report.check(not off_pin, "partition feed pin",
                 ", ".join(f"{len(points)} {net}" for net, points in sorted(sources.items()))
                 + f" points of {arguments.partition_config}, {len(off_pin)} off their net's {pin_layer} pins of "
                 f"{design}" + listed(off_pin))

    # Points under the top's straps, and a point at every crossing. A
    # crossing is where the centre lines of strap and pin meet within both,
    # as the grid stage finds them. A strap whose centre line passes just
    # beyond a pin's end still overlaps it and gets a narrow via array, but
    # the grid stage gives it no point. That leaves the partition fed at
    # fewer places than the top connects, the safe side, so such edge
    # overlaps are counted and not failed.
    off_strap = []
    missing = []
    doubled = []
    crossings = {net: [] for net in pins}
    edges = {net: [] for net in pins}
    edge_width = 0.0
    edge_points = 0
    worst = 0.0
    for name, component in instances.items():
        origin_x, origin_y = component["origin"]
        for net in pins:
            placed = [(pin[0] + origin_x, pin[1] + origin_y, pin[2] + origin_x, pin[3] + origin_y) for pin in pins[net]]
            centres = {}
            overlaps = {}
            for pin_index, pin in enumerate(placed):
                for strap_index, (wire, strap) in enumerate(straps[net]):
                    box = (max(pin[0], strap[0]), max(pin[1], strap[1]), min(pin[2], strap[2]), min(pin[3], strap[3]))
                    if box[2] - box[0] <= GRID_TOLERANCE or box[3] - box[1] <= GRID_TOLERANCE:
                        continue
                    vertical = abs(wire[1] - wire[3]) < GRID_TOLERANCE
                    across = (pin[2] - pin[0] > pin[3] - pin[1]) == vertical
                    centre = (wire[1], (pin[1] + pin[3]) / 2) if vertical else ((pin[0] + pin[2]) / 2, wire[2])
                    if across and inside(pin, *centre) and inside(strap, *centre):
                        centres[(pin_index, strap_index)] = centre
                    else:
                        overlaps[(pin_index, strap_index)] = box
                        edge_width = max(edge_width, min(box[2] - box[0], box[3] - box[1]))
            crossings[net].append(len(centres))
            edges[net].append(len(overlaps))
            fed = dict.fromkeys(centres, 0)
            for point_layer, x, y in sources.get(net, []):
                top_x, top_y = x + origin_x, y + origin_y
                under = [index for index, (_, strap) in enumerate(straps[net]) if inside(strap, top_x, top_y)]
                if not under:
                    nearest = min(centre_distance(wire, top_x, top_y) for wire, _ in straps[net])
                    off_strap.append(f"{net} point ({x:.3f}, {y:.3f}) lies at ({top_x:.3f}, {top_y:.3f}) in {name}, "
                                     f"under no {strap_layer} strap of {net}, {nearest:.3f} um from the nearest centre line")
                    continue
                for pin_index, pin in enumerate(placed):
                    if not inside(pin, top_x, top_y):
                        continue
                    for strap_index in under:
                        key = (pin_index, strap_index)
                        if key in centres:
                            fed[key] += 1
                            worst = max(worst, abs(top_x - centres[key][0]), abs(top_y - centres[key][1]))
                        elif key in overlaps:
                            edge_points += 1
            if not centres:
                missing.append(f"no {strap_layer} strap of {net} crosses the {pin_layer} pins of {name}")
            for key, count in fed.items():
                where = f"{name} {net} crossing at ({centres[key][0]:.3f}, {centres[key][1]:.3f})"
                if count == 0:
                    missing.append(f"{where} has no point")
                elif count > 1:
                    doubled.append(f"{where} has {count} points")

    def counted(table):
        return ", ".join(f"{counts[0] if len(set(counts)) == 1 else '/'.join(str(value) for value in counts)} {net}"
                         for net, counts in table.items())
    count = sum(len(points) for points in sources.values())
    report.check(not off_strap, "partition feed strap",
                 f"{count} points in each of {', '.join(instances)}, {len(off_strap)} under no {strap_layer} strap "
                 f"of their net, worst offset {worst:.3f} um from the centre of a crossing" + listed(off_strap))
    report.check(not missing and not doubled, "partition feed coverage",
                 f"{counted(crossings)} crossings of {strap_layer} straps over {pin_layer} pins in each of "
                 f"{len(instances)} instances, {len(missing)} without a point, {len(doubled)} with more than one, "
                 f"and {counted(edges)} edge overlaps of at most {edge_width:.3f} um with {edge_points} points"
                 + listed(missing + doubled))

    # The settings' copy against the grid stage's file
    differences = []
    worst = 0.0
    for net in sorted(set(sources) | set(generated)):
        extra, lost, difference = match_points(sources.get(net, []), generated.get(net, []))
        worst = max(worst, difference)
        differences += [f"{net} point ({point_layer}, {x:.3f}, {y:.3f}) is not in the grid stage's file"
                        for point_layer, x, y in extra]
        differences += [f"{net} point ({point_layer}, {x:.3f}, {y:.3f}) of the grid stage's file is missing"
                        for point_layer, x, y in lost]
    report.check(not differences, "partition feed file",
                 f"{sum(len(points) for points in sources.values())} points of {arguments.partition_config} against "
                 f"{sum(len(points) for points in generated.values())} of {arguments.partition_sources} within "
                 f"{GRID_TOLERANCE:.3f} um, {len(differences)} unmatched, worst difference {worst:.3f} um"
                 + listed(differences))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--floorplan", help="DEF written by the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF written by the last placement stage")
    parser.add_argument("--platform", help="the kit's platform folder")
    parser.add_argument("--lef", action="append", default=[], help="LEF abstract of a partition")
    parser.add_argument("--bumps", help="bumps.csv written by the grid stage")
    parser.add_argument("--power-sources", help="power_sources.toml written by the grid stage")
    parser.add_argument("--signoff-config", help="sign-off settings whose [power] holds the feed points")
    parser.add_argument("--partition-config", help="partition sign-off settings whose [power] holds its feed points")
    parser.add_argument("--partition-layout", help="DEF or LEF abstract of the partition, for its supply pins")
    parser.add_argument("--partition-sources", help="partition_sources.toml written by the top's grid stage")
    parser.add_argument("--spares", help="name prefix of the spare flip-flops, which join no chain")
    parser.add_argument("--only", choices=["bumps", "partition-feed"],
                        help="judge the bumps or the partition's feed points alone")
    arguments = parser.parse_args()
    if not arguments.only and not (arguments.floorplan and arguments.platform):
        parser.error("--floorplan and --platform are needed unless --only is given")

    report = Report()
    try:
        settings = read_settings(arguments.settings)
        placed = read_def(arguments.placed)
        if not arguments.only:
            cells = read_lef(arguments.platform, arguments.lef)
            floorplan = read_def(arguments.floorplan)
    except Exception as error:
        print(f"FAIL inputs: {error}")
        return 1

    if arguments.only == "bumps":
        if "bump_pitch" in settings:
            check_bumps(placed, settings, arguments, report)
        else:
            report.check(False, "bump inputs", f"{arguments.settings} defines no bump_pitch")
    elif arguments.only == "partition-feed":
        if settings.get("partition_masters"):
            check_partition_feed(placed, settings, arguments, report)
        else:
            report.check(False, "partition feed inputs", f"{arguments.settings} places no partitions")
    if arguments.only:
        print(f"{'FAILED' if report.failed else 'PASSED'}: {report.failed} misses")
        return 1 if report.failed else 0

    if settings["level"] == "top":
        check_top_settings(settings, report)
        partitions = check_partitions(placed, settings, cells, report)
        check_top_utilization(floorplan, settings, cells, partitions, report)
        memories = check_deskew(placed, settings, cells, partitions, report) if partitions else {}
        check_top_keepouts(placed, settings, cells, memories, partitions or [], report)
        check_top_pins(placed, settings, partitions, report)
        check_top_layers(placed, settings, report)
        check_top_placed(placed, settings, cells, report)
        check_scan(placed, settings, cells, report, arguments.spares)
        check_bumps(placed, settings, arguments, report)
        check_partition_feed(placed, settings, arguments, report)
        print(f"{'FAILED' if report.failed else 'PASSED'}: {report.failed} misses")
        return 1 if report.failed else 0

    check_settings(settings, report)
    check_floorplan(floorplan, settings, cells, report)
    boxes = check_macros(placed, settings, cells, report) or {}
    check_keepouts(placed, settings, cells, boxes, report)
    check_pins(placed, settings, report)
    check_layers(placed, settings, report)
    check_placed(placed, settings, cells, report)
    check_scan(placed, settings, cells, report, arguments.spares)
    check_bumps(placed, settings, arguments, report)
    check_partition_feed(placed, settings, arguments, report)

    print(f"{'FAILED' if report.failed else 'PASSED'}: {report.failed} misses")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
