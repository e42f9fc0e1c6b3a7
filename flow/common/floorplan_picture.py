# ============================================================================
# floorplan_picture.py : floorplan picture of a placed or routed DEF
# ============================================================================

import os
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

# ----------------------------------------------------------------------------
# Units by instance name
# ----------------------------------------------------------------------------
# Each unit is a legend label, a fill colour and a pattern on the instance
# name without DEF escapes. Cells that no pattern names, mostly gates with
# names like _12345_, take the unit that most of their neighbours on nets
# have. Buffers from repair, the clock tree and the ports keep their own
# colour, because they serve several units.
BUFFERS = ("repair, clock and port buffers", 0x8c8c8c,
           r"((rebuffer|hold|max_length|load_slew|input|output|wire|split|clkload|cfg_clk_delay)\d+|clkbuf_.*)$")
OTHER = ("other logic", 0xd0d0d0)

UNITS = {
    "wgu": [
        ("spare cells",              0xff0000, r"spare_top_"),
        ("activation stream",        0xd94801, r"u_act_stream\."),
        ("gradient stream",          0xfdae6b, r"u_grad_stream\."),
        ("activation buffer control", 0x238b45, r"u_act_buffer\."),
        ("gradient buffer control",  0x9be09b, r"u_grad_buffer\."),
        ("activation feeder pipeline", 0x2166ac, r"u_act_pipe\."),
        ("gradient feeder pipeline", 0x92c5de, r"u_grad_pipe\."),
        ("issue sequencer",          0x8c510a, r"u_issue_seq\."),
        ("configuration",            0x7b3294, r"u_config\."),
        ("result collector",         0xe7298a, r"u_result_collect\."),
        ("column repeaters",         0xd4c21a, r"g_column\[\d+\]\."),
    ],
    "wgu_tile": [
        ("spare cells",              0xff0000, r"spare_tile_"),
        ("column 0 multiplier tree", 0x2166ac, r"column\[0\]\.u_column\."),
        ("column 1 multiplier tree", 0x92c5de, r"column\[1\]\.u_column\."),
        ("column 0 accumulator",     0x238b45, r"column\[0\]\.u_accum\."),
        ("column 1 accumulator",     0x9be09b, r"column\[1\]\.u_accum\."),
        ("result shadow",            0xe7298a, r"u_shadow\."),
        ("operand registers",        0xd94801, r"((act|grad)_\w+_q|res_req_q|reset_n)\b"),
        ("gradient block registers", 0xfdae6b, r"grad_bank_regs\["),
    ],
}

SKIPPED_MASTERS = re.compile(r"(FILLER|DECAP|TAPCELL)")

# Nets with more pins are clocks, resets and scan enables, which say
# nothing about where a gate belongs.
VOTE_MAX_PINS = 16
VOTE_ROUNDS = 30

# ----------------------------------------------------------------------------
# LEF sizes
# ----------------------------------------------------------------------------
sizes = {}
blocks = set()
for path in os.environ["LEF_FILES"].split():
    macro = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and macro and words[1] == "BLOCK":
                blocks.add(macro)

# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
def_path = os.environ["PICTURE_DEF"]
design = None
dbu_per_um = 1000
die = None
regions = {}
blockages = []
pins = []
components = {}
nets = []

component_re = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
point_re = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")
pin_re = re.compile(r"\(\s*(\S+)\s+\S+\s*\)")


def unescape(name):
    return name.replace("\\", "")


section = None
statement = ""
net_pins = None
collecting = False
with open(def_path) as def_file:
    for line in def_file:
        words = line.split()
        if not words:
            continue
        head = words[0]

        if section is None:
            if head == "DESIGN":
                design = words[1]
            elif head == "UNITS":
                dbu_per_um = int(words[3])
            elif head == "DIEAREA":
                points = [tuple(map(int, p)) for p in point_re.findall(line)]
                xs = [p[0] for p in points]
                ys = [p[1] for p in points]
                die = (min(xs), min(ys), max(xs), max(ys))
            elif head in ("REGIONS", "COMPONENTS", "PINS", "BLOCKAGES", "NETS"):
                section = head
                statement = ""
            continue

        if head == "END":
            section = None
            continue

        # Net connections stand before the first '+'; routing follows it.
        if section == "NETS":
            if head == "-":
                if net_pins is not None:
                    nets.append(net_pins)
                net_pins = []
                collecting = True
            if net_pins is None or not collecting:
                continue
            part = line.split("+", 1)
            net_pins.extend(name for name in pin_re.findall(part[0]) if name != "PIN")
            if len(part) > 1 or ";" in line:
                collecting = False
            continue

        statement += " " + line.strip()
        if not statement.rstrip().endswith(";"):
            continue
        text = statement.strip()
        statement = ""

        if section == "COMPONENTS":
            match = component_re.match(text)
            if match:
                name, master, x, y, orient = match.groups()
                components[name] = (master, int(x), int(y), orient)
        elif section == "REGIONS":
            name = text.split()[1]
            points = [tuple(map(int, p)) for p in point_re.findall(text)]
            regions[name] = [points[i] + points[i + 1] for i in range(0, len(points) - 1, 2)]
        elif section == "PINS":
            match = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
            if match and "+ SPECIAL" not in text:
                pins.append((int(match.group(1)), int(match.group(2))))
        elif section == "BLOCKAGES":
            if text.split()[1] == "PLACEMENT":
                points = [tuple(map(int, p)) for p in point_re.findall(text)]
                blockages.append(points[0] + points[1])
