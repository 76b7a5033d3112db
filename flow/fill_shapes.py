# Metal fill of the final GDS as boxes, with a densely and a sparsely routed window
#
# Run as: klayout -zz -r flow/fill_shapes.py -rd input=GDS -rd top=CELL -rd window=UM -rd out=TXT
import re
import sys
import time

import pya


# KLayout ends a script quietly with status 0 when sys.exit is given a message.
def fail(message):
    print(f"ERROR: {message}", file=sys.stderr)
    sys.exit(1)


start = time.time()
layout = pya.Layout()
layout.read(input)
top_cell = layout.cell(top)
if top_cell is None:
    fail(f"no cell {top} in {input}")
dbu = layout.dbu
if abs(dbu - 0.001) > 1e-9:
    fail(f"database unit {dbu} um, where the fill boxes are written in nanometres")

die_index = layout.find_layer(189, 4)
if die_index is None or top_cell.shapes(die_index).is_empty():
    fail("the top cell has no die area (189/4)")
die = top_cell.bbox_per_layer(die_index)

# Fill, decap and antenna cells count toward the rows but not toward the logic.
physical = re.compile(r"^sg13g2_(fill|decap)_\d+$|^sg13g2_antennanp$")
macros = pya.Region()
cells = pya.Region()
logic = pya.Region()
for instance in top_cell.each_inst():
    name = instance.cell.name
    if name.startswith("RM_IHPSG13_"):
        macros.insert(instance.bbox())
    elif not name.startswith("VIA_"):
        cells.insert(instance.bbox())
        if not physical.match(name):
            logic.insert(instance.bbox())
if macros.is_empty():
    fail("the top cell holds no SRAM macros")

metals = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
lines = []

# fill boxes
# Metal2 to Metal5 fill is cut out of the free area, so part of it is drawn as polygons. Every
# polygon is Manhattan, and its horizontal trapezoids are therefore boxes.
for name, number in metals.items():
    index = layout.find_layer(number, 22)
    fill = pya.Region(top_cell.shapes(index)) if index is not None else pya.Region()
    if fill.is_empty():
        fail(f"no {name} fill (datatype 22) in the top cell")
    if not fill.is_box():
        fill = fill.decompose_trapezoids_to_region(pya.Polygon.TD_htrapezoids)
    count = 0
    for polygon in fill.each():
        if not polygon.is_box():
            fail(f"{name} fill holds a shape that is no box at {polygon.bbox()}")
        box = polygon.bbox()
        lines.append(f"fill {name} {box.left} {box.bottom} {box.right} {box.top}")
        count += 1
    print(f"{name}: {count} fill boxes, {fill.area() * dbu * dbu:.0f} um2")

# Windows covered by standard cells with some logic among them, ranked by the mean density of
# the routing drawn on Metal2 to Metal4
class Areas(pya.TileOutputReceiver):
    def __init__(self):
        self.areas = {}

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.areas[(ix, iy)] = obj


window = int(round(float(globals().get("window", "200")) / dbu))
margin = int(round(50.0 / dbu))
inner = die.enlarged(-margin, -margin)
columns = inner.width() // window
rows = inner.height() // window
processor = pya.TilingProcessor()
processor.dbu = dbu
processor.tile_size(window * dbu, window * dbu)
processor.tile_origin(inner.left * dbu, inner.bottom * dbu)
processor.tiles(columns, rows)
routing = Areas()
rows_covered = Areas()
logic_covered = Areas()
processor.output("area", routing)
processor.output("covered", rows_covered)
processor.output("logic_area", logic_covered)
processor.input("cells", cells)
processor.input("logic", logic)
terms = []
for number in (10, 30, 50):
    processor.input(f"metal{number}", layout, top_cell.cell_index(), layout.layer(number, 0))
    terms.append(f"(metal{number} & _tile).area")
processor.queue(f"_output(area, {' + '.join(terms)}); _output(covered, (cells & _tile).area); "
                f"_output(logic_area, (logic & _tile).area)")
processor.execute("routing density")

ranked = []
for (column, row), area in routing.areas.items():
    box = pya.Box(inner.left + column * window, inner.bottom + row * window,
                  inner.left + (column + 1) * window, inner.bottom + (row + 1) * window)
    covered = rows_covered.areas.get((column, row), 0) >= 0.95 * box.area()
    covered = covered and logic_covered.areas.get((column, row), 0) >= 0.1 * box.area()
    if covered and macros.interacting(pya.Region(box.enlarged(margin, margin))).is_empty():
        ranked.append((area / (3 * box.area()), box))
if len(ranked) < 2:
    fail(f"fewer than two windows of {window * dbu} um covered by standard cells and logic")
ranked.sort(key=lambda item: item[0])
for label, (density, box) in [("dense", ranked[-1]), ("sparse", ranked[0])]:
    lines.append(f"window {label} {box.left} {box.bottom} {box.right} {box.top} {density:.4f}")
    print(f"{label} window {box.left * dbu:.0f} {box.bottom * dbu:.0f} {box.right * dbu:.0f} {box.top * dbu:.0f} um, "
          f"Metal2 to Metal4 drawn {100 * density:.1f}%")

with open(out, "w") as output:
    output.write(f"# metal fill boxes (nm) and windows of {input}\n")
    output.write("\n".join(lines) + "\n")
print(f"wrote {out} ({time.time() - start:.0f} s)")
