#!/usr/bin/env python3
"""Copy of a netlist in which one chain skips a scan flop: the next flop's SCD takes the skipped one's SCD net."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
flop = re.compile(r"(sg13g2_sdf\w+\s+(\\\S+|\S+)\s*\()(.*?)(\);)", re.S)

def pin(body, name):
    match = re.search(r"\." + name + r"\(([^()]*)\)", body)
    return match.group(1).strip() if match else None

flops = [(match, pin(match.group(3), "Q"), pin(match.group(3), "SCD")) for match in flop.finditer(text)]
by_q = {q: scd for _, q, scd in flops if q}
for match, q, scd in flops:
    if scd in by_q and by_q[scd] != scd:
        body = re.sub(r"\.SCD\([^()]*\)", ".SCD(" + by_q[scd].replace("\\", "\\\\") + " )", match.group(3), count=1)
        text = text[:match.start(3)] + body + text[match.end(3):]
        print(f"{match.group(2)} now shifts from {by_q[scd]}, skipping the flop that drives {scd}")
        break
else:
    sys.exit("no flop fed straight from another flop's Q")
open(target, "w").write(text)
