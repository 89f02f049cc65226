# ==============================================================================
# picture.py : PNG of a placed DEF coloured by unit
# ==============================================================================

import os
import re

import klayout.db as db
import klayout.lay as lay

# ------------------------------------------------------------------------------
# Colours
# ------------------------------------------------------------------------------

# Units take these in order of cell count, largest first
UNIT_COLOURS = [
    0x1F77B4, 0xFF7F0E, 0x2CA02C, 0xD62728, 0x9467BD, 0x8C564B, 0xE377C2,
    0x17BECF, 0xBCBD22, 0x393B79, 0xFFD700, 0x00A087, 0x7F7F00, 0xA0522D,
]
OTHER_COLOUR = 0xC8C8C8
SRAM_COLOUR = 0xF2F2F2
SRAM_FRAME = 0x404040
PIN_COLOUR = 0x000000
MARK_COLOUR = 0xE00000
TEXT_COLOUR = 0x202020

PHYSICAL_ONLY = re.compile(r"sky130_fd_sc_hd__(fill|tap|decap)")
SRAM = "sky130_sram_1kbyte_1rw1r_32x256_8"

# A cell inside a unit is named by the unit's instance path. Clock and repair
# buffers at the top take net names, which may hold a slash too.
UNIT = re.compile(r"(u_\w+)/")
PIN_LENGTH = 30.0
PIN_WIDTH = 2.0

# Cells named by the optional mark pattern (an ECO's) get a ring, since a
# cell is below a pixel at this scale
MARK = re.compile(globals()["mark"]) if globals().get("mark") else None
MARK_SIZE = 14.0

# ------------------------------------------------------------------------------
# Placed DEF
# ------------------------------------------------------------------------------

# LEF paths would otherwise count from the DEF's folder
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in lefs.split(",")]
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.produce_routing = False
config.produce_special_routing = False
config.produce_via_geometry = False
config.produce_blockages = False
config.produce_obstructions = False
config.produce_lef_pins = False
config.produce_fills = False
config.produce_regions = False
config.produce_placement_blockages = False
config.produce_pins = True
config.instance_property_name = 1

placed = db.Layout()
placed.read(layout, options)
top = placed.top_cell()

outline = db.Region()
pin_boxes = []
for index in placed.layer_indexes():
    info = placed.get_info(index)
    if info.name == "OUTLINE":
        outline.insert(top.shapes(index))
    # signal pins only, the met5 supply pins being the grid
    elif info.name in ("met2.PIN", "met3.PIN"):
        pin_boxes += [shape.dbbox() for shape in top.shapes(index).each()]
die = outline.bbox().to_dtype(placed.dbu)

units = {}
other = []
srams = []
marked = []
for inst in top.each_inst():
    name = inst.property(1)
    if name is None:
        continue
    name = name.replace("\\", "")
    master = inst.cell.name
    box = inst.dbbox()
    if master == SRAM:
        srams.append((name, box))
    elif PHYSICAL_ONLY.match(master):
        continue
    if MARK and MARK.search(name):
        marked.append(box)
    elif UNIT.match(name):
        units.setdefault(UNIT.match(name).group(1), []).append(box)
    else:
        other.append(box)

order = sorted(units, key=lambda unit: -len(units[unit]))
for unit in order:
    print(f"picture: {unit:22s} {len(units[unit]):6d} cells")
print(f"picture: {'other':22s} {len(other):6d} cells (clock tree, repair, hold and port buffers, antenna diodes)")

# ------------------------------------------------------------------------------
# Drawing
# ------------------------------------------------------------------------------

drawing = db.Layout()
drawing.dbu = placed.dbu
cell = drawing.create_cell(top.name)
layers = []


def new_layer(fill, frame, hollow=False):
    index = drawing.layer(len(layers) + 1, 0)
    layers.append((index, fill, frame, hollow))
    return cell.shapes(index)


# Labels are drawn in KLayout's screen font, a fixed pixel size
def text(shapes, string, x, y):
    label = db.DText(string, db.DTrans(db.DVector(x, y)))
    label.valign = db.VAlign.VAlignCenter
    shapes.insert(label)


other_shapes = new_layer(OTHER_COLOUR, OTHER_COLOUR)
for box in other:
    other_shapes.insert(box)

