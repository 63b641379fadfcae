# ------------------------------------------------------------------------------
# antenna_bad.py
# Generator of the antenna check's bad input: a GDS of two gates in IHP SG13G2
# drawing layers, written to the path given as the first argument
#
# Cell no_diode: a gate whose Metal1 wire is 246 times its area, with no diode.
# Both the kit's antenna deck and the strict one refuse it (Ant.b_Metal1).
#
# Cell high_diode: a gate whose Metal2 wire is 461 times its area, with a
# diode that only Metal3 joins to it. The kit's deck counts the diode and
# passes it; the strict one counts the Metal2 wire and refuses it
# (Ant.b_Metal2).
# ------------------------------------------------------------------------------

import sys

import klayout.db as db

ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2, VIA2, METAL3 = (1, 0), (5, 0), (6, 0), (8, 0), (19, 0), (10, 0), (29, 0), (30, 0)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_bad")


def box(cell, layer, x1, y1, x2, y2):
    cell.shapes(layout.layer(*layer)).insert(db.DBox(x1, y1, x2, y2))


def gate(cell):
    """A 1.0 x 0.13 um gate whose poly is contacted at (1.0, 2.0) to Metal1."""
    box(cell, ACTIV, 0.0, 0.0, 2.0, 1.0)
    box(cell, GATPOLY, 0.935, -0.3, 1.065, 2.4)
    box(cell, GATPOLY, 0.8, 1.8, 1.2, 2.4)
    box(cell, CONT, 0.92, 2.0, 1.08, 2.16)
    box(cell, METAL1, 0.85, 1.93, 1.15, 2.23)


# Gate area 0.13 um2, Metal1 0.16 x 200 um = 32 um2, ratio 246
no_diode = layout.create_cell("no_diode")
gate(no_diode)
box(no_diode, METAL1, 0.85, 1.93, 200.85, 2.09)

# Gate area 0.13 um2, Metal2 0.30 x 200 um = 60 um2, ratio 461. The diode is
# an n-diffusion of 1 um2 at x = 300 um, joined through Metal1, Metal2 and
# Metal3 pieces that meet only on Metal3.
high_diode = layout.create_cell("high_diode")
gate(high_diode)
box(high_diode, VIA1, 0.905, 1.985, 1.095, 2.175)
box(high_diode, METAL2, 0.85, 1.93, 200.85, 2.23)
box(high_diode, VIA2, 200.605, 1.985, 200.795, 2.175)
box(high_diode, METAL3, 200.5, 1.93, 300.5, 2.23)
box(high_diode, VIA2, 300.205, 1.985, 300.395, 2.175)
box(high_diode, METAL2, 300.1, 1.93, 300.5, 2.23)
box(high_diode, VIA1, 300.205, 1.985, 300.395, 2.175)
box(high_diode, METAL1, 299.5, 1.93, 300.5, 2.23)
box(high_diode, ACTIV, 299.5, 1.5, 300.5, 2.5)
box(high_diode, CONT, 299.92, 2.0, 300.08, 2.16)

top.insert(db.CellInstArray(no_diode.cell_index(), db.Trans(0, 0)))
top.insert(db.CellInstArray(high_diode.cell_index(), db.Trans(0, 20000)))
layout.write(sys.argv[1])
