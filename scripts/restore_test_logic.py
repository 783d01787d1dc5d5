#!/usr/bin/env python3
"""Put the test-mode logic back into a netlist synthesized from the clock-gating views.

The standard layout's netlist is synthesized with the clock muxes as wires and the reset synchronizers
without their scan_mode bypass (design specification, Clock gating). This script adds the three clock muxes
and the three bypass muxes back under their RTL names, and ties the test enable of every inferred clock
gate to scan_en, so that the result matches the RTL as written.

For the equivalence proof, --functional writes a copy of any later netlist of the layout with those six
muxes replaced by their functional arm (A0), so that it can be proved against the gating views with the
synthesis hints while scan_mode is held at 0. A second proof shows the copy equal to the netlist itself
under the same constants.

usage: restore_test_logic.py NETLIST_IN NETLIST_OUT
       restore_test_logic.py --functional NETLIST_IN NETLIST_OUT
"""

import re
import sys

CLOCK_MUXES = [
    ("adc_clk", "u_adc_clk_mux"),
    ("dec_clk", "u_dec_clk_mux"),
    ("ring_clk", "u_ring_clk_mux"),
]
RESET_SYNCS = [
    ("adc_rst_n", "u_adc_rst_sync"),
    ("dec_rst_n", "u_dec_rst_sync"),
    ("ring_rst_n", "u_ring_rst_sync"),
]
MUX_CELL = "sg13g2_mux2_2"
GATE_CELL = "sg13g2_slgcp_1"
RTL_GATE_SUFFIX = "_gate.u_cell"


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def escaped(name):
    return f"\\{name} "


def connection(net):
    return re.compile(r"\.(\w+)\(" + re.escape(net) + r"\)")


def functional_copy(source, target):
    text = open(source).read()
    names = [f"{instance}.u_cell" for _, instance in CLOCK_MUXES] + \
            [f"{instance}.u_bypass" for _, instance in RESET_SYNCS]
    assigns = []
    for name in names:
        block = re.compile(r"^\s*\w+\s+" + re.escape(escaped(name)) + r"\s*\((.*?)\);\n", re.S | re.M)
        found = block.findall(text)
        if len(found) != 1:
            fail(f"{name} is not in {source} exactly once")
        pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", found[0]))
        if not {"A0", "X"} <= pins.keys():
            fail(f"{name} has no A0 or X pin")
        text = block.sub("", text)
        assigns.append(f"  assign {pins['X']} = {pins['A0']} ;\n")
        print(f"{name}: X = A0 ({pins['A0']})")
    end = text.rindex("endmodule")
    with open(target, "w") as out:
        out.write(text[:end] + "".join(assigns) + text[end:])


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "--functional":
        functional_copy(sys.argv[2], sys.argv[3])
        return
    if len(sys.argv) != 3:
        fail("usage: restore_test_logic.py [--functional] NETLIST_IN NETLIST_OUT")
    text = open(sys.argv[1]).read()

    header_end = text.index(");") + 2
    head, body = text[:header_end], text[header_end:]
    end = body.rindex("endmodule")
    body, tail = body[:end], body[end:]

    wires = []
    cells = []

    # clock muxes
    for port, instance in CLOCK_MUXES:
        if escaped(f"{instance}.u_cell") in body:
            fail(f"{instance}.u_cell is already in the netlist")
        out = escaped(f"{instance}.clk_out")
        body, count = connection(port).subn(lambda m: f".{m.group(1)}({out})", body)
        if count == 0:
            fail(f"{port} reaches no pin")
        wires.append(out)
        cells.append(f"  {MUX_CELL} {escaped(instance + '.u_cell')} (\n"
                     f"    .X({out}),\n    .A0({port}),\n    .A1(scan_clk),\n    .S(scan_mode)\n  );\n")
        print(f"{instance}: {count} clock pins behind the mux")

    # reset bypass
    for port, instance in RESET_SYNCS:
        stage = escaped(f"{instance}.stage2_q")
        out = escaped(f"{instance}.rst_out_n")
        driver = re.compile(r"\.Q\(" + re.escape(stage) + r"\)")
        if len(driver.findall(body)) != 1:
            fail(f"{instance}.stage2_q has no single driver")
        body = driver.sub(".Q(@STAGE@)", body)
        body, count = connection(stage).subn(lambda m: f".{m.group(1)}({out})", body)
        body = body.replace(".Q(@STAGE@)", f".Q({stage})")
        if count == 0:
            fail(f"{instance}.stage2_q reaches no pin")
        wires.append(out)
        cells.append(f"  {MUX_CELL} {escaped(instance + '.u_bypass')} (\n"
                     f"    .X({out}),\n    .A0({stage}),\n    .A1({port}),\n    .S(scan_mode)\n  );\n")
        print(f"{instance}: {count} reset pins behind the bypass")

    # test enables of the inferred gates
    gate = re.compile(r"(  " + GATE_CELL + r" (\S+) \((?:[^;]*?))\.SCE\(([^)]*)\)", re.S)
    inferred = 0

    def tie(match):
        nonlocal inferred
        if match.group(2).endswith(RTL_GATE_SUFFIX):
            if match.group(3) != "scan_en":
                fail(f"{match.group(2)} has its test enable on {match.group(3)}")
            return match.group(0)
        inferred += 1
        return f"{match.group(1)}.SCE(scan_en)"

    body = gate.sub(tie, body)
    print(f"inferred clock gates: {inferred}, each with its test enable on scan_en")

    declarations = "".join(f"  wire {wire};\n" for wire in wires)
    with open(sys.argv[2], "w") as out:
        out.write(head + "\n" + declarations + body + "".join(cells) + tail)


if __name__ == "__main__":
    main()
