# Density of each layer over the die and over the kit's 800 um windows, with the kit's density
# deck's markers, into the fill report
#
# Run as: klayout -zz -r flow/density.py -rd input=GDS -rd top=CELL -rd threads=N -rd rules=JSON -rd markers=LYRDB
#   -rd settings=flow/settings.tcl -rd out=REPORT
import json
import re
import sys
import xml.etree.ElementTree as tree

import pya


# KLayout ends a script quietly with status 0 when sys.exit is given a message.
def fail(message):
    print(f"ERROR: {message}", file=sys.stderr)
    sys.exit(1)


threads = int(globals().get("threads", "4"))
layout = pya.Layout()
layout.read(input)
top_cell = layout.cell(top)
if top_cell is None:
    fail(f"no cell {top} in {input}")
rule = json.load(open(rules))["drc_rules"]

# Capacitance factors that the routed stages time with, from the flow's settings
if "settings" not in globals():
    fail("no settings file given (-rd settings=...)")
settings_text = open(settings).read()
factors = {}
for name in ("corner_capacitance", "fill_capacitance"):
    found = re.search(rf"^set {name} {{([^}}]*)}}", settings_text, re.MULTILINE)
    if not found:
        fail(f"no {name} in {settings}")
    words = found.group(1).split()
    try:
        factors[name] = {corner: float(value) for corner, value in zip(words[0::2], words[1::2])}
    except ValueError:
        fail(f"unparsed {name} in {settings}: {found.group(1)}")
fill_factors = factors["fill_capacitance"]
if not fill_factors:
    fail(f"fill_capacitance in {settings} names no corner")
for corner_name in fill_factors:
    if corner_name not in factors["corner_capacitance"]:
        fail(f"fill_capacitance names {corner_name}, which corner_capacitance lacks")

# The deck takes the die from prBoundary (189/0) and then the seal ring (39/4), and from the
# layout's extent without either. The block has neither, so the die is the extent.
for number, datatype in [(189, 0), (39, 4)]:
    index = layout.find_layer(number, datatype)
    if index is not None and not top_cell.shapes(index).is_empty():
        fail(f"{number}/{datatype} is drawn, so the deck would take another die area")
die = top_cell.bbox()
dbu = layout.dbu
window = int(round(rule["MFil_h_w"] / dbu))
if rule["AFil_g_w"] != rule["MFil_h_w"]:
    fail("the Activ and metal windows differ in size")
step = window // 2


