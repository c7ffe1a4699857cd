#!/usr/bin/env python3
"""Deliberately bad input for scripts/gds_layer_diff.py: a copy of a GDS file with one placed standard cell moved
by one site (0.46 um), which the script must report as a change below the routing."""

import sys

import klayout.db as kdb

layout = kdb.Layout()
layout.read(sys.argv[1])
top = layout.top_cells()[0]
for inst in top.each_inst():
    if layout.cell(inst.cell_index).name.startswith("sky130_fd_sc_hd__") and "fill" not in layout.cell(inst.cell_index).name:
        inst.transform(kdb.DTrans(0.46, 0.0))
        print(f"moved cell: {layout.cell(inst.cell_index).name} by 0.46 um")
        break
else:
    sys.exit("moved cell: FAIL, no standard cell placed in the top cell")
layout.write(sys.argv[2])
