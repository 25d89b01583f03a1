#!/usr/bin/env python3
"""Writes a small srp layout with one TopMetal2 strap, one level down, for the TopMetal2 check."""

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("srp")
strap = layout.create_cell("strap")

# Metal1 and TopMetal1 in the top cell, which the check must ignore
top.shapes(layout.layer(8, 0)).insert(db.DBox(0, 0, 100, 100))
top.shapes(layout.layer(126, 0)).insert(db.DBox(10, 0, 20, 100))

# One TopMetal2 line, 6 um wide and 80 um long, in a placed subcell
strap.shapes(layout.layer(134, 0)).insert(db.DBox(0, 0, 6, 80))
top.insert(db.DCellInstArray(strap.cell_index(), db.DTrans(db.DVector(40, 10))))

layout.write(sys.argv[1])
