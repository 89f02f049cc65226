# ==============================================================================
# stream.py : GDS of the routed DEF and the kit's cells
# ==============================================================================

import sys

import klayout.db as db

# sky130 layer numbers of li1 to met5, with pins on datatype 16 and drawing on 20
METAL_LAYERS = (67, 68, 69, 70, 71, 72)
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20

technology = db.Technology()
technology.load(lyt)
options = technology.load_layout_options

# LEF paths are given absolute, because the .lyt's own count from the DEF's
# folder and a miss only warns, leaving the GDS without its vias
options.lefdef_config.lef_files = lefs.split(",")
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(routed_def, options)
top_index = layout.cell(top).cell_index()

# Cells from the LEF abstracts are emptied, then filled from the GDS files
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files.split(","):
    layout.read(path)

final = db.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(top)
final_top.copy_tree(layout.cell(top))

errors = 0
for cell in final.each_cell():
    if cell.is_empty():
        print(f"stream: ERROR cell {cell.name} has no layout")
        errors += 1
    elif cell.name != top and cell.parent_cells() == 0:
        print(f"stream: ERROR orphan cell {cell.name}")
        errors += 1

# The block's pins come out on the pin datatype only, so each is copied to
# the drawing datatype of its layer, where the decks look for metal
copied = 0
for number in METAL_LAYERS:
    pin = final.find_layer(number, PIN_DATATYPE)
    if pin is None:
        continue
    drawing = final.layer(number, DRAWING_DATATYPE)
    shapes = final_top.shapes(pin)
    for shape in shapes.each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            final_top.shapes(drawing).insert(shape)
            copied += 1
print(f"stream: {copied} pin shapes copied to the drawing datatype")

final.write(out)
print(f"stream: {out}")
sys.exit(1 if errors else 0)
