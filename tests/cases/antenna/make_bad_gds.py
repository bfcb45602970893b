# Test layouts for scripts/measure/strict_antenna.sh: $PYTHON_EXE make_bad_gds.py [FOLDER]
#
#   bad.gds         antenna_bad         gate under a 30 x 30 um Metal1 plate, no diode (ratio 900)
#   good.gds        antenna_good        same gate under a 3 x 3 um plate (ratio 9)
#   marginal.gds    antenna_marginal    a 14 x 15 um plate (ratio 210), inside the 220 allowance
#   late_diode.gds  antenna_late_diode  the bad plate with its drain diffusion joined only on Metal2
#
# The gate is an NMOS of 2.0 x 0.5 um, so its area is 1 um2 and the antenna ratio
# equals the plate area in um2.
import os
import sys

import klayout.db as db

folder = sys.argv[1] if len(sys.argv) > 1 else "build/antenna_cases"
os.makedirs(folder, exist_ok=True)

# Kit layers (GDS layer, datatype)
ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)


def draw(cell, layer, left, bottom, right, top):
    index = cell.layout().layer(*layer)
    cell.shapes(index).insert(db.DBox(left, bottom, right, top))


def make_case(name, plate_width, plate_height, late_diode=False):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(name)

    # NMOS gate with a poly contact above the channel
    draw(cell, ACTIV, 0.0, 0.0, 2.5, 2.0)
    draw(cell, GATPOLY, 1.0, -0.3, 1.5, 2.6)
    draw(cell, GATPOLY, 0.9, 2.6, 1.6, 3.2)
    draw(cell, CONT, 1.17, 2.82, 1.33, 2.98)

    # Metal1 plate on the gate contact
    draw(cell, METAL1, 0.9, 2.75, 0.9 + plate_width, 2.75 + plate_height)

    # Drain contacted to a Metal1 stub, joined to the plate only through Metal2
    if late_diode:
        draw(cell, CONT, 1.92, 0.92, 2.08, 1.08)
        draw(cell, METAL1, 1.8, 0.8, 2.2, 1.2)
        draw(cell, VIA1, 1.905, 0.905, 2.095, 1.095)
        draw(cell, VIA1, 1.905, 3.005, 2.095, 3.195)
        draw(cell, METAL2, 1.8, 0.8, 2.2, 3.3)

    path = os.path.join(folder, name.removeprefix("antenna_") + ".gds")
    layout.write(path)
    print(f"{path}: top cell {name}, Metal1 plate {plate_width * plate_height:g} um2")


make_case("antenna_bad", 30.0, 30.0)
make_case("antenna_good", 3.0, 3.0)
make_case("antenna_marginal", 14.0, 15.0)
make_case("antenna_late_diode", 30.0, 30.0, late_diode=True)
