# Activ, GatPoly and metal fill of the streamed layout
#
# Run as: klayout -zz -r flow/fill.py -rd input=GDS -rd top=CELL -rd threads=N -rd out=GDS
#
# Fill is drawn in the top cell as plain shapes on the kit's filler datatype (22), on a fixed grid
# for each layer. A grid site is kept only if its shapes stay clear of every shape of the layers
# they could break a rule against, and of the outlines of the cells whose layer it is.
import math
import re
import sys
import time

import pya


# KLayout ends a script quietly with status 0 when sys.exit is given a message.
def fail(message):
    print(f"ERROR: {message}", file=sys.stderr)
    sys.exit(1)


start = time.time()
threads = int(globals().get("threads", "4"))
layout = pya.Layout()
layout.read(input)
top_cell = layout.cell(top)
if top_cell is None:
    fail(f"no cell {top} in {input}")
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


# die and cell outlines
die_index = layout.find_layer(189, 4)
if die_index is None or top_cell.shapes(die_index).is_empty():
    fail("the top cell has no die area (189/4)")
die = top_cell.bbox_per_layer(die_index)

# Filler cells hold nothing on Metal1 but the rails, so Metal1 fill may go over them. No fill
# goes over a cell on the device layers.
filler_name = re.compile(r"^sg13g2_fill_\d+$")
outlines = {"macro": pya.Region(), "cell": pya.Region(), "filler": pya.Region()}
masters = {"macro": set(), "cell": set(), "filler": set()}
for instance in top_cell.each_inst():
    name = instance.cell.name
    if name.startswith("VIA_"):
        continue
    kind = "macro" if name.startswith("RM_IHPSG13_") else "filler" if filler_name.match(name) else "cell"
    outlines[kind].insert(instance.bbox())
    masters[kind].add(instance.cell_index)
if outlines["macro"].is_empty() or outlines["cell"].is_empty():
    fail("the top cell holds no SRAM macros or no standard cells")
print(f"{outlines['cell'].count()} cells, {outlines['filler'].count()} filler cells, {outlines['macro'].count()} macros")

# Rows, from the Metal1 rails that the grid draws along their edges
rails = sorted({(shape.bbox().top + shape.bbox().bottom) // 2 for shape in top_cell.shapes(layout.layer(8, 0)).each()
                if shape.bbox().width() > um(20.0) and shape.bbox().height() < um(1.0)})
steps = {upper - lower for lower, upper in zip(rails, rails[1:])}
if len(rails) < 2:
    fail("no Metal1 rails found in the top cell")
row_pitch = min(steps)
if any(step % row_pitch for step in steps):
    fail(f"the Metal1 rails stand at no common pitch: {sorted(steps)[:5]}")
row_origin = rails[0]
print(f"{len(rails)} rails at a {row_pitch * dbu} um pitch from y = {row_origin * dbu} um")


# Shapes that a fill site must keep clear of. The cells of the given masters are left out of the
# search, because their outlines are kept clear as a whole.
def obstacles(layers, skip):
    region = pya.Region()
    for number, datatype in layers:
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        shapes = top_cell.begin_shapes_rec(index)
        if skip:
            shapes.unselect_cells(list(skip))
        region.insert(shapes)
    region.merged_semantics = False
    return region


# The grid sites whose footprint, grown by the given space, touches none of the blockers
def keep(sites, footprint, space, blockers):
    grown = footprint.enlarged(space, space)
    candidates = pya.Region()
    candidates.merged_semantics = False
    for x, y in sites:
        candidates.insert(grown.moved(x, y))
    kept = []
    for polygon in candidates.not_interacting(blockers).each():
        corner = polygon.bbox().p1 - grown.p1
        kept.append((corner.x, corner.y))
    return sorted(kept)


class Areas(pya.TileOutputReceiver):
    def __init__(self):
        self.areas = {}

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.areas[(ix, iy)] = obj


# Metal fill is thinned, tile by tile, to bring each tile near the target density, so that dense
# routing plus fill stays well under the window maximum.
tile_size = 100.0


