#!/usr/bin/env python3
"""Fan-in cones of the registers that a functional change touches, from two synthesized netlists.

usage: cones.py BASE_NETLIST NEW_NETLIST LIBERTY OUT_TCL OUT_REPORT

A register is changed when it is new, or when its next state differs between the two netlists. Both
netlists are evaluated on the same random values of every register output, port and macro output,
named alike in both, since only register names survive a second synthesis and its logic is mapped
afresh. A register that differs in no pattern is left as it is, and the equivalence proof of the
final netlist against the new one decides. OUT_TCL lists the changed registers, the cone cells to
build and how they connect, for the layout ECO.
"""

import hashlib
import random
import re
import sys

PATTERN_BITS = 65536
MASK = (1 << PATTERN_BITS) - 1

SEQUENTIAL = re.compile(r"^sg13g2_(s?df|dl|sdl|slgcp|lgcp)")
MACRO = re.compile(r"^RM_IHPSG13_")
# pins that the layout ECO connects itself, from the clock tree and the reset and scan trees
OWN_PINS = {"CLK", "GATE", "RESET_B", "SET_B", "SCE", "SCD"}


def read_liberty(path):
    """Output pins of each cell, and the logic function of each combinational output."""
    outputs = {}
    functions = {}
    cell = None
    pin = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                outputs.setdefault(cell, set())
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                outputs[cell].add(pin)
            match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if cell and pin and match:
                expression = match.group(1).replace("*", "&").replace("+", "|").replace("!", "~")
                if expression.strip() == "1":
                    expression = "MASK"
                functions[(cell, pin)] = expression
    return outputs, functions


def pattern(name):
    return random.Random(hashlib.sha256(name.encode()).digest()).getrandbits(PATTERN_BITS)


def read_netlist(path):
    """Instances as name -> (master, {pin: net}), and the port names."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    instances = {}
    ports = set()
    for match in re.finditer(r"\b(input|output)\s+(\[\d+:\d+\]\s*)?([^;]+);", text):
        width = match.group(2)
        for name in match.group(3).split(","):
            name = name.strip()
            if width:
                high, low = map(int, re.findall(r"\d+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports.add("%s[%d]" % (name, bit))
            else:
                ports.add(name)
    identifier = r"(\\\S+|[A-Za-z_][\w$]*)"
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+" + identifier + r"\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(text):
        master, name, body = match.group(1), match.group(2), match.group(3)
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", body):
            net = net.strip()
            if net.startswith("{"):
                bits = [clean(bit) for bit in net.strip("{} ").split(",")]
                for index, bit in enumerate(bits):
                    pins["%s[%d]" % (pin, len(bits) - 1 - index)] = bit
            else:
                pins[pin] = clean(net)
        instances[clean(name)] = (master, pins)
    return instances, ports


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


class Netlist:

    def __init__(self, path, outputs, functions):
        self.instances, self.ports = read_netlist(path)
        self.outputs = outputs
        self.functions = functions
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if not net:
                    continue
                if pin in outputs.get(master, ()) or (MACRO.match(master) and re.match(r"\w+_DOUT\[", pin)):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.registers = {name for name, (master, _) in self.instances.items() if SEQUENTIAL.match(master)}
        self.memo = {}

    def source(self, net):
        """What drives a net: ('cell', inst, pin), ('reg', inst, pin), ('macro', inst, pin), ('port', name)
        or ('const', value)."""
        if net in ("1'b0", "1'h0", "0"):
            return ("const", 0)
        if net in ("1'b1", "1'h1", "1"):
            return ("const", 1)
        if net in self.driver:
            inst, pin = self.driver[net]
            master = self.instances[inst][0]
            if inst in self.registers:
                return ("reg", inst, pin)
            if MACRO.match(master):
                return ("macro", inst, pin)
            return ("cell", inst, pin)
        if net in self.ports:
            return ("port", net)
        raise SystemExit("cones: net %s has no driver" % net)

    def value(self, net):
        """The net's value on the random patterns, every register, port and macro output a free input."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            source = self.source(current)
            if source[0] == "const":
                self.memo[current] = MASK if source[1] else 0
            elif source[0] == "reg":
                value = pattern("reg:" + source[1])
                self.memo[current] = value if source[2] == "Q" else (~value & MASK)
            elif source[0] in ("port", "macro"):
                self.memo[current] = pattern(":".join(str(part) for part in source))
            else:
                inst, pin = source[1], source[2]
                master, pins = self.instances[inst]
                inputs = [pins[name] for name in pins if name not in self.outputs.get(master, ())]
                missing = [name for name in inputs if name not in self.memo]
                if missing:
                    stack.extend(missing)
                    continue
                expression = self.functions.get((master, pin))
                if expression is None:
                    raise SystemExit("cones: no function for %s/%s" % (master, pin))
                scope = {name: self.memo[pins[name]] for name in pins
                         if name not in self.outputs.get(master, ())}
                scope["MASK"] = MASK
                self.memo[current] = eval(expression, {"__builtins__": {}}, scope) & MASK
            stack.pop()
        return self.memo[net]

    def next_state(self, name):
        master, pins = self.instances[name]
        return {pin: self.value(pins[pin]) for pin in sorted(pins)
                if pin not in self.outputs.get(master, ()) and pin not in OWN_PINS and pins[pin]}

    def cone(self, name):
        """The cells of a register's cone, its boundary and the nets between."""
        cells = []
        seen = set()
        master, pins = self.instances[name]
        stack = [pins[pin] for pin in sorted(pins)
                 if pin not in self.outputs.get(master, ()) and pin not in OWN_PINS]
        while stack:
            net = stack.pop()
            source = self.source(net)
            if source[0] != "cell" or source[1] in seen:
                continue
            seen.add(source[1])
            cells.append(source[1])
            cell_master, cell_pins = self.instances[source[1]]
            for pin in sorted(cell_pins):
                if pin not in self.outputs.get(cell_master, ()):
                    stack.append(cell_pins[pin])
        return cells


