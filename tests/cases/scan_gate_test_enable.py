#!/usr/bin/env python3
"""Copy of a netlist in which one inferred clock gate has its test enable tied low."""

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))
from gated_flops import constant, gate_flops, gate_number, is_inferred_gate, read  # noqa: E402

source, target = sys.argv[1], sys.argv[2]
text, instances = read(source)
flops = gate_flops(instances)

# The gate is the lowest-numbered inferred gate whose GATE is driven and whose flops are all on chains.
gates = sorted((instance for instance in instances if is_inferred_gate(instance)), key=gate_number)
for gate in gates:
    chained = flops.get(gate.plain_name, [])
    if not constant(gate.pins.get("GATE", "")) and chained and all("SCE" in flop.pins for flop in chained):
        break
else:
    sys.exit(f"{source}: no inferred clock gate with scan flops behind it")

body = text[gate.start:gate.end]
tied, count = re.subn(r"\.SCE\s*\([^()]*\)", ".SCE(1'b0)", body)
if count != 1:
    sys.exit(f"{gate.plain_name}: cannot find its SCE pin")
open(target, "w").write(text[:gate.start] + tied + text[gate.end:])
print(f"{gate.plain_name}: SCE tied low, GATE on {gate.pins['GATE']}, {len(chained)} scan flops behind it")