def thin(sites, footprint, pattern):
    number = pattern["shapes"][0][0][0]
    tile = um(tile_size)
    processor = pya.TilingProcessor()
    processor.threads = threads
    processor.dbu = dbu
    processor.tile_size(tile_size, tile_size)
    processor.tile_origin(die.left * dbu, die.bottom * dbu)
    processor.tiles(-(-die.width() // tile), -(-die.height() // tile))
    processor.input("drawn", layout, top_cell.cell_index(), layout.layer(number, 0))
    processor.input("filled", layout, top_cell.cell_index(), layout.layer(number, 22))
    existing = Areas()
    processor.output("area", existing)
    processor.queue("_output(area, ((drawn + filled) & _tile).area)")
    processor.execute("drawn area")

    shape_area = sum(um(right - left) * um(upper - lower) for _, (left, lower, right, upper) in pattern["shapes"])
    center = footprint.center()
    groups = {}
    for x, y in sites:
        key = ((x + center.x - die.left) // tile, (y + center.y - die.bottom) // tile)
        groups.setdefault(key, []).append((x, y))
    kept = []
    for (column, row), group in groups.items():
        box = pya.Box(die.left + column * tile, die.bottom + row * tile, die.left + (column + 1) * tile, die.bottom + (row + 1) * tile) & die
        need = pattern["target"] * box.area() - existing.areas.get((column, row), 0)
        count = min(len(group), max(0, math.ceil(need / shape_area)))
        kept += [group[index * len(group) // count] for index in range(count)]
    return sorted(kept)


# Each pattern is a set of boxes drawn at every kept site, in um from the site's corner. Activ
# carries a GatPoly bar across it with 0.2 um end caps, as the kit's own fill does. Metal1 bars sit
# between the rails of each row, so that they also fit over filler cells, and short bars then take
# the gaps that the long ones leave.
edge_margin = 2.0
row_height = row_pitch * dbu
patterns = [
    {
        "name": "Activ and GatPoly",
        "shapes": [((1, 22), (0.6, 0.6, 4.6, 4.6)), ((5, 22), (0.4, 1.9, 4.8, 3.3))],
        "pitch": (5.2, 5.2),
        "offset": (0.0, 0.0),
        "clear_of": [(1, 0), (5, 0), (6, 0), (7, 0), (14, 0), (26, 0), (31, 0), (46, 21)],
        "space": 1.2,
        "outlines": ["cell", "filler", "macro"],
    },
    {
        "name": "Metal1",
        "shapes": [((8, 22), (0.0, 0.0, 5.0, 2.1))],
        "pitch": (5.8, row_height),
        "offset": (0.0, None),
        "row_offset": (row_height - 2.1) / 2,
        "clear_of": [(8, 0), (8, 2), (26, 0)],
        "space": 0.6,
        "outlines": ["cell", "macro"],
        "target": 0.55,
    },
    {
        "name": "Metal1, short bars",
        "shapes": [((8, 22), (0.0, 0.0, 1.6, 2.1))],
        "pitch": (2.2, row_height),
        "offset": (0.0, None),
        "row_offset": (row_height - 2.1) / 2,
        "clear_of": [(8, 0), (8, 2), (8, 22), (26, 0)],
        "space": 0.6,
        "outlines": ["cell", "macro"],
        "target": 0.55,
    },
    {
        "name": "Metal2",
        "shapes": [((10, 22), (0.0, 0.0, 5.0, 2.0))],
        "pitch": (6.0, 2.8),
        "offset": (1.4, 0.0),
        "clear_of": [(10, 0), (10, 2), (26, 0)],
        "space": 0.8,
        "outlines": ["macro"],
        "target": 0.45,
    },
    {
        "name": "Metal3",
        "shapes": [((30, 22), (0.0, 0.0, 2.0, 5.0))],
        "pitch": (2.8, 6.0),
        "offset": (0.0, 3.0),
        "clear_of": [(30, 0), (30, 2), (26, 0)],
        "space": 0.8,
        "outlines": ["macro"],
        "target": 0.45,
    },
    {
        "name": "Metal4",
        "shapes": [((50, 22), (0.0, 0.0, 5.0, 2.0))],
        "pitch": (6.0, 2.8),
        "offset": (3.0, 1.4),
        "clear_of": [(50, 0), (50, 2), (26, 0)],
        "space": 0.8,
        "outlines": ["macro"],
        "target": 0.45,
    },
    {
        "name": "Metal5",
        "shapes": [((67, 22), (0.0, 0.0, 2.0, 5.0))],
        "pitch": (2.8, 6.0),
        "offset": (1.4, 0.0),
        "clear_of": [(67, 0), (67, 2), (26, 0)],
        "space": 0.8,
        "outlines": [],
        "target": 0.45,
    },
]

area = die.enlarged(-um(edge_margin), -um(edge_margin))
for pattern in patterns:
    footprint = pya.Box()
    for _, (left, lower, right, upper) in pattern["shapes"]:
        footprint += pya.Box(um(left), um(lower), um(right), um(upper))
    pitch_x, pitch_y = (um(value) for value in pattern["pitch"])

    # grid sites inside the die margin, on the rows where a pattern follows them
    if "row_offset" in pattern:
        first_y = row_origin + um(pattern["row_offset"])
        first_y -= (first_y - area.bottom) // pitch_y * pitch_y
    else:
        first_y = area.bottom + um(pattern["offset"][1])
    sites = []
    y = first_y
    while y + footprint.top <= area.top:
        x = area.left + um(pattern["offset"][0])
        while x + footprint.right <= area.right:
            if y + footprint.bottom >= area.bottom:
                sites.append((x, y))
            x += pitch_x
        y += pitch_y
    total = len(sites)

    skip = set().union(*(masters[kind] for kind in pattern["outlines"]))
    sites = keep(sites, footprint, um(pattern["space"]), obstacles(pattern["clear_of"], skip))
    if pattern["outlines"]:
        blockers = pya.Region()
        for kind in pattern["outlines"]:
            blockers += outlines[kind]
        sites = keep(sites, footprint, um(pattern["space"]), blockers)
    if "target" in pattern:
        sites = thin(sites, footprint, pattern)

    # draw the kept sites
    for x, y in sites:
        for (number, datatype), (left, lower, right, upper) in pattern["shapes"]:
            box = pya.Box(um(left), um(lower), um(right), um(upper)).moved(x, y)
            top_cell.shapes(layout.layer(number, datatype)).insert(box)
    print(f"{pattern['name']}: {len(sites)} of {total} sites filled ({time.time() - start:.0f} s)")
    if not sites:
        fail(f"no {pattern['name']} fill was placed")

layout.write(out)
print(f"wrote {out} ({time.time() - start:.0f} s)")