unit_colours = dict(zip(order, UNIT_COLOURS + [OTHER_COLOUR] * len(order)))
for unit in order:
    unit_shapes = new_layer(unit_colours[unit], unit_colours[unit])
    for box in units[unit]:
        unit_shapes.insert(box)

mark_shapes = new_layer(MARK_COLOUR, MARK_COLOUR, hollow=True)
for box in marked:
    centre = box.center()
    mark_shapes.insert(db.DBox(centre.x - MARK_SIZE, centre.y - MARK_SIZE, centre.x + MARK_SIZE, centre.y + MARK_SIZE))
if MARK:
    print(f"picture: {len(marked)} cells marked")

sram_shapes = new_layer(SRAM_COLOUR, SRAM_FRAME)
label_shapes = new_layer(TEXT_COLOUR, TEXT_COLOUR)
for name, box in srams:
    sram_shapes.insert(box)
    bank = re.search(r"u_bank_(\w)_(\w+)", name)
    label = f"bank {bank.group(1).upper()} {bank.group(2)}" if bank else name.split("/")[-2]
    text(label_shapes, label, box.left + 20, box.bottom + 40)

outline_shapes = new_layer(0x000000, 0x000000, hollow=True)
outline_shapes.insert(outline)

# Pins are drawn as ticks outside the edge they sit on, since at this scale
# the pin shapes themselves are below a pixel
pin_shapes = new_layer(PIN_COLOUR, PIN_COLOUR)
die_polygon = next(outline.each()).to_dtype(placed.dbu)
for pin in pin_boxes:
    centre = pin.center()
    for dx, dy in ((-1, 0), (1, 0), (0, -1), (0, 1)):
        if die_polygon.inside(db.DPoint(centre.x + dx * 2.0, centre.y + dy * 2.0)):
            continue
        if dx:
            x0 = centre.x if dx > 0 else centre.x - PIN_LENGTH
            tick = db.DBox(x0, centre.y - PIN_WIDTH / 2, x0 + PIN_LENGTH, centre.y + PIN_WIDTH / 2)
        else:
            y0 = centre.y if dy > 0 else centre.y - PIN_LENGTH
            tick = db.DBox(centre.x - PIN_WIDTH / 2, y0, centre.x + PIN_WIDTH / 2, y0 + PIN_LENGTH)
        pin_shapes.insert(tick)
        break

# ------------------------------------------------------------------------------
# Legend in the notch
# ------------------------------------------------------------------------------

# The notch is the part of the die's bounding box outside the L
notch = (db.Region(outline.bbox()) - outline).bbox().to_dtype(placed.dbu)
entries = [(unit, unit_colours[unit]) for unit in order]
entries += [("other cells", OTHER_COLOUR), ("SRAM macro", SRAM_COLOUR), ("signal pins", PIN_COLOUR)]
if MARK:
    entries.append(("ECO cells (ring)", MARK_COLOUR))
rows = (len(entries) + 1) // 2
pitch = min(80.0, (notch.height() - 100) / rows)
swatch = pitch * 0.6
column_width = (notch.width() - 100) / 2
legend_shapes = {}
for position, (label, colour) in enumerate(entries):
    column, row = divmod(position, rows)
    x = notch.left + 70 + column * column_width
    y = notch.top - 50 - (row + 1) * pitch
    if colour not in legend_shapes:
        frame = SRAM_FRAME if colour == SRAM_COLOUR else colour
        legend_shapes[colour] = new_layer(colour, frame)
    legend_shapes[colour].insert(db.DBox(x, y, x + swatch, y + swatch))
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
for index, fill, frame, hollow in layers:
    node = lay.LayerPropertiesNode()
    node.source = f"{drawing.get_info(index).layer}/0@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = 1 if hollow else 0
    node.width = 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()

margin = PIN_LENGTH + 10
frame_box = db.DBox(die.left - margin, die.bottom - margin, die.right + margin, die.top + margin)
width = int(globals().get("width", 1600))
height = int(round(width * frame_box.height() / frame_box.width()))
view.zoom_box(frame_box)
view.save_image_with_options(png, width, height, 0, 2, 0, frame_box, False)
print(f"picture: {png}")
