# Streams the final DEF to GDS with the kit's cell and SRAM layouts merged in
#
# Run as: klayout -zz -r flow/stream.py -rd def=DEF -rd lefs="LEF ..." -rd gds="GDS ..." -rd map=MAP -rd top=CELL -rd out=GDS
import os
import re
import sys

import pya


# KLayout ends a script quietly with status 0 when sys.exit is given a message.
def fail(message):
    print(f"ERROR: {message}", file=sys.stderr)
    sys.exit(1)


errors = []

# DEF and LEF. The reader takes relative paths from the DEF's folder, so they are made absolute.
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = os.path.abspath(map)
lefdef.lef_files = [os.path.abspath(path) for path in lefs.split()]
lefdef.read_lef_with_def = False
lefdef.dbu = 0.001
layout = pya.Layout()
layout.read(globals()["def"], options)
top_cell = layout.cell(top)
if top_cell is None:
    fail(f"no cell {top} in the DEF")

# The DEF reader draws each LEF macro as a cell of its own. Those are emptied and filled
# from the GDS below, while the via cells stay as the reader drew them.
masters = {}
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
        masters[cell.name] = cell

# Each GDS file is read into a layout of its own and copied in. The three SRAM files share
# subcell names with different contents, so a plain read of all of them into one layout would
# merge those subcells. Copies of subcells that already exist get a suffix ($1).
empty_in_kit = set()
for path in gds.split():
    library = pya.Layout()
    library.read(path)
    if abs(library.dbu - layout.dbu) > 1e-9:
        errors.append(f"{path}: database unit {library.dbu} differs from {layout.dbu}")
        continue
    for cell in library.each_cell():
        if cell.is_empty():
            empty_in_kit.add(cell.name)
        target = masters.get(cell.name)
        if target is not None and target.is_empty():
            target.copy_tree(cell)
    print(f"read {path}")

# Some SRAM subcells are empty in the kit's own layout, and only those may stay empty here.
for index in top_cell.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and re.sub(r"\$\d+$", "", cell.name) not in empty_in_kit:
        errors.append(f"cell {cell.name} has no layout")

# Pins must be on the kit's pin datatype (2) with a label on its text datatype (25), which the DRC
# and LVS decks read. Datatype 16, where another layer map can put them, is read by neither.
pin_layers = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
pins = 0
labels = 0
for name, number in pin_layers.items():
    for datatype, kind in [(2, "pin"), (25, "label")]:
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        for shape in top_cell.shapes(index).each():
            if kind == "pin" and (shape.is_box() or shape.is_polygon()):
                pins += 1
            elif kind == "label" and shape.is_text():
                labels += 1
for number in pin_layers.values():
    index = layout.find_layer(number, 16)
    if index is not None and not top_cell.shapes(index).is_empty():
        errors.append(f"layer {number}/16 holds shapes; pins belong on datatype 2")
print(f"pins {pins}, labels {labels}")
if pins == 0 or labels != pins:
    errors.append(f"{pins} pin shapes against {labels} pin labels")

# Cells that no instance uses are dropped with the copy into a fresh layout.
final = pya.Layout()
final.dbu = layout.dbu
final.create_cell(top).copy_tree(top_cell)
orphans = [cell.name for cell in final.each_cell() if cell.name != top and cell.parent_cells() == 0]
if orphans:
    errors.append(f"orphan cells: {' '.join(orphans[:10])}")

for error in errors:
    print(f"ERROR: {error}", file=sys.stderr)
if errors:
    sys.exit(1)

final.write(out)
print(f"wrote {out}: {final.cells()} cells")
