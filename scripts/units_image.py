# Picture of the final DEF with the placed cells coloured by unit
# klayout -zz -r scripts/units_image.py -rd def_file=... -rd lef_files="..." -rd out_file=...
import collections
import re
import sys

import pya

# Units under u_regen_core, each with the instances that it covers
UNITS = [
    ("carrier_in", ["u_carrier_in"], 0x4e79a7),
    ("freq_deint", ["u_freq_deint"], 0x9dc3e6),
    ("time_il, STG0", ["u_time_il", "u_stg0"], 0xf28e2b),
    ("sdram_ctrl", ["u_sdram_ctrl"], 0xffc07a),
    ("soft_demap, bit_deint", ["u_soft_demap", "u_bit_deint"], 0x59a14f),
    ("viterbi", ["u_viterbi"], 0xa5d68c),
    ("outer_codec", ["u_outer_codec"], 0xe15759),
    ("reencoder", ["u_reencoder"], 0xb07aa1),
    ("freq_reint, carrier_out", ["u_freq_reint", "u_carrier_out"], 0x4fb0ab),
    ("tmcc_regen", ["u_tmcc_regen"], 0xff9d9a),
    ("spi_regs", ["u_spi_regs"], 0x9c755f),
    ("mem_bist", ["u_mem_bist"], 0xe6c229),
    ("clock_reset, scan", ["u_clock_reset", "u_scan_out_mux", "g_scan_out"], 0xd4a6c8),
]
CLOCK_TREE = ("clock tree, gates", 0x8c8c8c)
REPAIR = ("repair buffers", 0x1a1a1a)
UNTRACED = ("logic not traced", 0xff00ff)
MACRO_FILL = 0xf2efe6
MACRO_EDGE = 0x404040
PAD_FILL = 0x8fa386
SUPPLY_PAD_FILL = 0x5b6fa8
PAD_RING_FILL = 0xdde3d8
BOND_FILL = 0xd9c27a
STRAP_COLOUR = 0x404040
STRAP_ALPHA = 0.22
AREA_WHITE = 0.6
TEXT_COLOUR = 0x000000

# Nets above this pin count (scan enables, resets, select trees) carry no unit
# information, so the tracing of unlabelled logic skips them.
TRACE_PIN_LIMIT = 16

ORIENT_SWAPS = {"E", "W", "FE", "FW"}
REPAIR_MASTERS = re.compile(r"sg13g2_(buf|inv|dlygate|antenna)")
CLOCK_MASTERS = re.compile(r"sg13g2_(buf|inv|dlygate|slgcp|lgcp)")
SYNTH_NAME = re.compile(r"_\d+_$")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def fail(message):
    print(f"[ERROR] units_image: {message}")
    sys.exit(1)


# Macro sizes from the LEFs
sizes = {}
for path in lef_files.split():
    macro = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) == 2 and words[0] in ("MACRO", "SITE"):
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = (float(words[1]), float(words[3]))
if not sizes:
    fail(f"no macro sizes in {lef_files}")

# DEF: components, supply straps and net connections
scale = None
die = None
rows = pya.Box()
components = {}
straps = []
nets = []
section = None
statement = []
net_name = net_use = None
net_pins = []
net_header = False

