#!/usr/bin/env python3
"""Writes corner_gap.gds: a 46 nm wide M5 via pad whose corner comes 17 nm from the end of a wire on the next track."""
import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("corner_gap")
m5 = layout.layer(50, 0)
for box in [(-48, 0, -24, 2000), (36, 1000, 82, 1054), (96, 1064, 120, 2000)]:
    top.shapes(m5).insert(db.Box(*box))
layout.write("corner_gap.gds")
