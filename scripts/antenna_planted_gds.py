import sys

import klayout.db as db

ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)


def box(cell, layout, layer, left, bottom, right, top):
    index = layout.layer(*layer)
    cell.shapes(index).insert(db.DBox(left, bottom, right, top))


def gate_with_plate(cell, layout, x, plate_width, plate_height):
    # gate of 0.13 um2, poly brought out to a contact under a Metal1 plate
    box(cell, layout, ACTIV, x, 0, x + 1, 1)
    box(cell, layout, GATPOLY, x + 0.45, -0.5, x + 0.58, 2.0)
    box(cell, layout, GATPOLY, x + 0.3, 1.5, x + 0.73, 2.0)
    box(cell, layout, CONT, x + 0.43, 1.65, x + 0.59, 1.81)
    box(cell, layout, METAL1, x, 1.5, x + plate_width, 1.5 + plate_height)


def diode(cell, layout, x, y):
    box(cell, layout, ACTIV, x, y, x + 1, y + 1)
    box(cell, layout, CONT, x + 0.42, y + 0.42, x + 0.58, y + 0.58)
    box(cell, layout, METAL1, x + 0.2, y + 0.2, x + 0.8, y + 0.8)


layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("lensel_ldp")

# REAL FAULT, RATIO ABOUT 770
gate_with_plate(top, layout, 0, 10, 10)

# JUST OVER THE LIMIT, RATIO ABOUT 210
gate_with_plate(top, layout, 20, 2.73, 10)

# DIODE ON METAL1, CLEAN
gate_with_plate(top, layout, 40, 10, 10)
diode(top, layout, 45, 4)

# DIODE JOINED ONLY THROUGH METAL2, RATIO ABOUT 770 UP TO METAL1
gate_with_plate(top, layout, 60, 10, 10)
diode(top, layout, 60, -10)
box(top, layout, VIA1, 65.2, 5.2, 65.39, 5.39)
box(top, layout, VIA1, 60.4, -9.6, 60.59, -9.41)
box(top, layout, METAL2, 60.3, -9.7, 65.5, 5.5)

layout.write(sys.argv[1])

# DEF WITHOUT CELLS, FOR THE NET LOOKUP
with open(sys.argv[2], "w") as def_file:
    def_file.write("VERSION 5.8 ;\nDESIGN lensel_ldp ;\nUNITS DISTANCE MICRONS 1000 ;\n"
                   "DIEAREA ( -20000 -20000 ) ( 100000 20000 ) ;\n"
                   "COMPONENTS 0 ;\nEND COMPONENTS\nNETS 0 ;\nEND NETS\nEND DESIGN\n")