with open(def_file) as stream:
    for line in stream:
        text = line.strip()
        if section is None:
            words = text.split()
            if not words:
                continue
            if words[0] == "UNITS":
                scale = int(words[3])
            elif words[0] == "DIEAREA":
                die = pya.Box(int(words[2]), int(words[3]), int(words[6]), int(words[7]))
            elif words[0] == "ROW":
                x, y, count = int(words[3]), int(words[4]), int(words[7])
                step = int(words[11])
                height = round(sizes[words[2]][1] * scale) if words[2] in sizes else 0
                rows += pya.Box(x, y, x + count * step, y + height)
            elif words[0] in ("COMPONENTS", "SPECIALNETS", "NETS"):
                section = words[0]
            continue

        if text.startswith("END " + section):
            section = None
            continue

        if section == "COMPONENTS":
            statement.append(text)
            if not text.endswith(";"):
                continue
            words = " ".join(statement).split()
            statement = []
            match = POINT.search(" ".join(words))
            if match is None:
                continue
            place = words.index(")") + 1
            components[words[1]] = (words[2], int(match.group(1)), int(match.group(2)), words[place])

        elif section == "SPECIALNETS":
            if text.startswith("- "):
                net_use = None
            if "+ USE " in text:
                net_use = text.split("+ USE ")[1].split()[0]
            words = text.split()
            if net_use not in ("POWER", "GROUND") or len(words) < 3:
                continue
            if words[0] == "NEW":
                layer_name, width = words[1], words[2]
            elif words[:2] == ["+", "ROUTED"]:
                layer_name, width = words[2], words[3]
            else:
                continue
            if layer_name not in ("TopMetal1", "TopMetal2"):
                continue
            half = int(width) // 2
            previous = None
            for x, y in POINT.findall(text):
                x = previous[0] if x == "*" else int(x)
                y = previous[1] if y == "*" else int(y)
                if previous is not None:
                    straps.append(pya.Box(min(x, previous[0]) - half, min(y, previous[1]) - half,
                                          max(x, previous[0]) + half, max(y, previous[1]) + half))
                previous = (x, y)

        elif section == "NETS":
            if text.startswith("- "):
                if net_name is not None:
                    nets.append((net_name, net_use, net_pins))
                net_name = text.split()[1]
                net_use = "SIGNAL"
                net_pins = []
                net_header = True
            if "+ USE " in text:
                net_use = text.split("+ USE ")[1].split()[0]
            if net_header:
                head = text.split(" + ")[0] if not text.startswith("+") else ""
                net_pins.extend(name for name, pin in CONNECTION.findall(head) if name != "PIN")
                if " + " in text or text.startswith("+") or text.endswith(";"):
                    net_header = False
    if net_name is not None:
        nets.append((net_name, net_use, net_pins))

if scale is None or die is None:
    fail(f"{def_file}: no UNITS or DIEAREA line")
if not components or not nets:
    fail(f"{def_file}: {len(components)} components, {len(nets)} nets")
if not straps:
    fail(f"{def_file}: no TopMetal1 or TopMetal2 supply straps")
print(f"[INFO] {len(components)} components, {len(nets)} nets, {len(straps)} TopMetal strap segments")

# Unit of each hierarchical name
unit_of_instance = {}
for index, (label, instances, colour) in enumerate(UNITS):
    for instance in instances:
        unit_of_instance[instance] = index


def unit_of(name):
    parts = name.split(".")
    if parts[0] != "u_regen_core" or len(parts) < 3:
        return None
    instance = re.sub(r"\\\[\d+\\\]$", "", parts[1])
    if instance not in unit_of_instance:
        fail(f"{name}: {instance} is not in the unit table")
    return unit_of_instance[instance]


# Cell classes: unit, clock tree, repair buffers, or synthesized logic traced
# through its nets to the units around it
macros = []
pads = collections.defaultdict(list)
labels = {}
clock_cells = set()
repair_cells = set()
trace_cells = set()
for name, (master, x, y, orient) in components.items():
    if master.startswith("RM_IHPSG13"):
        macros.append(name)
    elif master.startswith("bondpad"):
        pads["bonds"].append(name)
    elif re.match(r"sg13g2_IOPad(IO)?V", master):
        pads["supply_pads"].append(name)
    elif master.startswith("sg13g2_IOPad"):
        pads["pads"].append(name)
    elif master.startswith(("sg13g2_Corner", "sg13g2_Filler")):
        pads["pad_ring"].append(name)
    elif master.startswith("sg13g2_fill_"):
        continue
    else:
        unit = unit_of(name)
        if unit is not None:
            labels[name] = unit
        else:
            trace_cells.add(name)

for name, use, pins in nets:
    if use == "CLOCK":
        clock_cells.update(pin for pin in pins if pin in trace_cells and CLOCK_MASTERS.match(components[pin][0]))