if net_pins:
    nets.append(net_pins)

print(f"{design}: {len(components)} components, {len(pins)} pins, {len(nets)} nets, {len(regions)} regions, "
      f"{len(blockages)} placement blockages")

# ----------------------------------------------------------------------------
# Cells into units
# ----------------------------------------------------------------------------
units = UNITS.get(design, [])
patterns = [(index, re.compile(pattern)) for index, (_, _, pattern) in enumerate(units)]
buffer_unit = len(units)
other_unit = len(units) + 1
buffer_re = re.compile(BUFFERS[2])

unit_of = {}
macros = []
for name, (master, x, y, orient) in components.items():
    if master not in sizes:
        sys.exit(f"no LEF size for {master} ({name})")
    if SKIPPED_MASTERS.match(master):
        continue
    if master in blocks:
        macros.append(name)
        continue
    plain = unescape(name)
    unit = None
    for index, pattern in patterns:
        if pattern.match(plain):
            unit = index
            break
    if unit is None and buffer_re.match(plain):
        unit = buffer_unit
    unit_of[name] = unit

neighbours = defaultdict(list)
for members in nets:
    cells = [name for name in members if name in unit_of]
    if len(cells) < 2 or len(cells) > VOTE_MAX_PINS:
        continue
    for name in cells:
        if unit_of[name] is None:
            neighbours[name].extend(other for other in cells if other != name)

for _ in range(VOTE_ROUNDS):
    decided = {}
    for name, others in neighbours.items():
        if unit_of[name] is not None:
            continue
        votes = Counter(unit_of[other] for other in others
                        if unit_of[other] is not None and unit_of[other] != buffer_unit)
        if votes:
            decided[name] = min(votes.items(), key=lambda item: (-item[1], item[0]))[0]
    if not decided:
        break
    unit_of.update(decided)

counts = Counter(other_unit if unit is None else unit for unit in unit_of.values())
labels = [unit[0] for unit in units] + [BUFFERS[0], OTHER[0]]
colours = [unit[1] for unit in units] + [BUFFERS[1], OTHER[1]]
for index, label in enumerate(labels):
    print(f"{label:40s} {counts[index]:7d} cells")

# ----------------------------------------------------------------------------
# Layout of the picture
# ----------------------------------------------------------------------------
layout = db.Layout()
layout.dbu = 1.0 / dbu_per_um
top = layout.create_cell(design)
um = dbu_per_um

# Width of a character of the view's sans font, as a share of the text size
CHARACTER_WIDTH = 0.82


def box_of(name):
    master, x, y, orient = components[name]
    width, height = (round(value * um) for value in sizes[master])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + width, y + height)


def text_width(string, size):
    return CHARACTER_WIDTH * size * len(string) * um


def label(string, size, x, y, centred=False, vertical=False, backed=False):
    rotation = db.Trans.R90 if vertical else db.Trans.R0
    text = db.Text(string, db.Trans(rotation, db.Vector(round(x), round(y))))
    text.size = round(size * um)
    text.valign = db.VAlign.VAlignCenter
    text.halign = db.HAlign.HAlignCenter if centred else db.HAlign.HAlignLeft
    top.shapes(text_layer).insert(text)
    width = text_width(string, size)
    left = x - width / 2 if centred else x
    box = db.Box(round(left), round(y - 0.6 * size * um), round(left + width), round(y + 0.6 * size * um))
    if backed:
        top.shapes(back_layer).insert(box.enlarged(round(0.2 * size * um)))
    return box


# Layers from bottom to top
styles = []


def new_layer(fill, frame=None, pattern=0, width=1, line_style=None):
    index = layout.layer(len(styles) + 1, 0)
    styles.append((index, fill, frame if frame is not None else fill, pattern, width, line_style))
    return index


die_layer = new_layer(0xffffff, 0x000000, pattern=1, width=2)
unit_layers = [new_layer(colour) for colour in colours]
macro_layer = new_layer(0xc8c8c8, 0x303030, pattern=0, width=2)
region_layer = new_layer(0x000000, 0x000000, pattern=1, width=2, line_style=2)
keepout_layer = new_layer(0xc00000, 0xc00000, pattern=5, width=2)
pin_layer = new_layer(0x000000)
back_layer = new_layer(0xffffff, 0xffffff)
# A frame width of 0 hides the origin mark that the view puts on every text.
text_layer = new_layer(0x000000, 0x000000, width=0)

# Cells by unit, merged
unit_regions = [db.Region() for _ in labels]
for name, unit in unit_of.items():
    unit_regions[other_unit if unit is None else unit].insert(box_of(name))
