#!/usr/bin/env python3
# Wells fault case

import sys

import klayout.db as db

# Draw two n-wells 1.0 um apart with no tap, so that each is a net of its own
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("wells_fault")
nwell = layout.layer(31, 0)
top.shapes(nwell).insert(db.DBox(0.0, 0.0, 5.0, 20.0))
top.shapes(nwell).insert(db.DBox(6.0, 0.0, 11.0, 20.0))
layout.write(sys.argv[1])
print(f"wells fault: wrote {sys.argv[1]}, two untapped n-wells 1.0 um apart")