def tcl_word(text):
    return "{" + text + "}"


def main():
    if len(sys.argv) != 6:
        raise SystemExit(__doc__)
    base_path, new_path, liberty, out_tcl, out_report = sys.argv[1:]
    outputs, functions = read_liberty(liberty)
    base = Netlist(base_path, outputs, functions)
    new = Netlist(new_path, outputs, functions)

    added = sorted(new.registers - base.registers)
    removed = sorted(base.registers - new.registers)
    changed = sorted(name for name in new.registers & base.registers
                     if new.next_state(name) != base.next_state(name))
    if removed:
        raise SystemExit("cones: registers gone from the new netlist: " + " ".join(removed[:10]))
    targets = added + changed

    cells = []
    for name in targets:
        for cell in new.cone(name):
            if cell not in cells:
                cells.append(cell)
    for cell in cells:
        if cell in new.registers:
            raise SystemExit("cones: register %s inside a cone" % cell)

    # every net that a cone cell or a target register reads or drives
    new_nets = set()
    boundary = {}
    lines = []
    for cell in cells:
        master, pins = new.instances[cell]
        lines.append("cell %s %s" % (tcl_word(cell), master))
    for name in added:
        master, pins = new.instances[name]
        lines.append("register %s %s" % (tcl_word(name), master))
    for name in changed:
        lines.append("changed %s" % tcl_word(name))

    def reference(net):
        source = new.source(net)
        if source[0] == "cell":
            new_nets.add(net)
            return "net " + tcl_word(net)
        if source[0] == "reg" and source[1] in added:
            new_nets.add(net)
            return "net " + tcl_word(net)
        if source[0] == "const":
            raise SystemExit("cones: constant net %s in a cone" % net)
        boundary[net] = source
        return "%s %s" % (source[0], " ".join(tcl_word(str(part)) for part in source[1:]))

    for cell in cells + added:
        master, pins = new.instances[cell]
        for pin in sorted(pins):
            if cell in added and pin in OWN_PINS:
                continue
            if pin in outputs.get(master, ()):
                if pins[pin] and (cell not in added or new.loads.get(pins[pin])):
                    new_nets.add(pins[pin])
                    lines.append("drive %s %s %s" % (tcl_word(cell), pin, tcl_word(pins[pin])))
            else:
                lines.append("connect %s %s %s" % (tcl_word(cell), pin, reference(pins[pin])))
    for name in changed:
        master, pins = new.instances[name]
        for pin in sorted(pins):
            if pin in outputs.get(master, ()) or pin in OWN_PINS:
                continue
            if pin != "D":
                raise SystemExit("cones: changed register %s has a new input on %s" % (name, pin))
            lines.append("connect %s %s %s" % (tcl_word(name), pin, reference(pins[pin])))
    # a new register's clock and reset follow an unchanged register on the same nets
    for name in added:
        master, pins = new.instances[name]
        for pin in ("CLK", "RESET_B", "SET_B"):
            if pin not in pins:
                continue
            sibling = next((load for load, load_pin in new.loads.get(pins[pin], [])
                            if load_pin == pin and load in new.registers and load not in added), None)
            if sibling is None:
                raise SystemExit("cones: no unchanged register shares %s of %s" % (pin, name))
            lines.append("follow %s %s %s" % (tcl_word(name), pin, tcl_word(sibling)))

    with open(out_tcl, "w") as handle:
        handle.write("# generated by eco/cones.py from the base and the new synthesized netlists, do not edit\n")
        handle.write("\n".join(lines) + "\n")

    flops = len(added)
    kinds = {}
    for cell in cells:
        master = new.instances[cell][0]
        kinds[master] = kinds.get(master, 0) + 1
    with open(out_report, "w") as handle:
        handle.write("registers_added %d\n" % flops)
        handle.write("registers_changed %d\n" % len(changed))
        handle.write("cone_cells %d\n" % len(cells))
        handle.write("cone_nets %d\n" % len(new_nets))
        handle.write("boundary_nets %d\n" % len(boundary))
        for name in added:
            handle.write("added %s\n" % name)
        for name in changed:
            handle.write("changed %s\n" % name)
        for master in sorted(kinds):
            handle.write("cell %s %d\n" % (master, kinds[master]))
        for net in sorted(boundary):
            handle.write("boundary %s %s\n" % (net, " ".join(str(part) for part in boundary[net])))
    print("cones: %d registers added, %d changed, %d cone cells, %d boundary nets"
          % (flops, len(changed), len(cells), len(boundary)))


if __name__ == "__main__":
    main()
