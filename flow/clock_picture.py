# ==============================================================================
# clock_picture.py : PNG of a routed DEF's clock tree by level
# ==============================================================================

import csv
import os
import re

import klayout.db as db
import klayout.lay as lay

# ------------------------------------------------------------------------------
# Colours
# ------------------------------------------------------------------------------

# Level 1 is the clock port's net, and deeper levels share DEEP_COLOUR
LEVEL_COLOURS = [
    0x000000, 0xD62728, 0xFF7F0E, 0xC9A100, 0x8CBF26, 0x2CA02C,
    0x00A087, 0x17BECF, 0x1F77B4, 0x393B79, 0x9467BD, 0xE377C2,
]
DEEP_COLOUR = 0x8C564B
CELL_COLOUR = 0xEBEBEB
SRAM_COLOUR = 0xF2F2F2
SRAM_FRAME = 0x404040
OUTLINE_COLOUR = 0x000000
TEXT_COLOUR = 0x202020

PHYSICAL_ONLY = re.compile(r"sky130_fd_sc_hd__(fill|tap|decap)")
SRAM = "sky130_sram_1kbyte_1rw1r_32x256_8"
ROUTING = ("met1", "met2", "met3", "met4")
GATE_ROLE = "clock gate"

# Half sizes in um, since a clock buffer is a few pixels at most
BUFFER_SIZE = 4.0
GATE_SIZE = 10.0
PORT_SIZE = 12.0
LABEL_PITCH = 28.0

# Line widths count pixels of the twice oversampled image, so 2 is one pixel.
# The few long nets near the root are drawn wider to be seen among the leaves.
WIRE_WIDTH = 2
TRUNK_WIDTH = 5
TRUNK_LEVELS = 5
GATE_WIDTH = 4
GATE_FRAME = 0x303030


def plain(name):
    return name.replace("\\", "")


def level_colour(level):
    return LEVEL_COLOURS[level - 1] if level <= len(LEVEL_COLOURS) else DEEP_COLOUR


# ------------------------------------------------------------------------------
# Clock cells and nets
# ------------------------------------------------------------------------------

with open(cells) as stream:
    clock_cells = {plain(row["instance"]): row for row in csv.DictReader(stream, delimiter="\t")}

net_levels = {}
roots = set()
with open(nets) as stream:
    for line in stream:
        fields = line.split()
        if len(fields) == 3:
            net_levels[plain(fields[0])] = int(fields[1])
            roots.add(fields[2])
deepest = max(max(net_levels.values()), max(int(row["level"]) for row in clock_cells.values()))

# ------------------------------------------------------------------------------
# Routed DEF
# ------------------------------------------------------------------------------

# LEF paths would otherwise count from the DEF's folder
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in lefs.split(",")]
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.produce_routing = True
config.produce_special_routing = False
config.produce_via_geometry = False
config.produce_blockages = False
config.produce_obstructions = False
config.produce_lef_pins = False
config.produce_fills = False
config.produce_regions = False
config.produce_placement_blockages = False
config.produce_pins = True
config.produce_labels = True
config.instance_property_name = 1
config.net_property_name = 2

placed = db.Layout()
placed.read(layout, options)
top = placed.top_cell()

outline = db.Region()
wires = {}
routed = set()
port_labels = {}
for index in placed.layer_indexes():
    info = placed.get_info(index)
    if info.name == "OUTLINE":
        outline.insert(top.shapes(index))
    elif info.name in ROUTING:
        for shape in top.shapes(index).each():
            name = plain(str(shape.property(2)))
            if name in net_levels:
                group = min(net_levels[name], len(LEVEL_COLOURS) + 1)
                wires.setdefault(group, []).append(shape.path if shape.is_path() else shape.polygon)
                routed.add(name)
    elif info.name.endswith(".LABEL"):
        for shape in top.shapes(index).each():
            if shape.is_text() and shape.text_string in roots:
                port_labels[shape.text_string] = shape.dtext.position()
die = outline.bbox().to_dtype(placed.dbu)

other = []
srams = []
found = {}
for inst in top.each_inst():
    name = inst.property(1)
    if name is None:
        continue
    name = plain(name)
    master = inst.cell.name
    box = inst.dbbox()
    if name in clock_cells:
        found[name] = box.center()
    elif master == SRAM:
        srams.append((name, box))
    elif not PHYSICAL_ONLY.match(master):
        other.append(box)

# Counts
print(f"clock_picture: {len(found)} of {len(clock_cells)} clock cells placed, {len(routed)} of {len(net_levels)} clock nets routed")
for name in sorted(set(clock_cells) - set(found))[:10]:
    print(f"clock_picture: not in the DEF, drawn at its listed origin: {name}")

# ------------------------------------------------------------------------------
# Drawing
# ------------------------------------------------------------------------------

drawing = db.Layout()
drawing.dbu = placed.dbu
cell = drawing.create_cell(top.name)
layers = []


def new_layer(fill, frame, hollow=False, line_width=1):
    index = drawing.layer(len(layers) + 1, 0)
    layers.append((index, fill, frame, hollow, line_width))
    return cell.shapes(index)


# Labels are drawn in KLayout's screen font, a fixed pixel size
def text(shapes, string, x, y):
    label = db.DText(string, db.DTrans(db.DVector(x, y)))
    label.valign = db.VAlign.VAlignCenter
    shapes.insert(label)


def square(centre, half):
    return db.DBox(centre.x - half, centre.y - half, centre.x + half, centre.y + half)


other_shapes = new_layer(CELL_COLOUR, CELL_COLOUR)
for box in other:
    other_shapes.insert(box)

