"""Writes a small layout that breaks three kit rules, for scripts/kit_drc.py to fail on.

    $PYTHON_EXE tests/cases/kit_drc_broken.py OUT.gds

The top cell dst_chip holds a GatPoly fill square exactly over an Activ fill square (GFil.j),
a Metal2 fill shape of two squares that meet across a diagonal neck of 0.57 um (M2Fil.a1),
and a 2.2 um TopMetal2 line 3 um beside a 10 um one over 100 um (TM2.bR).
"""

import sys

import klayout.db as db

FILLER = 22

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("dst_chip")


def box(x0, y0, x1, y1):
    return db.Box(round(x0 / layout.dbu), round(y0 / layout.dbu), round(x1 / layout.dbu), round(y1 / layout.dbu))


top.shapes(layout.layer(1, FILLER)).insert(box(10, 10, 14, 14))
top.shapes(layout.layer(5, FILLER)).insert(box(10, 10, 14, 14))

neck = db.Region(box(30, 10, 31.2, 11.2)) + db.Region(box(30.8, 10.8, 32, 12))
top.shapes(layout.layer(10, FILLER)).insert(neck.merged())

top.shapes(layout.layer(134, 0)).insert(box(50, 10, 150, 20))
top.shapes(layout.layer(134, 0)).insert(box(50, 23, 150, 25.2))

layout.write(sys.argv[1])
print(f"wrote {sys.argv[1]}")
