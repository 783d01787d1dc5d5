#!/usr/bin/env python3
"""A copy of a GDS with one standard cell placed one site to the right.

usage: gds_cell_moved.py SOURCE_GDS TARGET_GDS [MASTER]
"""

import re
import sys
from pathlib import Path

import klayout.db as db

source, target = sys.argv[1], sys.argv[2]
master = sys.argv[3] if len(sys.argv) > 3 else "sg13g2_nand2_1"
settings = (Path(__file__).resolve().parents[2] / "flow" / "settings.tcl").read_text()
site = re.search(r"^set floorplan\(site_width\) ([\d.]+)", settings, re.MULTILINE)
if not site:
    sys.exit("flow/settings.tcl has no floorplan(site_width)")

layout = db.Layout()
layout.read(source)
top = layout.top_cell()
if not layout.has_cell(master):
    sys.exit(f"no cell {master} in {source}")
index = layout.cell(master).cell_index()
placed = sorted((instance for instance in top.each_inst() if instance.cell_index == index),
                key=lambda instance: (instance.trans.disp.y, instance.trans.disp.x))
if not placed:
    sys.exit(f"{master} is not placed in {top.name}")

instance = placed[0]
before = instance.trans
step = round(float(site.group(1)) / layout.dbu)
instance.transform(db.Trans(step, 0))
print(f"{master} at {before} moved one site ({step} database units) to {instance.trans} in {top.name}")
layout.write(target)
