#!/usr/bin/env python3
"""Copy of a netlist in which one inferred clock gate has its test enable tied low."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))
from gate_reset import CONSTANTS, INFERRED_GATE, behind, clock_gates, instance_text, read_design  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("liberty")
parser.add_argument("target")
parser.add_argument("--macros", nargs="*", default=[])
arguments = parser.parse_args()
design = read_design(arguments.netlist, arguments.liberty, arguments.macros)

# The gate is the lowest-numbered inferred gate whose GATE is driven and whose flops are all on chains.
for gate, _ in clock_gates(design):
    enable = gate.pins.get(design.cells[gate.cell].roles["clock_gate_enable_pin"])
    chained = behind(design, gate)[0]
    if INFERRED_GATE.search(gate.name) and enable not in CONSTANTS and enable is not None and chained \
            and all("SCE" in flop.pins for flop in chained):
        break
else:
    sys.exit(f"{arguments.netlist}: no inferred clock gate with scan flops behind it")

with open(arguments.netlist) as source:
    text = source.read()
start, end = instance_text(text, gate.name)
tied, count = re.subn(r"\.SCE\s*\([^()]*\)", ".SCE(1'b0)", text[start:end])
if count != 1:
    sys.exit(f"{gate.name}: cannot find its SCE pin")
with open(arguments.target, "w") as output:
    output.write(text[:start] + tied + text[end:])
print(f"{gate.name}: SCE tied low, GATE on {enable}, {len(chained)} scan flops behind it")
