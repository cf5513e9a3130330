#!/usr/bin/env python3
"""Writes a small GDS for the stricter antenna check's own test (make test-antenna-strict).

Each gate is 0.2 um2 of GatPoly over Activ, joined by a contact on field poly to a Metal1
plate sized for the ratio given. A diode is 1 um2 of n-diffusion with a contact; it joins the
gate either on the gate's Metal1 plate or only through Metal2.
usage: antenna_case.py OUT.gds bad|good
  bad:  ratios 300 and 210 without diode, 300 with a diode joined only at Metal2, 100
  good: ratio 210 without diode, 300 with a diode joined at Metal1, 100
"""
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_case")
ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2 = (layout.layer(n, 0) for n in (1, 5, 6, 8, 19, 10))


def box(layer, x1, y1, x2, y2):
    top.shapes(layer).insert(db.DBox(x1, y1, x2, y2))


def gate(x0, ratio, diode=None):
    box(ACTIV, x0, 0, x0 + 1, 1)
    box(GATPOLY, x0 + 0.4, -0.5, x0 + 0.6, 1.5)
    box(CONT, x0 + 0.45, 1.2, x0 + 0.55, 1.3)
    height = ratio * 0.2 / 10.0
    box(METAL1, x0 + 0.3, 1.1, x0 + 10.3, 1.1 + height)
    if diode is None:
        return
    # the diode lies below the gate, away from its Activ
    box(ACTIV, x0 + 2, -4, x0 + 3, -3)
    box(CONT, x0 + 2.45, -3.55, x0 + 2.55, -3.45)
    if diode == "metal1":
        box(METAL1, x0 + 2.3, -3.7, x0 + 2.7, 1.1)
    else:
        box(METAL1, x0 + 2.3, -3.7, x0 + 2.7, -3.3)
        box(VIA1, x0 + 2.45, -3.55, x0 + 2.55, -3.45)
        box(VIA1, x0 + 2.45, 1.2, x0 + 2.55, 1.3)
        box(METAL2, x0 + 2.3, -3.7, x0 + 2.7, 1.4)


if len(sys.argv) != 3 or sys.argv[2] not in ("bad", "good"):
    sys.exit(__doc__)
if sys.argv[2] == "bad":
    gate(0, 300)
    gate(20, 210)
    gate(40, 300, diode="metal2")
    gate(60, 100)
else:
    gate(20, 210)
    gate(40, 300, diode="metal1")
    gate(60, 100)
layout.write(sys.argv[1])
