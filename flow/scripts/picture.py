# ============================================================================
# picture.py : image of a placed layout from its DEF
# ============================================================================
import os
import re

import pya

platform = os.environ["PLATFORM_DIR"]
source = os.environ["PICTURE_DEF"]
target = os.environ["PICTURE_FILE"]
longer_side = int(os.environ.get("PICTURE_SIZE", "800"))
partition_lefs = os.environ.get("PICTURE_LEFS", "").split()
strap_layers = os.environ.get("PICTURE_STRAPS", "M5 M6").split()
show_wires = os.environ.get("PICTURE_WIRES", "0") == "1"

# cells named in this file, one a line, are drawn apart (an ECO's cells)
marked = set()
if os.environ.get("PICTURE_MARK"):
    with open(os.environ["PICTURE_MARK"]) as listing:
        marked = {line.strip().replace("\\", "") for line in listing if line.strip()}

# ----------------------------------------------------------------------------
# Cell sizes from the kit's LEF
# ----------------------------------------------------------------------------
sizes = {}
kit_lefs = [os.path.join(platform, "lef", name) for name in (
    "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_64x64.lef", "fakeregfile_128x64.lef")]
partitions = set()
for path in kit_lefs + partition_lefs:
    macro = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
                if path in partition_lefs:
                    partitions.add(macro)

# ----------------------------------------------------------------------------
# Die, placed components, pins and straps from the DEF
# ----------------------------------------------------------------------------
text = open(source).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

components = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
placed = re.findall(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", components)

pins = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
pin_boxes = []
if pins:
    for entry in re.split(r"\n\s*- ", pins.group(1))[1:]:
        shape = re.search(r"LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        where = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if shape and where and "+ USE SIGNAL" in entry:
            x1, y1, x2, y2 = map(int, shape.groups())
            x, y = int(where.group(1)), int(where.group(2))
            pin_boxes.append((x + min(x1, x2), y + min(y1, y2), x + max(x1, x2), y + max(y1, y2)))

straps = []
special = re.search(r"\nSPECIALNETS \d+ ;(.*?)\nEND SPECIALNETS", text, re.S)
if special:
    for layer, wire, x1, y1, x2, y2 in re.findall(
            r"(M\d) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)", special.group(1)):
        if layer not in strap_layers:
            continue
        half = int(wire) // 2
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        x1, y1, x2, y2 = int(x1), int(y1), int(x2), int(y2)
        straps.append((min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))

# Signal wires of a routed layout on the upper layers, as straight segments.
# The lower layers would cover the cells.
wire_layers = os.environ.get("PICTURE_WIRE_LAYERS", "M4 M5 M6").split()
wires = []
nets = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S) if show_wires else None
if nets:
    half = int(0.012 * units)
    point = r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)"
    for layer, x1, y1, x2, y2 in re.findall(
            r"(?:ROUTED|NEW) (M\d) " + point + " " + point, nets.group(1)):
        if layer not in wire_layers:
            continue
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        x1, y1, x2, y2 = int(x1), int(y1), int(x2), int(y2)
        wires.append((layer, (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)))

# Wires of the nets named in this file, one a line, on every layer, drawn
# apart and framed (an ECO's rewired nets)
marked_wires = []
if os.environ.get("PICTURE_MARK_NETS"):
    with open(os.environ["PICTURE_MARK_NETS"]) as listing:
        marked_nets = {line.strip().replace("\\", "") for line in listing if line.strip()}
    every_net = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S).group(1)
    # half width of a marked wire and the frame's gap and width, in um
    mark_half, frame_gap, frame_width = (float(value) for value in
                                         os.environ.get("PICTURE_MARK_SIZES", "0.4 6 2").split())
    half = int(mark_half * units)
    point = r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)"
    for entry in re.split(r"\n\s*- ", every_net)[1:]:
        if entry.split()[0].replace("\\", "") not in marked_nets:
            continue
        for x1, y1, x2, y2 in re.findall(r"(?:ROUTED|NEW) M\d+ " + point + " " + point, entry):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            x1, y1, x2, y2 = int(x1), int(y1), int(x2), int(y2)
            marked_wires.append((min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))
    if not marked_wires:
        raise SystemExit(f"picture: no wire of {sorted(marked_nets)} in {source}")

