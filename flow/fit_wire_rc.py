# Wire RC per um fitted on a routed database and its extraction, written as flow/wire_rc.tcl
import os
import re
import sys

import numpy
import odb

flow = os.path.dirname(os.path.abspath(__file__))
database = os.environ["RC_DB"]
stage = os.path.splitext(os.path.basename(database))[0]
output = os.environ.get("RC_OUT", os.path.join(flow, "wire_rc.tcl"))
report_path = os.environ["RC_REPORT"]
# The run that the database comes from, for the generated file's first line
source = os.environ.get("RC_SOURCE", database)
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")

settings = open(os.path.join(flow, "settings.tcl")).read()
match = re.search(r"^set corner_capacitance \{([^}]*)\}", settings, re.M)
if not match:
    sys.exit("no corner_capacitance in flow/settings.tcl")
corners = match.group(1).split()[0::2]
match = re.search(r"^set route_layer_bottom (\S+)\s+set route_layer_top (\S+)", settings, re.M)
if not match:
    sys.exit("no routing layers in flow/settings.tcl")
bottom_layer, top_layer = match.groups()

# Vias keep the platform's resistance. The extraction takes 20 ohm a cut from the technology LEF,
# ten times the platform's figure, so the layers' fitted resistance carries the rest. Global route
# slack followed the routed slack more closely that way than with the LEF's via and sheet
# resistance. Layers outside the routing range keep the platform's figures too.
via_lines = []
layer_lines = []
for line in open(os.path.join(platform, "setRC.tcl")):
    if re.match(r"set_layer_rc -via \S+ -resistance \S+\s*$", line):
        via_lines.append(line.split())
    elif re.match(r"set_layer_rc -layer \S+ -resistance \S+ -capacitance \S+\s*$", line):
        layer_lines.append(line.split())
via_resistance = {words[2]: float(words[4]) * 1000.0 for words in via_lines}
if not via_resistance:
    sys.exit("no via resistance in the platform's setRC.tcl")


def plain(name):
    return name.replace("\\", "")


# routed length per layer and vias per cut layer
if not os.path.isfile(database):
    sys.exit(f"no database {database}")
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
micron = block.getDbUnitsPerMicron()
tech_layers = [layer.getName() for layer in db.getTech().getLayers()
               if layer.getType() == "ROUTING"]
layers = tech_layers[tech_layers.index(bottom_layer):tech_layers.index(top_layer) + 1]
cuts = list(via_resistance)

nets = {}
decoder = odb.dbWireDecoder()
for net in block.getNets():
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if wire is None:
        continue
    length = dict.fromkeys(tech_layers, 0)
    vias = dict.fromkeys(cuts, 0)
    layer = None
    previous = None
    decoder.begin(wire)
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
                      odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer().getName()
            previous = None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint() if opcode == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
            if previous is not None:
                length[layer] += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
            previous = point
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            cut = via.getBottomLayer().getUpperLayer().getName()
            if cut not in vias:
                sys.exit(f"via {via.getName()} on cut layer {cut} has no platform resistance")
            vias[cut] += 1
            layer = decoder.getLayer().getName()
        opcode = decoder.next()
    total = sum(length.values())
    if total == 0:
        continue
    for name in tech_layers:
        if length[name] and name not in layers:
            sys.exit(f"net {net.getName()} is routed on {name}, outside {bottom_layer}-{top_layer}")
    nets[plain(net.getName())] = {
        "clock": net.getSigType() == "CLOCK",
        "length": [length[name] / micron for name in layers],
        "vias": [vias[cut] for cut in cuts],
    }
if not nets:
    sys.exit(f"no routed nets in {database}")


