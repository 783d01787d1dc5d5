#!/usr/bin/env python3
"""Copy of a netlist in which one flop behind a clock gate shut in reset has its reset tied inactive."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))
from gate_reset import apply_reset, behind, clock_gates, instance_text, read_design  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("liberty")
parser.add_argument("target")
parser.add_argument("--macros", nargs="*", default=[])
parser.add_argument("--literal", action="store_true", help="tie to 1'b1 rather than to a tie-high cell")
arguments = parser.parse_args()
design = read_design(arguments.netlist, arguments.liberty, arguments.macros)
apply_reset(design)

# The flop is the first by name with a RESET_B behind the first gate shut in reset, inferred gates first.
for gate, state in clock_gates(design):
    flops = [flop for flop in behind(design, gate)[0] if "RESET_B" in flop.pins]
    if state == 0 and flops:
        break
else:
    sys.exit(f"{arguments.netlist}: no flop with a RESET_B behind a gate shut in reset")

with open(arguments.netlist) as source:
    text = source.read()
start, end = instance_text(text, flops[0].name)
high = "1'b1" if arguments.literal else "gate_reset_tied_high"
tied, count = re.subn(r"\.RESET_B\s*\([^()]*\)", f".RESET_B({high})", text[start:end])
if count != 1:
    sys.exit(f"{flops[0].name}: cannot find its RESET_B pin")
tie = "" if arguments.literal else f" wire {high};\n sg13g2_tiehi gate_reset_tied_tie (.L_HI({high}));\n"
with open(arguments.target, "w") as output:
    output.write(text[:start] + tie + tied + text[end:])
print(f"{flops[0].name}: RESET_B tied to {'1' if arguments.literal else 'a tie-high cell'}, "
      f"behind {gate.name}, which is shut in reset")
