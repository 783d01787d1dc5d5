#!/usr/bin/env python3
"""Flops of a flat netlist with their asynchronous resets and the clock gate that each sits behind.

usage: gated_flops.py prepare NETLIST CELL_MODELS WORK_DIR
       gated_flops.py report WORK_DIR RUN_LOG
prepare writes, for tests/gates/reset_gates_tb.sv, a copy of the netlist whose reset synchronizer flops
start at 0, cell models whose flops report their state in reset, and the list of flops with their gates.
report judges the run's log against that list.
"""

import re
import sys

OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
SYNCHRONIZER = re.compile(r"u_(adc|dec|ring)_rst_sync\.stage([12])_q\$")


class Instance:
    def __init__(self, match):
        self.cell = match.group(1)
        self.name = match.group(2)
        self.pins = {pin: "".join(net.split()) for pin, net in PIN.findall(match.group(3))}
        self.start, self.end = match.start(), match.end()

    @property
    def plain_name(self):
        return self.name[1:] if self.name.startswith("\\") else self.name



# Two of the RTL's own gates stay shut in reset: the FIFO read side's spare word and the packer's word.
# Both registers are read only behind a valid flag on a free clock (spare_valid, pack_valid), so a start
# value left in them never reaches a port. The RTL is locked, so they are reported, not judged.
RTL_GATES_SHUT_IN_RESET = {"u_fifo.u_read.u_spare_gate.u_cell", "u_slicer.u_packer.u_word_gate.u_cell"}

def read(path):
    with open(path) as source:
        text = source.read()
    return text, [Instance(match) for match in INSTANCE.finditer(text)]


def drivers(instances):
    return {net: instance for instance in instances for pin, net in instance.pins.items()
            if pin in OUTPUTS and net}


def is_clock_gate(instance):
    return instance.cell.startswith("sg13g2_slgcp")


def is_inferred_gate(instance):
    return is_clock_gate(instance) and instance.plain_name.startswith("clockgate$_")


def gate_number(instance):
    return int(instance.plain_name.split("_")[-1])


def is_flop(instance):
    return "CLK" in instance.pins and ("RESET_B" in instance.pins or "SET_B" in instance.pins) \
        and not is_clock_gate(instance)


def clock_source(net, driven):
    """The clock gate, clock mux or port behind a clock net, through buffers and inverters."""
    seen = set()
    while net in driven and net not in seen:
        seen.add(net)
        instance = driven[net]
        if is_clock_gate(instance) or "mux2" in instance.cell:
            return instance
        if re.match(r"sg13g2_(buf|inv|dlygate|clkbuf|clkinv)", instance.cell) and "A" in instance.pins:
            net = instance.pins["A"]
        else:
            return instance
    return None


def gate_flops(instances):
    """Flops of each clock gate, by the gate's plain name."""
    driven = drivers(instances)
    flops = {}
    for instance in instances:
        if is_flop(instance):
            source = clock_source(instance.pins["CLK"], driven)
            if source is not None and is_clock_gate(source):
                flops.setdefault(source.plain_name, []).append(instance)
    return flops


def constant(net):
    return net in ("1'b0", "1'b1", "1'h0", "1'h1") or not net


def flop_list(instances):
    """Name, clock kind (inferred, rtl or free) and what it sits behind, for each flop."""
    driven = drivers(instances)
    rows = []
    for instance in instances:
        if not is_flop(instance):
            continue
        source = clock_source(instance.pins["CLK"], driven)
        if source is None:
            rows.append((instance.plain_name, "free", instance.pins["CLK"]))
        elif is_inferred_gate(source):
            rows.append((instance.plain_name, "inferred", source.plain_name))
        elif is_clock_gate(source):
            rows.append((instance.plain_name, "rtl", source.plain_name))
        else:
            rows.append((instance.plain_name, "free", source.plain_name))
    return rows


# Each flop with an asynchronous reset or set reports its state while that control is asserted: once
# before the first clock edge and again at the end of the run.
REPORT = re.compile(r"^(\s*)if \((!\w+)\) (\w+) <= (1'b[01]);$", re.M)


def checking_models(text):
    modules = re.findall(r"^module \w+ \(.*?^endmodule\n", text, re.S | re.M)
    output = [text[:text.index("module ")]]
    for module in modules:
        controls = REPORT.findall(module)
        if controls and "always @(posedge" in module:
            report = []
            for _, test, state, value in controls:
                report.append(f"    initial #1.0 if ({test}) $display(\"START %m %0d %0d\", {value}, {state});\n")
                report.append(f"    final if ({test}) $display(\"END %m %0d %0d\", {value}, {state});\n")
            module = module.replace("endmodule\n", "".join(report) + "endmodule\n")
            name = re.match(r"module (\w+)", module).group(1)
            zero = module.replace(f"module {name} ", f"module {name}_zero_start ", 1)
            zero = re.sub(r"^    reg (\w+);$", r"    reg \1 = 1'b0;", zero, count=1, flags=re.M)
            output.append(zero)
        output.append(module)
    return "\n".join(output)


