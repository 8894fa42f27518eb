#!/usr/bin/env python3
# usage: $PYTHON_EXE tests/cases/topmetal2_bad.py OUTPUT.gds [LAYOUT.gds]
# Writes four pairs of TopMetal2 lines, of which only the first breaks TM2.bR, into the top cell of LAYOUT or into an
# empty layout.
import sys

import klayout.db as db

layout = db.Layout()
if len(sys.argv) > 2:
    layout.read(sys.argv[2])
    if len(layout.top_cells()) != 1:
        sys.exit(f"{sys.argv[2]} has {len(layout.top_cells())} top cells")
    top = layout.top_cell()
else:
    layout.dbu = 0.001
    top = layout.create_cell("topmetal2_bad")
metal = layout.layer(134, 0)

lines = [
    # 8 um wide, 3 um apart over 60 um
    (0, 0, 8, 60), (11, 0, 19, 60),
    # 8 um wide, 6 um apart over 60 um
    (100, 0, 108, 60), (114, 0, 122, 60),
    # 8 um wide, 3 um apart over 40 um
    (200, 0, 208, 40), (211, 0, 219, 40),
    # 4 um wide, 3 um apart over 60 um
    (300, 0, 304, 60), (307, 0, 311, 60),
]
for left, bottom, right, top_edge in lines:
    top.shapes(metal).insert(db.DBox(left, bottom, right, top_edge))

layout.write(sys.argv[1])