trace_cells -= clock_cells

# Yosys names its own cells _N_, so such a buffer or inverter is unit logic. The
# other buffers, delay cells and diodes without a unit path come from repair.
for name in trace_cells:
    if not SYNTH_NAME.match(name) and REPAIR_MASTERS.match(components[name][0]):
        repair_cells.add(name)

neighbours = collections.defaultdict(list)
net_votes = collections.defaultdict(list)
for name, use, pins in nets:
    if use != "SIGNAL" or len(pins) > TRACE_PIN_LIMIT:
        continue
    unit = unit_of(name)
    for pin in pins:
        if pin in trace_cells:
            neighbours[pin].extend(other for other in pins if other != pin)
            if unit is not None:
                net_votes[pin].append(unit)

# Each wave gives every unlabelled cell next to a labelled one the unit that
# most of its labelled neighbours have, ties to the lower table index.
rounds = 0
pending = set(trace_cells)
while pending:
    found = {}
    for cell in pending:
        votes = collections.Counter(net_votes[cell])
        votes.update(labels[other] for other in neighbours[cell] if other in labels)
        if votes:
            found[cell] = min(votes, key=lambda unit: (-votes[unit], unit))
    if not found:
        break
    labels.update(found)
    pending -= set(found)
    rounds += 1
print(f"[INFO] traced {len(trace_cells) - len(pending)} cells to units in {rounds} waves, "
      f"{len(pending - repair_cells)} logic cells not traced")
for name in sorted(pending - repair_cells):
    print(f"[INFO] not traced: {name} {components[name][0]}")

# Layout of boxes, one layer per class
layout = pya.Layout()
layout.dbu = 1.0 / scale
top = layout.create_cell("units")
layer_of = {}


def layer(key):
    if key not in layer_of:
        layer_of[key] = layout.layer(len(layer_of) + 1, 0)
    return top.shapes(layer_of[key])


def outline(name):
    master, x, y, orient = components[name]
    width, height = sizes[master]
    if orient in ORIENT_SWAPS:
        width, height = height, width
    return pya.Box(x, y, x + round(width * scale), y + round(height * scale))


if not macros or not pads["pads"]:
    fail(f"{def_file}: {len(macros)} SRAM macros, {len(pads['pads'])} signal pads")
missing = {components[name][0] for name in components if components[name][0] not in sizes}
if missing:
    fail(f"no LEF size for {sorted(missing)}")

cell_boxes = collections.defaultdict(list)
for name in components:
    if name in clock_cells:
        key = "clock"
    elif name in repair_cells:
        key = "repair"
    elif name in labels and name not in macros:
        key = labels[name]
    elif name in pending:
        key = "untraced"
    else:
        continue
    cell_boxes[key].append(outline(name))

# Each unit's area as a pale underlay, its cells closed up over the filler gaps
close = 6 * scale
for key in range(len(UNITS)):
    if cell_boxes[key]:
        layer(("area", key)).insert(pya.Region(cell_boxes[key]).sized(close).merged().sized(-close))

for key in ("pad_ring", "pads", "supply_pads", "bonds"):
    for name in pads[key]:
        layer(key).insert(outline(name))

# SRAM outlines with their memory names, which are the wrapper instance names
for name in macros:
    layer("macro").insert(outline(name))

# Supply straps, blended with whatever lies below them but under the cells,
# which are too small to show through a strap
strap_region = pya.Region(straps).merged()
covered = pya.Region()
blends = []
for key in list(layer_of):
    region = pya.Region(top.begin_shapes_rec(layer_of[key])).merged()
    blends.append((key, strap_region & region))
    covered += region
for key, under in blends:
    layer(("strap", key)).insert(under)
layer(("strap", None)).insert(strap_region - covered)

for key, boxes in cell_boxes.items():
    for box in boxes:
        layer(key).insert(box)

layer("frame").insert(rows)
layer("frame").insert(die)

