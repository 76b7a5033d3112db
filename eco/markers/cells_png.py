# Picture of where the marker ECO put its cells, for the run record:
#   klayout -zz -r eco/markers/cells_png.py -rd layout=FINAL.def -rd changes=eco_changes.txt -rd png=OUT.png
# Grey: the macros; blue: the cells of release 1.0 that the ECO resized; red: the cells that it added,
# other than decap, filler, antenna diodes and ties. Read from the DEF's COMPONENTS and the ECO's
# change list (added, removed and resized cells, one a line).
import glob
import os
import re

import pya

# macro sizes from the kit's SRAM abstracts
sizes = {}
for path in glob.glob(os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/*.lef")):
    macro = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))

names = {"added": set(), "resized": set()}
with open(changes) as file:
    for line in file:
        fields = line.split("\t")
        if len(fields) >= 3 and fields[0] in names and not re.match(r"sg13g2_(decap|fill|antennanp|tie)", fields[2]):
            names[fields[0]].add(fields[1])

picture = pya.Layout()
picture.dbu = 0.001
top = picture.create_cell("eco")
layers = {kind: picture.layer(number, 0) for number, kind in enumerate(["die", "macro", "resized", "added"], 1)}
counts = {"macro": 0, "resized": 0, "added": 0}
units = 1000
component = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
with open(layout) as file:
    section = None
    for line in file:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            points = [int(value) for value in re.findall(r"-?\d+", line)]
            top.shapes(layers["die"]).insert(pya.Box(points[0], points[1], points[2], points[3]))
        elif line.startswith("COMPONENTS"):
            section = "components"
        elif line.startswith("END COMPONENTS"):
            break
        elif section:
            found = component.match(line)
            if not found:
                continue
            name, master, x, y = found.group(1), found.group(2), int(found.group(3)), int(found.group(4))
            name = name.replace("\\", "")
            if master.startswith("RM_IHPSG13"):
                if master not in sizes:
                    raise SystemExit(f"cells_png: no abstract for macro {master}")
                kind = "macro"
                width, height = [int(value * units) for value in sizes[master]]
            elif name in names["added"]:
                kind, width, height = "added", 6 * units, 6 * units
            elif name in names["resized"]:
                kind, width, height = "resized", 6 * units, 6 * units
            else:
                continue
            counts[kind] += 1
            top.shapes(layers[kind]).insert(pya.Box(x, y, x + width, y + height))

view = pya.LayoutView()
index = view.show_layout(picture, False)
view.set_config("background-color", "#ffffff")
for kind, color in [("die", 0x000000), ("macro", 0xa0a0a0), ("resized", 0x2050ff), ("added", 0xe02020)]:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{list(layers).index(kind) + 1}/0"
    properties.frame_color = color
    properties.fill_color = color
    properties.dither_pattern = 1 if kind == "die" else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier_levels = 1
view.zoom_fit()
view.save_image(png, 900, 600)
print(f"cells_png: {counts['added']} added and {counts['resized']} resized cells, {counts['macro']} macros drawn in {png}")