for index, region in enumerate(unit_regions):
    top.shapes(unit_layers[index]).insert(region.merged())

die_box = db.Box(*die)
top.shapes(die_layer).insert(die_box)
die_width = die_box.width() / um
die_height = die_box.height() / um
text_size = max(die_width, die_height) / 55

pin_half = round(0.15 * text_size * um)
for x, y in pins:
    top.shapes(pin_layer).insert(db.Box(x - pin_half, y - pin_half, x + pin_half, y + pin_half))

# Macros and tiles, with their names
for name in sorted(macros):
    box = box_of(name)
    top.shapes(macro_layer).insert(box)
    string = unescape(name)
    vertical = text_width(string, text_size) > 0.9 * box.width() and box.height() > box.width()
    along = box.height() if vertical else box.width()
    across = box.width() if vertical else box.height()
    size = min(text_size, 0.9 * along / text_width(string, 1.0), 0.6 * across / um)
    label(string, size, box.center().x, box.center().y, centred=True, vertical=vertical)

# Regions of the placement groups
for name, boxes in sorted(regions.items()):
    for rect in boxes:
        top.shapes(region_layer).insert(db.Box(*rect))
    first = db.Box(*boxes[0])
    size = min(0.8 * text_size, 0.85 * first.width() / text_width(name, 1.0))
    label(name, size, first.center().x, first.top - 1.0 * size * um, centred=True, backed=True)

# Keep-out
for rect in blockages:
    box = db.Box(*rect)
    top.shapes(keepout_layer).insert(box)
    string = f"keep-out {box.width() / um:.0f} x {box.height() / um:.0f} um"
    size = 0.8 * text_size
    label(string, size, box.right - text_width(string, size), box.top + 1.0 * size * um, backed=True)

# ----------------------------------------------------------------------------
# Legend
# ----------------------------------------------------------------------------
# Beside a tall die, below a wide one
entries = [(name, unit_layers[index]) for index, name in enumerate(labels) if counts[index]]
if macros:
    entries.append(("tiles and buffer macros" if design == "wgu" else "macros", macro_layer))
if regions:
    entries.append(("placement region", region_layer))
if blockages:
    entries.append(("keep-out", keepout_layer))
if pins:
    entries.append(("pins", pin_layer))

size = 0.9 * text_size
line_step = 1.7 * text_size * um
swatch = round(1.0 * text_size * um)
below = die_width > 0.75 * die_height
if below:
    columns = 3
    x0 = die_box.left
    y0 = die_box.bottom - 1.8 * text_size * um
else:
    columns = 1
    x0 = die_box.right + 2 * text_size * um
    y0 = die_box.top - 0.6 * text_size * um
rows = -(-len(entries) // columns)
column_x = [x0]
for column in range(1, columns):
    names = [name for name, _ in entries[(column - 1) * rows:column * rows]]
    column_x.append(column_x[-1] + max(text_width(name, size) for name in names) + swatch + 1.5 * text_size * um)

legend_right = die_box.right
legend_bottom = die_box.bottom
title = f"{design}, {die_width:.1f} x {die_height:.1f} um"
if below:
    title += f", cells of {os.path.basename(def_path)}, wires left out"
box = label(title, text_size, x0, y0)
legend_right = max(legend_right, box.right)
y0 -= 1.5 * line_step
for position, (name, layer) in enumerate(entries):
    x = column_x[position // rows]
    y = y0 - (position % rows) * line_step
    top.shapes(layer).insert(db.Box(round(x), round(y - swatch / 2), round(x) + swatch, round(y + swatch / 2)))
    box = label(name, size, x + swatch + 0.6 * text_size * um, y)
    legend_right = max(legend_right, box.right)
    legend_bottom = min(legend_bottom, box.bottom)
if not below:
    y = y0 - rows * line_step
    box = label(f"cells of {os.path.basename(def_path)}", size, x0, y)
    legend_right = max(legend_right, box.right)
    label("wires left out", size, x0, y - line_step)

# ----------------------------------------------------------------------------
# Image
# ----------------------------------------------------------------------------
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
# Font 2 is the view's scalable sans font.
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
view.show_layout(layout, False)
view.clear_layers()
for index, fill, frame, pattern, width, line_style in styles:
    node = lay.LayerPropertiesNode()
    node.source = f"{layout.get_info(index).layer}/0@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = pattern
    node.width = width
    if line_style is not None:
        node.line_style = line_style
    view.insert_layer(view.end_layers(), node)
view.max_hier()

margin = text_size * um
picture = db.Box(die_box.left, legend_bottom, legend_right, die_box.top).enlarged(round(margin))
long_side = int(os.environ.get("PICTURE_SIZE", "800"))
scale = long_side / max(picture.width(), picture.height())
width = round(picture.width() * scale)
height = round(picture.height() * scale)
view.save_image_with_options(os.environ["PICTURE_PNG"], width, height, 0, 2, 0.0, picture.to_dtype(layout.dbu), False)
print(f"{os.environ['PICTURE_PNG']}: {width} x {height} px")