# Windows as the deck places them: a grid from the lower left corner at half a window's step,
# and one more row and column flush with the top and right edges where the grid falls short.
def starts(low, high):
    count = max(1 + (high - low - window) // step, 1)
    found = [low + index * step for index in range(count)]
    if found[-1] + window < high:
        found.append(high - window)
    return found


windows = [pya.Box(x, y, x + window, y + window) for x in starts(die.left, die.right) for y in starts(die.bottom, die.top)]


class Areas(pya.TileOutputReceiver):
    def __init__(self):
        self.tiles = []

    # The tile object is only valid during the call.
    def put(self, ix, iy, tile, obj, dbu, clip):
        self.tiles.append((tile.bbox().dup(), obj))


# Area of one layer in tiles of half a window. The tiles are laid from the lower left corner, and
# again along the top and right edges flush with the upper right corner, so that every window is
# a whole number of tiles.
def tile_areas(expression, inputs):
    across = -(-die.width() // step)
    up = -(-die.height() // step)
    right = die.right - window
    upper = die.top - window
    fields = [
        (die.left, die.bottom, across, up),
        (right, die.bottom, 2, up),
        (die.left, upper, across, 2),
        (right, upper, 2, 2),
    ]
    found = []
    for x, y, columns, rows in fields:
        processor = pya.TilingProcessor()
        processor.threads = threads
        processor.dbu = dbu
        processor.tile_size(step * dbu, step * dbu)
        processor.tile_origin(x * dbu, y * dbu)
        processor.tiles(columns, rows)
        for name, index in inputs.items():
            processor.input(name, layout, top_cell.cell_index(), index)
        receiver = Areas()
        processor.output("area", receiver)
        processor.queue(f"_output(area, (({expression}) & _tile).area)")
        processor.execute("density")
        found.append(receiver.tiles)
    return found


def window_area(fields, box):
    for tiles in fields:
        total = 0
        covered = 0
        for tile, value in tiles:
            if box.contains(tile.p1) and box.contains(tile.p2):
                total += value
                covered += tile.area()
        if covered == box.area():
            return total
    fail(f"no tile field covers the window {box}")


# Layers as the deck derives them, with their global and window limits
checks = [
    ("Activ", [(1, 0), (1, 22), (1, 20)], None, "AFil_g", "AFil_g1", "AFil_g2", "AFil_g3"),
    ("GatPoly", [(5, 0), (5, 22)], None, "GFil_g", None, None, None),
    ("Metal1", [(8, 0), (8, 22)], (8, 24), "M1_j", "M1_k", "MFil_h", "MFil_k"),
    ("Metal2", [(10, 0), (10, 22)], (10, 24), "Mn_j", "Mn_k", "MFil_h", "MFil_k"),
    ("Metal3", [(30, 0), (30, 22)], (30, 24), "Mn_j", "Mn_k", "MFil_h", "MFil_k"),
    ("Metal4", [(50, 0), (50, 22)], (50, 24), "Mn_j", "Mn_k", "MFil_h", "MFil_k"),
    ("Metal5", [(67, 0), (67, 22)], (67, 24), "Mn_j", "Mn_k", "MFil_h", "MFil_k"),
    ("TopMetal1", [(126, 0), (126, 22)], (126, 24), "TM1_c", "TM1_d", None, None),
    ("TopMetal2", [(134, 0), (134, 22)], (134, 24), "TM2_c", "TM2_d", None, None),
]


def span(box):
    return f"x {box.left * dbu:.0f}-{box.right * dbu:.0f}, y {box.bottom * dbu:.0f}-{box.top * dbu:.0f}"


def percent(key):
    return "" if key is None else f"{100 * rule[key]:.0f}"


lines = []
places = []
misses = []
for name, layers, slit, global_min, global_max, window_min, window_max in checks:
    inputs = {}
    for number, datatype in layers:
        index = layout.find_layer(number, datatype)
        if index is not None:
            inputs[f"l{number}_{datatype}"] = index
    if not inputs:
        fail(f"nothing drawn on {name}")
    expression = " + ".join(inputs)
    slit_index = layout.find_layer(*slit) if slit else None
    if slit_index is not None:
        inputs["slit"] = slit_index
        expression = f"({expression}) - slit"
    fields = tile_areas(expression, inputs)

    overall = sum(value for tile, value in fields[0]) / die.area()
    ratios = [window_area(fields, box) / box.area() for box in windows]
    low, high = min(ratios), max(ratios)
    if window_min:
        lowest = windows[ratios.index(low)]
        highest = windows[ratios.index(high)]
        places.append(f"{name:<10} {100 * low:6.1f}  {span(lowest):<26} {100 * high:6.1f}  {span(highest)}")
    verdict = "ok"
    if rule[global_min] > overall or (global_max and overall > rule[global_max]):
        verdict = "MISS"
    if window_min and (low < rule[window_min] or high > rule[window_max]):
        verdict = "MISS"
    if verdict != "ok":
        misses.append(name)
    window_text = f"{100 * low:6.1f} {100 * high:6.1f}  {percent(window_min):>3}-{percent(window_max):<3}" if window_min else f"{'':6} {'':6}  {'':7}"
    lines.append(f"{name:<10} {100 * overall:6.1f}  {percent(global_min):>3}-{percent(global_max):<3}  {window_text}  {verdict}")
    print(lines[-1])

# markers of the kit's density deck
try:
    report = tree.parse(markers).getroot()
except (OSError, tree.ParseError) as error:
    fail(f"the density deck's report can't be read: {error}")
counts = {}
for item in report.iter("item"):
    category = item.findtext("category").strip("'")
    counts[category] = counts.get(category, 0) + 1

with open(out, "w") as file:
    file.write(f"Density after fill, {input}\n")
    file.write(f"Die {die.width() * dbu:.2f} x {die.height() * dbu:.2f} um, {len(windows)} windows of {window * dbu:.0f} um at a {step * dbu:.0f} um step\n\n")
    file.write("layer      global  limit %  window min    max  limit %  result\n")
    file.write("\n".join(lines) + "\n\n")
    file.write("Lowest and highest window of each layer with window limits (um)\n")
    file.write("layer      lowest  window                     highest window\n")
    file.write("\n".join(places) + "\n\n")
    file.write("Fill effect on the parasitics\n")
    file.write("The fill is drawn in the GDS alone, so neither the flow's extraction nor sign-off's sees it. The routed\n")
    file.write("stages therefore scale the net capacitance of these corners by the fill factor on top of the corner\n")
    file.write("factor, and their slack holds the fill's share. The factor is measured by make fill-effect.\n")
    file.write("corner   corner factor   fill factor   routed stages   fill margin\n")
    for corner_name, fill in sorted(fill_factors.items()):
        base = factors["corner_capacitance"][corner_name]
        file.write(f"{corner_name:<8} {base:13.3f} {fill:13.3f} {base * fill:15.3f} {100 * (fill - 1):12.1f}%\n")
    file.write("\n")
    file.write("Kit density deck (run_drc.py --density_only)\n")
    if counts:
        for category, count in sorted(counts.items()):
            file.write(f"  {category}: {count} markers\n")
    else:
        file.write("  no markers\n")
    verdict = "PASS" if not misses and not counts else "FAIL"
    file.write(f"\n{verdict} density\n")

print(open(out).read())
if misses or counts:
    sys.exit(1)