# ----------------------------------------------------------------------------
# Flat picture layout
# ----------------------------------------------------------------------------
styles = {
    "die":    (1, 0xf4f4f4, 0x404040, 0),
    "partitions": (7, 0xe6e0f0, 0x5a3d8a, 0),
    "taps":   (2, 0xc8c8c8, 0xc8c8c8, 0),
    "cells":  (3, 0x5b8fd6, 0x3a6db0, 0),
    "memory": (4, 0xd9822b, 0x8a4a10, 0),
    "straps": (5, 0xc04040, 0xc04040, 9),
    "pins":   (6, 0x1f9a3a, 0x1f9a3a, 0),
    "marked": (11, 0xe02020, 0x900000, 0),
    "M4 wires": (8, 0x7a9a3a, 0x7a9a3a, 0),
    "M5 wires": (9, 0x3a7a6a, 0x3a7a6a, 0),
    "M6 wires": (10, 0x6a4a9a, 0x6a4a9a, 0),
}
picture = pya.Layout()
picture.dbu = 1.0 / units
cell = picture.create_cell("layout")
layers = {name: picture.layer(number, 0) for name, (number, _, _, _) in styles.items()}

cell.shapes(layers["die"]).insert(pya.Box(*die))
for name, master, x, y, orientation in placed:
    if master not in sizes:
        continue
    w, h = (round(value * units) for value in sizes[master])
    if orientation in ("W", "E", "FW", "FE"):
        w, h = h, w
    x, y = int(x), int(y)
    if master in partitions:
        kind = "partitions"
    elif master.startswith("fakeregfile"):
        kind = "memory"
    elif master.startswith("FILLER"):
        continue
    elif master.startswith("TAPCELL"):
        kind = "taps"
    elif name.replace("\\", "") in marked:
        kind = "marked"
    else:
        kind = "cells"
    cell.shapes(layers[kind]).insert(pya.Box(x, y, x + w, y + h))
for layer, box in wires:
    cell.shapes(layers[f"{layer} wires"]).insert(pya.Box(*box))
for box in straps:
    cell.shapes(layers["straps"]).insert(pya.Box(*box))
grow = int(0.3 * units)
for box in pin_boxes:
    cell.shapes(layers["pins"]).insert(pya.Box(*box).enlarged(grow, grow))
if marked_wires:
    for box in marked_wires:
        cell.shapes(layers["marked"]).insert(pya.Box(*box))
    frame = pya.Box()
    for box in marked_wires:
        frame += pya.Box(*box)
    outer = frame.enlarged(int((frame_gap + frame_width) * units), int((frame_gap + frame_width) * units))
    inner = frame.enlarged(int(frame_gap * units), int(frame_gap * units))
    ring = pya.Region(outer) - pya.Region(inner)
    cell.shapes(layers["marked"]).insert(ring)

# ----------------------------------------------------------------------------
# Draw
# ----------------------------------------------------------------------------
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(picture)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
view.clear_layers()
for name in ("die", "partitions", "taps", "cells", "memory", "M4 wires", "M5 wires", "M6 wires", "straps", "pins",
             "marked"):
    number, fill, frame, pattern = styles[name]
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0@{index + 1}"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
box = cell.bbox()

# PICTURE_WINDOW (x1 y1 x2 y2 in um) draws that part alone
if os.environ.get("PICTURE_WINDOW"):
    x1, y1, x2, y2 = (round(float(value) * units) for value in os.environ["PICTURE_WINDOW"].split())
    box = pya.Box(x1, y1, x2, y2)
    view.zoom_box(pya.DBox(x1 / units, y1 / units, x2 / units, y2 / units))
scale = longer_side / max(box.width(), box.height())
view.save_image(target, max(1, round(scale * box.width())), max(1, round(scale * box.height())))
