#!/usr/bin/env python3
"""Copy of a SPEF with every clock-tree net's capacitance multiplied, as if the clock were routed far
longer than it is.

usage: spef_heavy_clock.py SPEF_IN SPEF_OUT FACTOR
"""

import re
import sys

source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])
names = {}
scaled = 0
in_clock_net = False
section = None
with open(source) as spef, open(target, "w") as out:
    for line in spef:
        mapped = re.match(r"^(\*\d+) (\S+)$", line)
        if mapped:
            names[mapped.group(1)] = mapped.group(2)
        net = re.match(r"^\*D_NET (\S+) (\S+)", line)
        if net:
            in_clock_net = names.get(net.group(1), net.group(1)).startswith("clknet_")
            section = None
            if in_clock_net:
                scaled += 1
                line = f"*D_NET {net.group(1)} {float(net.group(2)) * factor:.6g}\n"
        elif line.startswith("*CAP"):
            section = "cap"
        elif line.startswith(("*RES", "*END", "*CONN")):
            section = None
        elif in_clock_net and section == "cap":
            fields = line.split()
            if len(fields) >= 3:
                fields[-1] = f"{float(fields[-1]) * factor:.6g}"
                line = " ".join(fields) + "\n"
        out.write(line)
if scaled == 0:
    print(f"FAIL  no clock-tree net (clknet_*) in {source}")
    sys.exit(1)
print(f"heavy clock: {scaled} clock-tree nets with {factor:g} times their capacitance")
