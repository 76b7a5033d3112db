# Activ, GatPoly and metal fill of the streamed layout
#
# Run as: klayout -zz -r flow/fill.py -rd input=GDS -rd top=CELL -rd threads=N -rd out=GDS
#
# Fill is drawn in the top cell as plain shapes on the kit's filler datatype (22). Activ, GatPoly and
# Metal1 fill stands on a fixed grid, and a site is kept only if its shapes stay clear of every
# shape of the layers they could break a rule against, and of the outlines of the cells whose layer
# it is. Metal2 to Metal5 fill is cut out of the free area of each tile.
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


# Metal1 fill is thinned, tile by tile, to bring each tile near the target density, so that dense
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


# Metal2 to Metal5. Routing leaves the free area in narrow channels along each layer's direction,
# which fixed tiles fill poorly, so the fill is the free area itself: cut into squares by streets
# on a fixed pitch, with every part narrower than the minimum width taken off, and any part left
# that breaks the width or space rule dropped. The free area keeps the rule's space to every
# shape of the layer, SRAM outlines included on Metal2 to Metal4, where the macros' own metal
# gives their area its density, and 1 um to TRANS. Each tile takes the densest street pitch that
# keeps routing plus fill at the target, so that the upper layers stay well under the maxima.
metal_fill = [
    {"name": "Metal2", "layer": 10, "space": 0.42, "streets": [0.42]},
    {"name": "Metal3", "layer": 30, "space": 0.42, "streets": [0.42]},
    {"name": "Metal4", "layer": 50, "space": 0.6, "streets": [0.6, 1.2, 2.0, 3.0]},
    {"name": "Metal5", "layer": 67, "space": 0.6, "streets": [0.6, 1.2, 2.0, 3.0]},
]
metal_pitch = 5.0
metal_tile = 100.0
metal_target = 0.45
filler_width = 1.0
filler_space = 0.42
trans_space = 1.0
safety = 0.01


class Tiles(pya.TileOutputReceiver):
    def __init__(self):
        self.found = {}

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.found[(ix, iy)] = obj.dup() if isinstance(obj, pya.Region) else obj


# Squares on the pitch, with a street of the given width along every tile edge and between them,
# so that fill from two tiles is always a street apart.
def squares(street):
    region = pya.Region()
    pitch = um(metal_pitch)
    half = um(street / 2)
    x = die.left
    while x < die.right:
        y = die.bottom
        while y < die.top:
            region.insert(pya.Box(x + half, y + half, x + pitch - half, y + pitch - half))
            y += pitch
        x += pitch
    return region


tile = um(metal_tile)
if tile % um(metal_pitch):
    fail("the metal fill tile is no whole number of pitches")
columns = -(-die.width() // tile)
rows = -(-die.height() // tile)
opening = um(filler_width / 2 + safety)
fill_area = pya.Region(area)
trans_index = layout.find_layer(26, 0)
for spec in metal_fill:
    number = spec["layer"]
    macro_blocked = number != 67
    processor = pya.TilingProcessor()
    processor.threads = threads
    processor.dbu = dbu
    processor.tile_size(metal_tile, metal_tile)
    processor.tile_origin(die.left * dbu, die.bottom * dbu)
    processor.tiles(columns, rows)
    processor.tile_border(spec["space"] + trans_space + 1.0, spec["space"] + trans_space + 1.0)

    # The SRAM cells are left out of the search, because their outlines are kept clear as a whole.
    blockers = []
    for datatype in (0, 2, 23, 24):
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        shapes = top_cell.begin_shapes_rec(index)
        if macro_blocked:
            shapes.unselect_cells(list(masters["macro"]))
        name = f"own{datatype}"
        processor.input(name, shapes)
        blockers.append(name)
    if not blockers:
        fail(f"nothing drawn on {spec['name']}")
    own = " + ".join(blockers)
    # The processor keeps no reference to its input regions.
    held = [fill_area, outlines["macro"] if macro_blocked else pya.Region(), pya.Region()]
    processor.input("area", held[0])
    processor.input("macros", held[1])
    if trans_index is not None:
        processor.input("trans", top_cell.begin_shapes_rec(trans_index))
    else:
        processor.input("trans", held[2])
    space = um(spec["space"] + safety)
    script = [
        f"var blocked = ({own}).sized({space}) + macros.sized({space}) + trans.sized({um(trans_space + safety)})",
        f"var free = ((_tile & area) - blocked).sized(-{opening}).sized({opening})",
        "_output(fillable, ((_tile & area) - macros).area)",
        f"_output(drawn, ((({own}) & _tile) - macros).area)",
    ]
    receivers = {"fillable": Tiles(), "drawn": Tiles()}
    for position, street in enumerate(spec["streets"]):
        held.append(squares(street))
        processor.input(f"grid{position}", held[-1])
        receivers[f"fill{position}"] = Tiles()
        script += [
            f"var cut{position} = (free & grid{position}).sized(-{opening}).sized({opening})",
            f"var bad{position} = cut{position}.space_check({um(filler_space)}).edges + cut{position}.width_check({um(filler_width)}).edges",
            f"_output(fill{position}, cut{position} - cut{position}.interacting(bad{position}))",
        ]
    for name, receiver in receivers.items():
        processor.output(name, receiver)
    processor.queue("; ".join(script))
    processor.execute(f"{spec['name']} fill")

    target_layer = layout.layer(number, 22)
    drawn_total = 0
    fill_total = 0
    for key, fillable in receivers["fillable"].found.items():
        drawn = receivers["drawn"].found.get(key, 0)
        choice = None
        for position in range(len(spec["streets"])):
            choice = receivers[f"fill{position}"].found.get(key, pya.Region())
            if drawn + choice.area() <= metal_target * fillable:
                break
        top_cell.shapes(target_layer).insert(choice)
        drawn_total += drawn
        fill_total += choice.area()
    count = top_cell.shapes(target_layer).size()
    print(f"{spec['name']}: {count} fill shapes, {100 * fill_total / die.area():.1f}% of the die besides "
          f"{100 * drawn_total / die.area():.1f}% drawn outside the SRAMs ({time.time() - start:.0f} s)")
    if not count:
        fail(f"no {spec['name']} fill was placed")

layout.write(out)
print(f"wrote {out} ({time.time() - start:.0f} s)")
