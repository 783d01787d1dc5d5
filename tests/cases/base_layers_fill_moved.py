#!/usr/bin/env python3
"""A copy of a routed DEF with its first fill cell moved one site to the right.

usage: base_layers_fill_moved.py SOURCE_DEF TARGET_DEF
"""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
fill = re.compile(r"^(\s*- (\S+) sg13g2_fill_\w+ .*?(?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \).*)$")
row = re.compile(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO \d+ BY 1 STEP (\d+) 0 ;")
lines = open(source).read().split("\n")
steps = {}
for number, line in enumerate(lines):
    found = row.match(line)
    if found:
        steps[int(found.group(2))] = int(found.group(3))
    found = fill.match(line)
    if found:
        x, y = int(found.group(3)), int(found.group(4))
        if y not in steps:
            sys.exit(f"{found.group(2)} at y {y} sits on no row")
        lines[number] = f"{found.group(1)}{x + steps[y]} {y}{found.group(5)}"
        print(f"{found.group(2)} moved from x {x} to {x + steps[y]}")
        break
else:
    sys.exit(f"no placed fill cell in {source}")
open(target, "w").write("\n".join(lines))
