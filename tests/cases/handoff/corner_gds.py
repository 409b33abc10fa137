#!/usr/bin/env python3
"""Writes a small GDS for the corner check: the block's L outline on the boundary layer,
one M2 box in the lower arm and, unless --clean, one M3 box in the corner that the chip
gives the MAC controller's memories. Generator of the corner check's bad GDS input.
Usage: corner_gds.py OUT.gds [--clean]"""

import sys

import klayout.db as kdb

out = sys.argv[1]
clean = "--clean" in sys.argv[2:]
layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("rxsec")
um = lambda value: int(round(value * 1000))
# Release 2.0's outline: 262.44 x 174.96 um less a notch from (157.464, 96.12)
outline = [(0, 0), (262.44, 0), (262.44, 96.12), (157.464, 96.12), (157.464, 174.96), (0, 174.96)]
top.shapes(layout.layer(235, 0)).insert(kdb.Polygon([kdb.Point(um(x), um(y)) for x, y in outline]))
top.shapes(layout.layer(15, 0)).insert(kdb.Box(um(10), um(10), um(20), um(11)))
if not clean:
    top.shapes(layout.layer(30, 0)).insert(kdb.Box(um(200), um(120), um(200.5), um(120.024)))
layout.write(out)
