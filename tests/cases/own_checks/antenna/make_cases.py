"""Writes the antenna check's cases: one gate whose poly joins, through a
contact, Metal1 and Via1, a Metal2 wire; no diffusion joins the net.
good.gds: 10 x 1 um of Metal2 on a 0.25 um2 gate (ratio 40 on Metal2).
bad.gds: 100 x 1 um of Metal2 on the same gate (ratio 400, above 200).
Usage: $PYTHON_EXE make_cases.py OUTDIR"""
import os
import sys

import klayout.db as db

ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2 = (1, 0), (5, 0), (6, 0), (8, 0), (19, 0), (10, 0)


def write(path, wire_um):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("top")

    def box(layer, x0, y0, x1, y1):
        top.shapes(layout.layer(*layer)).insert(db.DBox(x0, y0, x1, y1))

    box(ACTIV, 0.0, 0.0, 0.5, 2.0)        # diffusion; its ends are source and drain
    box(GATPOLY, -0.3, 0.75, 1.5, 1.25)   # gate of 0.5 x 0.5 um over it, poly on field to x = 1.5
    box(CONT, 1.1, 0.92, 1.26, 1.08)      # contact on the field poly
    box(METAL1, 1.0, 0.8, 1.6, 1.2)
    box(VIA1, 1.2, 0.9, 1.39, 1.09)
    box(METAL2, 1.1, 0.5, 1.1 + wire_um, 1.5)
    layout.write(path)


out = sys.argv[1]
os.makedirs(out, exist_ok=True)
write(os.path.join(out, "good.gds"), 10.0)
write(os.path.join(out, "bad.gds"), 100.0)
print("written", out)