# Image geometry in pixels: die, the margins around it and the legend below
width_px, height_px = 1000, 1000
die_px, top_px = 830, 10
unit_size = die.width() / die_px
left = die.left - (width_px - die_px) / 2 * unit_size
bottom = die.top + top_px * unit_size - height_px * unit_size
view_box = pya.DBox(left, bottom, left + width_px * unit_size, bottom + height_px * unit_size).transformed(
    pya.DCplxTrans(layout.dbu))


def text(string, x, y, size_px, centred):
    label = pya.Text(string, pya.Trans(round(x), round(y)))
    label.size = round(size_px * unit_size)
    label.valign = pya.Text.VAlignCenter
    if centred:
        label.halign = pya.Text.HAlignCenter
    layer("text").insert(label)


for name in macros:
    box = outline(name)
    size_px = min(18, 0.7 * box.height() / unit_size)
    text(name.split(".")[-2].removeprefix("u_").upper(), box.center().x, box.center().y, size_px, True)

# Legend
colours = {index: colour for index, (label, instances, colour) in enumerate(UNITS)}
colours.update(clock=CLOCK_TREE[1], repair=REPAIR[1], untraced=UNTRACED[1], pads=PAD_FILL,
               supply_pads=SUPPLY_PAD_FILL, pad_ring=PAD_RING_FILL, bonds=BOND_FILL, macro=MACRO_FILL)
entries = [(index, label) for index, (label, instances, colour) in enumerate(UNITS)]
entries += [("clock", CLOCK_TREE[0]), ("repair", REPAIR[0])]
if pending - repair_cells:
    entries.append(("untraced", UNTRACED[0]))
entries += [("macro", "SRAM macro"), ("pads", "signal pads"), ("supply_pads", "supply pads"), ("bonds", "bond pads"),
            (("strap", None), "supply straps")]
columns, row_px, column_px, swatch_px = 4, 23, 262, 13
legend_top = die.bottom - 22 * unit_size
legend_left = left + 10 * unit_size
per_column = -(-len(entries) // columns)
for position, (key, label) in enumerate(entries):
    x = legend_left + (position // per_column) * column_px * unit_size
    y = legend_top - (position % per_column) * row_px * unit_size
    half = swatch_px / 2 * unit_size
    layer(key).insert(pya.Box(round(x), round(y - half), round(x + 2 * half), round(y + half)))
    text(label, x + (swatch_px + 7) * unit_size, y, 13, False)

# Layer colours in drawing order, last on top
view = pya.LayoutView()
index = view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "2")
view.set_config("cell-box-visible", "false")
view.max_hier()
view.clear_layers()


def blend(colour, over, alpha):
    channels = []
    for shift in (16, 8, 0):
        below, above = (colour >> shift) & 255, (over >> shift) & 255
        channels.append(round(below + (above - below) * alpha))
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]


def fill_of(key):
    if not isinstance(key, tuple):
        return colours[key]
    kind, below = key
    if kind == "area":
        return blend(colours[below], 0xffffff, AREA_WHITE)
    return blend(0xffffff if below is None else fill_of(below), STRAP_COLOUR, STRAP_ALPHA)


for key, number in layer_of.items():
    node = pya.LayerPropertiesNode()
    node.source = f"{layout.get_info(number).layer}/0@{index + 1}"
    node.dither_pattern = 0
    if key == "frame":
        node.dither_pattern = 1
        node.frame_color = 0x606060
    elif key == "text":
        node.frame_color = node.fill_color = TEXT_COLOUR
    else:
        node.fill_color = node.frame_color = fill_of(key)
        if key == "macro":
            node.frame_color = MACRO_EDGE
        elif key == "bonds":
            node.frame_color = 0x8a7a40
    view.insert_layer(view.end_layers(), node)

# Lines are drawn two pixels wide at twice the resolution, so they come out
# smooth and one pixel wide
view.save_image_with_options(out_file, width_px, height_px, 2, 2, 0, view_box, False)
for key, label in entries[:len(entries) - 5]:
    print(f"[INFO] {label}: {len(cell_boxes[key])} cells")
print(f"[INFO] wrote {out_file}")