# total capacitance (pF) and resistance (ohm) of every net in one SPEF
def read_spef(path):
    scale = None
    names = {}
    totals = {}
    section = None
    current = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                words = line.split()
                if words[2] != "PF":
                    sys.exit(f"{path}: capacitance unit {words[2]} is not PF")
                scale = float(words[1])
            elif line.startswith("*R_UNIT"):
                words = line.split()
                if words[1:] != ["1", "OHM"]:
                    sys.exit(f"{path}: resistance unit is not 1 OHM")
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                words = line.split()
                current = names.get(words[1], words[1])
                totals[current] = [float(words[2]), 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = None
                current = None
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif section == "map" and not line.strip():
                section = None
            elif section == "map":
                index, name = line.split(None, 1)
                names[index] = plain(name.strip())
            elif section == "res" and line.strip():
                totals[current][1] += float(line.split()[3])
    if scale is None:
        sys.exit(f"{path}: no capacitance unit")
    for values in totals.values():
        values[0] *= scale
    return totals, scale


def percentiles(values):
    return " ".join(f"{value:9.4f}" for value in numpy.percentile(values, [10, 50, 90]))


report = []
commands = []
names = sorted(nets)
length = numpy.array([nets[name]["length"] for name in names])
vias = numpy.array([nets[name]["vias"] for name in names], dtype=float)
clock = numpy.array([nets[name]["clock"] for name in names])
via_ohms = vias @ numpy.array([via_resistance[cut] for cut in cuts])
routed = length.sum(axis=1)
report.append(f"{len(names)} routed nets in {database}, {clock.sum()} of them clock nets")
report.append(f"routed length {routed.sum() / 1e6:.3f} m, of which clock {routed[clock].sum() / 1e6:.4f} m")
report.append("length share per layer: " + "  ".join(
    f"{name} {share:.3f}" for name, share in zip(layers, length.sum(axis=0) / routed.sum())))
report.append("")

for corner in corners:
    path = os.path.join(os.path.dirname(database), f"{stage}_rcx_{corner}.spef")
    if not os.path.isfile(path):
        sys.exit(f"no extraction {path}")
    totals, scale = read_spef(path)
    # flow/rename_nets.tcl adds _net to nets named like instances after the extraction is written
    renamed = 0
    for name in names:
        if name not in totals and name.endswith("_net") and name[:-4] in totals:
            totals[name] = totals.pop(name[:-4])
            renamed += 1
    missing = [name for name in names if name not in totals]
    if missing:
        sys.exit(f"{path}: {len(missing)} routed nets not extracted, for example {missing[:3]}")
    capacitance = numpy.array([totals[name][0] for name in names])
    resistance = numpy.array([totals[name][1] for name in names])
    report.append(f"corner {corner}: {os.path.basename(path)}, capacitance unit {scale} pF,"
                  f" {renamed} nets matched under their name before renaming")

    # set_wire_rc: totals over totals, vias included since the placement estimate has none
    for kind, select in (("signal", ~clock), ("clock", clock)):
        if not select.any():
            sys.exit(f"no routed {kind} nets in {database}")
        per_um_r = resistance[select].sum() / routed[select].sum() / 1000.0
        per_um_c = capacitance[select].sum() / routed[select].sum()
        commands.append((corner, f"set_wire_rc -{kind} -resistance {per_um_r:.5E} -capacitance {per_um_c:.5E} -corner {corner}"))
        long_nets = select & (routed >= 20.0)
        report.append(f"  {kind:6s} {per_um_r * 1000:.3f} ohm/um {per_um_c * 1000:.4f} fF/um over {select.sum()} nets")
        report.append(f"  {kind:6s} per net of 20 um or more ({long_nets.sum()}), 10/50/90 percentiles:"
                      f" ohm/um {percentiles(resistance[long_nets] / routed[long_nets])},"
                      f" fF/um {percentiles(capacitance[long_nets] * 1000 / routed[long_nets])}")

    # set_layer_rc: least squares over every net, resistance after the vias' share
    fitted_c, *_ = numpy.linalg.lstsq(length, capacitance, rcond=None)
    fitted_r, *_ = numpy.linalg.lstsq(length, resistance - via_ohms, rcond=None)
    for index, name in enumerate(layers):
        if fitted_c[index] <= 0 or fitted_r[index] <= 0:
            sys.exit(f"corner {corner}: the fit gives {name} {fitted_r[index]} ohm/um {fitted_c[index]} pF/um")
        commands.append((corner, f"set_layer_rc -layer {name} -resistance {fitted_r[index] / 1000:.5E}"
                                 f" -capacitance {fitted_c[index]:.5E} -corner {corner}"))
    residual_c = capacitance - length @ fitted_c
    residual_r = resistance - via_ohms - length @ fitted_r
    report.append("  layers: " + "  ".join(
        f"{name} {fitted_r[index]:.3f} ohm/um {fitted_c[index] * 1000:.4f} fF/um" for index, name in enumerate(layers)))
    report.append(f"  layer fit, r.m.s. residual {numpy.sqrt(numpy.mean(residual_c ** 2)) * 1000:.3f} fF"
                  f" and {numpy.sqrt(numpy.mean(residual_r ** 2)):.2f} ohm,"
                  f" total capacitance {capacitance.sum():.3f} pF, resistance via share {via_ohms.sum() / resistance.sum():.3f}")
    # The same fit with the resistance per cut left free shows how much of the layers' figure is
    # really via resistance.
    free = numpy.hstack([length, vias])
    fitted_free, *_ = numpy.linalg.lstsq(free, resistance, rcond=None)
    report.append("  free via fit: " + "  ".join(
        f"{name} {value:.3f}" for name, value in zip(layers + cuts, fitted_free))
        + " (ohm/um for layers, ohm per cut for vias)")
    for words in layer_lines:
        if words[2] not in layers:
            commands.append((corner, " ".join(words[:6]) + f" {float(words[6]) * scale:.5E} -corner {corner}"))
    for words in via_lines:
        commands.append((corner, " ".join(words) + f" -corner {corner}"))
    report.append("")

with open(output, "w") as tcl:
    tcl.write(f"# Generated by flow/fit_wire_rc.py from {source} and its {stage}_rcx_<corner>.spef, do not edit\n")
    tcl.write("set fitted_corners 0\n")
    for corner in corners:
        tcl.write(f'\nif {{[sta::find_scene {corner}] ne "NULL"}} {{\n  incr fitted_corners\n')
        for command_corner, command in commands:
            if command_corner == corner:
                tcl.write(f"  {command}\n")
        tcl.write("}\n")
    tcl.write(f'\nif {{!$fitted_corners}} {{ error "no timing corner named {", ".join(corners)}" }}\n')

with open(report_path, "w") as text:
    text.write("\n".join(report) + "\n")
print("\n".join(report))
