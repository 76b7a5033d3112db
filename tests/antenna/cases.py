# Writes the three small layouts on which the strict antenna check is proved, one cell each:
#   bare        a gate whose Metal1 plate is 307 times its area, with no diode: must fail on Metal1
#   high_diode  the same plate on Metal2, with a diode that joins the net only through Metal3: must
#               fail on Metal2, though the kit's own deck passes it, as it counts the diode at once
#   low_diode   the Metal1 plate with a diode joined on Metal1: must pass
# klayout -zz -r tests/antenna/cases.py -rd out=DIR
import os
import klayout.db as kdb

out = globals().get("out") or os.environ.get("out")
layers = {"Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0), "Via1": (19, 0),
          "Metal2": (10, 0), "Via2": (29, 0), "Metal3": (30, 0)}


def box(cell, layout, name, x1, y1, x2, y2):
    index = layout.layer(*layers[name])
    cell.shapes(index).insert(kdb.DBox(x1, y1, x2, y2))


def transistor(cell, layout):
    # gate 0.13 x 1.0 um (0.13 um2); the poly runs out to a contact pad left of the diffusion
    box(cell, layout, "Activ", 0.0, 0.0, 0.6, 1.0)
    box(cell, layout, "GatPoly", 0.235, -0.2, 0.365, 1.6)
    box(cell, layout, "GatPoly", 0.1, 1.3, 0.5, 1.7)
    box(cell, layout, "Cont", 0.22, 1.42, 0.38, 1.58)
    box(cell, layout, "Metal1", 0.15, 1.35, 0.45, 1.65)


def diode(cell, layout, x):
    # 0.6 x 0.6 um of diffusion with a contact and a Metal1 pad
    box(cell, layout, "Activ", x, 0.0, x + 0.6, 0.6)
    box(cell, layout, "Cont", x + 0.22, 0.22, x + 0.38, 0.38)
    box(cell, layout, "Metal1", x + 0.15, 0.15, x + 0.45, 0.45)


def plate(cell, layout, name):
    # 40 um2 joined to the gate's contact pad: 40 / 0.13 = 307
    box(cell, layout, name, 0.15, 1.35, 8.15, 6.35)


for case in ("bare", "high_diode", "low_diode"):
    layout = kdb.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(case)
    transistor(cell, layout)
    if case == "bare":
        plate(cell, layout, "Metal1")
    elif case == "low_diode":
        plate(cell, layout, "Metal1")
        diode(cell, layout, 2.0)
        box(cell, layout, "Metal1", 2.15, 0.15, 2.45, 1.5)
    else:
        plate(cell, layout, "Metal2")
        box(cell, layout, "Via1", 0.22, 1.42, 0.38, 1.58)
        diode(cell, layout, 10.0)
        box(cell, layout, "Via1", 10.22, 0.22, 10.38, 0.38)
        box(cell, layout, "Metal2", 10.1, 0.1, 10.5, 0.5)
        box(cell, layout, "Via2", 10.22, 0.22, 10.38, 0.38)
        box(cell, layout, "Via2", 7.5, 5.5, 7.7, 5.7)
        box(cell, layout, "Metal3", 7.4, 0.1, 10.5, 5.8)
    layout.write(os.path.join(out, case + ".gds"))
