#!/usr/bin/env python3
"""Writes the final GDS again without the time stamps of its records, so that the view repeats exactly."""

import sys

import klayout.db as db

if len(sys.argv) != 3:
    sys.exit("usage: views_gds.py FINAL_GDS VIEW_GDS")
layout = db.Layout()
layout.read(sys.argv[1])
options = db.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
layout.write(sys.argv[2], options)
print(f"{sys.argv[2]}: {layout.cells()} cells, top {layout.top_cell().name}")
