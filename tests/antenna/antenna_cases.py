#!/usr/bin/env python3

import os
import sys

import klayout.db as db

ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
METAL2 = (10, 0)
VIA1 = (19, 0)
VIA2 = (29, 0)
METAL3 = (30, 0)
RECOG_DIODE = (99, 31)

# Over the 0.5 um2 gate this wire gives a Metal2 ratio of 1000: above the 200 allowed without a
# diode and below the 20000 allowed with one, so only the diode's level decides the result.
WIRE_LENGTH = 1000.0
WIRE_WIDTH = 0.5


def box(cell, layout, layer, left, bottom, right, top):
    index = layout.layer(*layer)
    cell.shapes(index).insert(db.DBox(left, bottom, right, top))


def square(cell, layout, layer, x, y, side):
    box(cell, layout, layer, x - side / 2, y - side / 2, x + side / 2, y + side / 2)


def write_case(path, name, diode_on_metal2):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(name)

    # nmos, gate 1.0 x 0.5
    # No pSD anywhere, so the deck takes this Activ and the diode's as n-type without an implant.
    box(cell, layout, ACTIV, 0.0, 0.0, 2.0, 1.0)
    box(cell, layout, GATPOLY, 0.75, -0.18, 1.25, 2.0)

    # gate contact up to the long wire
    square(cell, layout, CONT, 1.0, 1.7, 0.16)
    square(cell, layout, METAL1, 1.0, 1.7, 0.5)
    square(cell, layout, VIA1, 1.0, 1.7, 0.19)
    box(cell, layout, METAL2, 0.75, 1.7 - WIRE_WIDTH / 2, 0.75 + WIRE_LENGTH, 1.7 + WIRE_WIDTH / 2)

    # n+ diode in the substrate, 1 um2
    box(cell, layout, ACTIV, 10.0, 5.0, 11.0, 6.0)
    box(cell, layout, RECOG_DIODE, 9.9, 4.9, 11.1, 6.1)
    square(cell, layout, CONT, 10.5, 5.5, 0.16)
    square(cell, layout, METAL1, 10.5, 5.5, 0.5)
    square(cell, layout, VIA1, 10.5, 5.5, 0.19)

    # diode island, and the metal3 bridge onto the wire
    if diode_on_metal2:
        box(cell, layout, METAL2, 10.25, 1.7, 10.75, 5.75)
    else:
        square(cell, layout, METAL2, 10.5, 5.5, 0.5)
    square(cell, layout, VIA2, 10.5, 5.5, 0.19)
    box(cell, layout, METAL3, 10.25, 1.45, 10.75, 5.75)
    square(cell, layout, VIA2, 10.5, 1.7, 0.19)

    layout.write(path)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: antenna_cases.py OUT")
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    write_case(os.path.join(out, "diode_on_metal3.gds"), "diode_on_metal3", False)
    write_case(os.path.join(out, "diode_on_metal2.gds"), "diode_on_metal2", True)


if __name__ == "__main__":
    main()
