# Test layouts for the strict antenna check, written by klayout -b -r with -rd out=FOLDER:
#   bare.gds   a gate under 40 um2 of Metal1 and nothing else (ratio about 310, must fail)
#   diode.gds  the same with a diode joined on Metal1 (must pass)
#   late.gds   the same diode joined only through Metal2, so it is no protection while Metal1 is etched (must fail)
import os
import pya

LAYERS = {"Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0), "Via1": (19, 0), "Metal2": (10, 0)}


def box(cell, layout, name, x1, y1, x2, y2):
    layer = layout.layer(*LAYERS[name])
    cell.shapes(layer).insert(pya.DBox(x1, y1, x2, y2))


def write(path, diode):
    layout = pya.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("antenna_case")

    # GATE AND ITS METAL1
    box(cell, layout, "Activ", 0.0, 0.0, 2.0, 1.0)
    box(cell, layout, "GatPoly", 0.935, -0.2, 1.065, 2.0)
    box(cell, layout, "GatPoly", 0.7, 2.0, 1.3, 2.6)
    box(cell, layout, "Cont", 0.92, 2.22, 1.08, 2.38)
    box(cell, layout, "Metal1", 0.6, 2.1, 40.6, 3.1)

    # DIODE
    if diode:
        box(cell, layout, "Activ", 50.0, 0.0, 51.0, 1.0)
        box(cell, layout, "Cont", 50.42, 0.42, 50.58, 0.58)
    if diode == "metal1":
        box(cell, layout, "Metal1", 40.0, 0.3, 51.0, 3.1)
    elif diode == "metal2":
        box(cell, layout, "Metal1", 50.2, 0.2, 50.8, 0.8)
        box(cell, layout, "Via1", 50.4, 0.4, 50.6, 0.6)
        box(cell, layout, "Via1", 40.2, 2.5, 40.4, 2.7)
        box(cell, layout, "Metal2", 40.0, 0.2, 50.8, 2.9)
    layout.write(path)


out = globals().get("out") or os.environ.get("ANTENNA_CASES", ".")
os.makedirs(out, exist_ok=True)
write(os.path.join(out, "bare.gds"), None)
write(os.path.join(out, "diode.gds"), "metal1")
write(os.path.join(out, "late.gds"), "metal2")