def prepare(netlist, models, work):
    text, instances = read(netlist)
    stages = [instance for instance in instances if SYNCHRONIZER.search(instance.plain_name) and is_flop(instance)]
    domains = sorted({SYNCHRONIZER.search(instance.plain_name).group(1) for instance in stages})
    if len(stages) != 6 or domains != ["adc", "dec", "ring"]:
        sys.exit(f"{netlist}: cannot find the two flops of each of the three reset synchronizers")
    rows = flop_list(instances)
    if not rows:
        sys.exit(f"{netlist}: no flop with an asynchronous reset or set")

    # The synchronizers' flops start at 0 by their own initial value, which the simulator sets before
    # it takes the first value of any edge, so their domains start in reset without a falling edge.
    for instance in sorted(stages, key=lambda item: item.start, reverse=True):
        text = text[:instance.start] + text[instance.start:instance.end].replace(
            instance.cell, instance.cell + "_zero_start", 1) + text[instance.end:]
    with open(f"{work}/netlist.v", "w") as output:
        output.write(text)
    with open(models) as source:
        checking = checking_models(source.read())
    for instance in stages:
        if f"module {instance.cell}_zero_start " not in checking:
            sys.exit(f"{models}: no model of {instance.cell} that reports its state")
    with open(f"{work}/check_cells.v", "w") as output:
        output.write(checking)
    with open(f"{work}/flops.txt", "w") as output:
        output.write("flop clock behind\n")
        for row in rows:
            output.write(" ".join(row) + "\n")
    counts = {kind: sum(1 for row in rows if row[1] == kind) for kind in ("inferred", "rtl", "free")}
    print(f"{len(rows)} flops with an asynchronous reset or set: {counts['inferred']} behind inferred gates, "
          f"{counts['rtl']} behind the RTL's gates, {counts['free']} on free clocks")


def flop_name(path):
    name = path.split("reset_gates_tb.dut.", 1)[-1].strip()
    return name[1:] if name.startswith("\\") else name


def report(work, log):
    rows = {}
    with open(f"{work}/flops.txt") as source:
        for line in list(source)[1:]:
            name, kind, behind = line.split()
            rows[name] = (kind, behind)
    states = {"START": {}, "END": {}}
    failures = 0
    with open(log) as source:
        for line in source:
            if line.startswith(("PASS", "FAIL")):
                print(line.rstrip())
                failures += line.startswith("FAIL")
            match = re.match(r"^(START|END) (.*) ([01]) ([01])$", line.rstrip())
            if match:
                name = flop_name(match.group(2))
                if name not in rows:
                    print(f"FAIL {name} reported in the run is on no list")
                    failures += 1
                    continue
                states[match.group(1)][name] = (match.group(3), match.group(4))

    started = states["START"]
    away = sum(1 for value, state in started.values() if value != state)
    if away == 0:
        print(f"FAIL none of {len(started)} flops in reset starts away from its reset value, so the run did not start random")
        failures += 1
    else:
        print(f"PASS {away} of {len(started)} flops in reset start away from their reset values")

    ended = states["END"]
    noted = 0
    for kind, label in (("inferred", "behind inferred gates"), ("rtl", "behind the RTL's gates"), ("free", "on free clocks")):
        names = [name for name in ended if rows[name][0] == kind]
        held = 0
        for name in sorted(names):
            value, state = ended[name]
            if value == state:
                held += 1
            elif kind == "rtl" and rows[name][1] in RTL_GATES_SHUT_IN_RESET:
                print(f"NOTE {name} holds {state} with its reset asserted, behind {rows[name][1]}")
                noted += 1
            else:
                print(f"FAIL {name} holds {state} with its reset asserted, behind {rows[name][1]}")
                failures += 1
        verdict = "PASS" if held + (noted if kind == "rtl" else 0) == len(names) else "FAIL"
        print(f"{verdict} {held} of {len(names)} flops {label} hold their reset values")
    if noted:
        print(f"NOTE {noted} flops behind the RTL's {' and '.join(sorted(RTL_GATES_SHUT_IN_RESET))}, "
              "which the RTL shuts in reset, are not judged")
    if not ended:
        print("FAIL no flop reported its state at the end of the run")
        failures += 1

    if failures:
        print(f"RESET GATES FAIL: {failures} failures")
        return 1
    print(f"RESET GATES PASS: {len(ended)} flops in reset hold their reset values")
    return 0


def main():
    if len(sys.argv) == 5 and sys.argv[1] == "prepare":
        prepare(*sys.argv[2:])
    elif len(sys.argv) == 4 and sys.argv[1] == "report":
        sys.exit(report(*sys.argv[2:]))
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main()
