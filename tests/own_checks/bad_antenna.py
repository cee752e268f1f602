#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# bad_antenna.py
# GDS of one gate whose diode joins it only through Metal2, for antenna_gds.py
# ---------------------------------------------------------------------------
#
# A transistor gate (0.13 x 0.50 um) is contacted to a Metal1 plate of
# 20 x 20 um. The plate reaches an n-diffusion diode of 1 x 1 um only through
# Via1, a Metal2 bridge and a second Via1. While Metal1 is etched the plate
# collects charge on the gate alone: a ratio of about 6,150 against the limit
# of 200 without a diode. The kit's deck sees the diode on the finished net
# and judges the ratio against 20,000, so it passes this layout; the check
# must fail on it.
#
# usage: $PYTHON_EXE bad_antenna.py OUT.gds

import sys

import klayout.db as db

# Layers of the kit (layer, datatype)
ACTIV   = (1, 0)
GATPOLY = (5, 0)
CONT    = (6, 0)
METAL1  = (8, 0)
METAL2  = (10, 0)
VIA1    = (19, 0)


def box(cell, layout, layer, x1, y1, x2, y2):
    index = layout.layer(*layer)
    cell.shapes(index).insert(db.DBox(x1, y1, x2, y2))


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: bad_antenna.py OUT.gds")
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_bad")

    # Transistor: gate 0.13 x 0.50 um over the active area, poly pad off it
    box(top, layout, ACTIV, 0.00, 0.00, 1.00, 0.50)
    box(top, layout, GATPOLY, 0.435, -0.18, 0.565, 0.90)
    box(top, layout, GATPOLY, 0.30, 0.90, 0.70, 1.30)
    box(top, layout, CONT, 0.42, 1.02, 0.58, 1.18)

    # Metal1 plate of 20 x 20 um on the gate's contact
    box(top, layout, METAL1, 0.00, 0.90, 20.00, 20.90)

    # Bridge on Metal2 from the plate to the diode's Metal1
    box(top, layout, VIA1, 19.50, 20.40, 19.69, 20.59)
    box(top, layout, METAL2, 19.30, 20.20, 30.00, 20.80)
    box(top, layout, VIA1, 29.50, 20.40, 29.69, 20.59)
    box(top, layout, METAL1, 29.30, 19.00, 30.00, 20.80)

    # n-diffusion diode of 1 x 1 um under the second Metal1 island
    box(top, layout, ACTIV, 29.10, 18.00, 30.10, 19.00)
    box(top, layout, METAL1, 29.30, 18.20, 30.00, 19.00)
    box(top, layout, CONT, 29.50, 18.42, 29.66, 18.58)

    layout.write(sys.argv[1])


if __name__ == "__main__":
    main()
