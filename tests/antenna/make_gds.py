#!/usr/bin/env python3
"""Two small layouts for the strict antenna check: one gate under a 400 um2 Metal1 plate, without
a diode (bad.gds) and with one (good.gds). Written at test time, never committed."""
import sys

import klayout.db as db

ACTIV, GATPOLY, CONT, METAL1 = (1, 0), (5, 0), (6, 0), (8, 0)


def layout(with_diode):
    out = db.Layout()
    out.dbu = 0.001
    top = out.create_cell("antenna_test")

    def box(layer, x1, y1, x2, y2):
        top.shapes(out.layer(*layer)).insert(db.DBox(x1, y1, x2, y2))

    # gate of 0.13 x 0.6 um, its poly contacted on field oxide
    box(ACTIV, 0.0, 0.0, 1.0, 0.6)
    box(GATPOLY, 0.435, -0.3, 0.565, 1.5)
    box(GATPOLY, 0.2, 0.9, 0.8, 1.5)
    box(CONT, 0.42, 1.12, 0.58, 1.28)
    box(METAL1, -10.0, 1.0, 10.0, 21.0)
    if with_diode:
        box(ACTIV, 5.0, 5.0, 7.0, 7.0)
        box(CONT, 5.92, 5.92, 6.08, 6.08)
    return out


if __name__ == "__main__":
    folder = sys.argv[1]
    layout(False).write(f"{folder}/bad.gds")
    layout(True).write(f"{folder}/good.gds")
