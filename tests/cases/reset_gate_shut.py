#!/usr/bin/env python3
"""Copy of a netlist in which one inferred clock gate is shut in reset: its GATE is ANDed with the reset of its flops."""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))
from gated_flops import clock_source, constant, drivers, gate_flops, gate_number, is_inferred_gate, read  # noqa: E402

source, target = sys.argv[1], sys.argv[2]
text, instances = read(source)
flops = gate_flops(instances)

driven = drivers(instances)
bypass = {instance.plain_name: instance for instance in instances if instance.plain_name.endswith("_rst_sync.u_bypass")}

# The gate is the lowest-numbered inferred gate with flops behind it, shut by its own domain's rst_out_n.
gates = sorted((instance for instance in instances if is_inferred_gate(instance)), key=gate_number)
for gate in gates:
    behind = flops.get(gate.plain_name, [])
    mux = clock_source(gate.pins.get("CLK", ""), driven)
    domain = mux.plain_name.split("_clk_mux")[0] if mux is not None and "_clk_mux" in mux.plain_name else None
    if not constant(gate.pins.get("GATE", "")) and behind and f"{domain}_rst_sync.u_bypass" in bypass:
        break
else:
    sys.exit(f"{source}: no inferred clock gate behind a functional clock mux")

reset = bypass[f"{domain}_rst_sync.u_bypass"].pins["X"]
body = text[gate.start:gate.end]
index = body.index(".GATE(")
end = body.index(")", index)
shut = body[:index] + ".GATE(reset_gate_shut_enable)" + body[end + 1:]
added = (f"  wire reset_gate_shut_enable;\n"
         f"  sg13g2_and2_1 reset_gate_shut_and (.A({gate.pins['GATE']} ), .B({reset} ), .X(reset_gate_shut_enable));\n")
open(target, "w").write(text[:gate.start] + "\n" + added + shut + text[gate.end:])
print(f"{gate.plain_name}: GATE ANDed with {reset}, {len(behind)} flops behind it:")
for flop in behind:
    print(f"  {flop.plain_name}")
