#!/usr/bin/env python3
# Deliberate fault for the TopMetal2 check: two 6 um wide lines 4 um apart
# that run side by side for 60 um.
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("topmetal2_fault")
metal = layout.layer(134, 0)
top.shapes(metal).insert(db.DBox(0.0, 0.0, 60.0, 6.0))
top.shapes(metal).insert(db.DBox(0.0, 10.0, 60.0, 16.0))
layout.write(sys.argv[1])
print(f"wrote {sys.argv[1]}")
