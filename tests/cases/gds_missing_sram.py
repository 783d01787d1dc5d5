#!/usr/bin/env python3
"""A copy of a GDS without its first SRAM master, which the GDS check must reject.

usage: gds_missing_sram.py SOURCE_GDS TARGET_GDS
"""

import sys

import klayout.db as db

source, target = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
srams = sorted({layout.cell(index).name for index in top.each_child_cell()
                if layout.cell(index).name.startswith("RM_IHPSG13")})
if not srams:
    sys.exit(f"no SRAM master placed in {top.name}")
sram = layout.cell(srams[0])
count = sum(1 for instance in sram.each_parent_inst())
layout.prune_cell(sram.cell_index(), -1)
layout.write(target)
print(f"{srams[0]} deleted with its {count} instances from {top.name}, written to {target}")