sram_shapes = new_layer(SRAM_COLOUR, SRAM_FRAME)
for name, box in srams:
    sram_shapes.insert(box)

outline_shapes = new_layer(OUTLINE_COLOUR, OUTLINE_COLOUR, hollow=True)
outline_shapes.insert(outline)

# Clock cells by level
buffers = {}
gates = {}
for name, row in clock_cells.items():
    centre = found.get(name, db.DPoint(float(row["x_um"]), float(row["y_um"])))
    group = min(int(row["level"]), len(LEVEL_COLOURS) + 1)
    kind = gates if row["role"] == GATE_ROLE else buffers
    kind.setdefault(group, []).append(centre)

# Deep levels go first, so the trunk is drawn over the leaves. Cells go over
# every wire, because a trunk net often runs across its own chain of buffers.
for group in sorted(wires, reverse=True):
    line_width = TRUNK_WIDTH if group <= TRUNK_LEVELS else WIRE_WIDTH
    wire_shapes = new_layer(level_colour(group), level_colour(group), line_width=line_width)
    for wire in wires[group]:
        wire_shapes.insert(wire)

for group in sorted(buffers, reverse=True):
    buffer_shapes = new_layer(level_colour(group), level_colour(group))
    for centre in buffers[group]:
        buffer_shapes.insert(square(centre, BUFFER_SIZE))

# Gates go on top, each in a dark frame, since the rings of the busy levels
# would otherwise merge with their own wires
gate_frames = new_layer(GATE_FRAME, GATE_FRAME, hollow=True, line_width=GATE_WIDTH + 4)
for group in sorted(gates, reverse=True):
    gate_shapes = new_layer(level_colour(group), level_colour(group), hollow=True, line_width=GATE_WIDTH)
    for centre in gates[group]:
        gate_frames.insert(square(centre, GATE_SIZE))
        gate_shapes.insert(square(centre, GATE_SIZE))

# Labels over everything
port_shapes = new_layer(OUTLINE_COLOUR, OUTLINE_COLOUR)
label_shapes = new_layer(TEXT_COLOUR, TEXT_COLOUR)
for name, box in srams:
    bank = re.search(r"u_bank_(\w)_(\w+)", name)
    label = f"bank {bank.group(1).upper()} {bank.group(2)}" if bank else name.split("/")[-2]
    text(label_shapes, label, box.left + 20, box.bottom + 40)

# Port names go outside the die, above or below it, and are stacked since
# clock ports often sit side by side
for row, (root, position) in enumerate(sorted(port_labels.items())):
    port_shapes.insert(square(position, PORT_SIZE / 2))
    if position.y < die.center().y:
        y = die.bottom - LABEL_PITCH * (row + 0.7)
    else:
        y = die.top + LABEL_PITCH * (row + 0.7)
    text(label_shapes, f"{root} port", position.x + PORT_SIZE, y)

# ------------------------------------------------------------------------------
# Legend in the notch
# ------------------------------------------------------------------------------

# The notch is the part of the die's bounding box outside the L
notch = (db.Region(outline.bbox()) - outline).bbox().to_dtype(placed.dbu)
entries = [(f"level {level}", level_colour(level), False) for level in range(1, min(deepest, len(LEVEL_COLOURS)) + 1)]
if deepest > len(LEVEL_COLOURS):
    entries.append((f"levels {len(LEVEL_COLOURS) + 1} to {deepest}", DEEP_COLOUR, False))
entries += [
    ("clock buffer (square)", 0x606060, False),
    ("clock gate (ring)", 0x606060, True),
    ("other cells", CELL_COLOUR, False),
    ("SRAM macro", SRAM_COLOUR, False),
]
rows = (len(entries) + 1) // 2
pitch = min(60.0, (notch.height() - 160) / rows)
swatch = pitch * 0.6
column_width = (notch.width() - 100) / 2
if globals().get("title"):
    text(label_shapes, title, notch.left + 70, notch.top - 60)
text(label_shapes, "Level 1 is the clock port's net. A cell takes the level of its input net.", notch.left + 70, notch.top - 100)
legend_shapes = {}
for position, (label, colour, hollow) in enumerate(entries):
    column, row = divmod(position, rows)
    x = notch.left + 70 + column * column_width
    y = notch.top - 130 - (row + 1) * pitch
    if (colour, hollow) not in legend_shapes:
        frame = SRAM_FRAME if colour == SRAM_COLOUR else colour
        legend_shapes[colour, hollow] = new_layer(colour, frame, hollow, GATE_WIDTH if hollow else 1)
    legend_shapes[colour, hollow].insert(db.DBox(x, y, x + swatch, y + swatch))
    text(label_shapes, label, x + swatch + 25, y + swatch / 2)

# ------------------------------------------------------------------------------
# Image
# ------------------------------------------------------------------------------

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#202020")
view.set_config("default-font-size", "1")
view.show_layout(drawing, False)
view.clear_layers()
for index, fill, frame, hollow, line_width in layers:
    node = lay.LayerPropertiesNode()
    node.source = f"{drawing.get_info(index).layer}/0@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = 1 if hollow else 0
    node.width = line_width
    view.insert_layer(view.end_layers(), node)
view.max_hier()

margin = 20.0
port_margin = LABEL_PITCH * (len(port_labels) + 0.2)
frame_box = db.DBox(die.left - margin, die.bottom - port_margin, die.right + margin, die.top + port_margin)
width = int(globals().get("width", 1800))
height = int(round(width * frame_box.height() / frame_box.width()))
view.zoom_box(frame_box)
view.save_image_with_options(out, width, height, 0, 2, 0, frame_box, False)
print(f"clock_picture: {out}")
