#!/usr/bin/env python3
"""Sign-off's workload power of a routed layout, by cell class, by unit and by enable group."""

import argparse
import collections
import csv
import json
import re
import statistics
import sys
from pathlib import Path

GENERATOR = "make power-classes (scripts/power_classes.py)"
RTL_GATE = re.compile(r"^(.*)_gate\.u_cell$")
CLOCK_MUX = re.compile(r"^(.*)_clk_mux\.u_cell$")
CLOCK_PORTS = ("adc_clk", "dec_clk", "ring_clk", "scan_clk")
FILL = re.compile(r"^sg13g2_(fill|decap|antenna)|tap", re.IGNORECASE)
HOLD_PREFIX = "hold"
SPARE_PREFIX = "spare_"
# a flop toggling less often than this share of its clock's cycles counts as rarely loaded
RARE_SHARE = 0.01
CONE_DEPTH = 3
CONE_LEAVES = 12

CLASSES = [
    ("port", "clock ports and muxes (ahead of the trees)"),
    ("tree", "clock-tree buffers"),
    ("gate", "clock gate cells"),
    ("flop_plain", "flops on full clocks, no enable"),
    ("flop_enable", "flops on full clocks, with enable"),
    ("flop_gated", "flops behind the RTL clock gates"),
    ("flop_inferred", "flops behind inferred clock gates"),
    ("flop_ring", "register ring stations (ring_clk)"),
    ("spare_flop", "spare flops"),
    ("spare_other", "spare gates and ties"),
    ("hold", "hold buffers"),
    ("logic", "combinational"),
    ("macro", "macros"),
    ("fill", "fill, tap and antenna"),
]


def fail(message):
    sys.exit(f"power_classes: {message}")


def plain(name):
    return name.replace("\\", "").strip()


# liberty

class LibCell:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.function = {}
        self.capacitance = {}
        self.clock_pins = set()
        self.flop = False
        self.clock_gate = False
        self.macro = False

    def outputs(self):
        return [pin for pin, way in self.direction.items() if way == "output"]

    def pin_direction(self, pin):
        return self.direction.get(pin, self.direction.get(re.sub(r"\[\d+\]$", "", pin)))


def read_liberty(path, cells):
    group_line = re.compile(r"^\s*(\w+)\s*\((.*)\)\s*\{")
    attribute = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
    stack = []
    cell = None
    pin = None
    with open(path, errors="replace") as source:
        for line in source:
            opened = group_line.match(line)
            if opened:
                kind, name = opened.group(1), opened.group(2).split(",")[0].strip().strip('"')
                stack.append(kind)
                if kind == "cell":
                    cell = cells.setdefault(name, LibCell(name))
                    cell.macro = name.startswith("RM_")
                elif kind in ("pin", "bus") and cell and stack.count("pin") + stack.count("bus") == 1:
                    pin = name
                elif kind in ("ff", "latch") and cell:
                    cell.flop = cell.flop or kind == "ff"
                line = line[opened.end():]
            found = attribute.match(line)
            if found and cell:
                key, value = found.group(1), found.group(2).strip()
                inside_pin = pin is not None and stack and stack[-1] in ("pin", "bus")
                if key == "direction" and inside_pin:
                    cell.direction[pin] = value
                elif key == "function" and inside_pin:
                    cell.function[pin] = value
                elif key == "capacitance" and inside_pin:
                    cell.capacitance[pin] = float(value)
                elif key == "clock" and value == "true" and inside_pin:
                    cell.clock_pins.add(pin)
                elif key == "clock_gating_integrated_cell":
                    cell.clock_gate = True
            for _ in range(line.count("}") - line.count("{")):
                if not stack:
                    break
                closed = stack.pop()
                if closed == "cell":
                    cell = None
                elif closed in ("pin", "bus") and "pin" not in stack and "bus" not in stack:
                    pin = None
    return cells


def lookup(path, cell, table, load, slew):
    """A buffer's table (rise_power, fall_power, rise_transition, ...) at an input slew and a load"""
    text = Path(path).read_text()
    start = text.find(f"cell ({cell})")
    if start < 0:
        fail(f"{path}: no cell {cell}")
    end = text.find("\n  cell (", start + 1)
    found = re.search(table + r"\s*\(\w+\)\s*\{\s*index_1\s*\(\"([^\"]*)\"\);\s*index_2\s*\(\"([^\"]*)\"\);"
                      r"\s*values\s*\((.*?)\);", text[start:end], re.S)
    if not found:
        fail(f"{path}: no {table} table in {cell}")
    slews = [float(x) for x in found.group(1).split(",")]
    loads = [float(x) for x in found.group(2).split(",")]
    rows = [[float(x) for x in row.split(",")] for row in re.findall(r"\"([^\"]*)\"", found.group(3))]

    def between(axis, x):
        index = max(0, min(len(axis) - 2, next((i for i in range(len(axis) - 1) if x <= axis[i + 1]), len(axis) - 2)))
        return index, (x - axis[index]) / (axis[index + 1] - axis[index])

    i, u = between(slews, slew)
    j, v = between(loads, load)
    return ((1 - u) * (1 - v) * rows[i][j] + u * (1 - v) * rows[i + 1][j]
            + (1 - u) * v * rows[i][j + 1] + u * v * rows[i + 1][j + 1])


# netlist

class Netlist:
    def __init__(self):
        self.cell_of = {}
        self.pins = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.ports_in = set()
        self.ports_out = set()

    def connect(self, library, missing):
        for inst, pins in self.pins.items():
            lib = library.get(self.cell_of[inst])
            if lib is None:
                missing.add(self.cell_of[inst])
                continue
            for pin, net in pins.items():
                way = lib.pin_direction(pin)
                if way == "output":
                    self.driver[net] = (inst, pin)
                elif way in ("input", "inout"):
                    self.loads[net].append((inst, pin))
        for port in self.ports_in:
            self.driver[port] = (None, port)


def read_verilog(path):
    netlist = Netlist()
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.find(");") + 2:]
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("wire", "endmodule", "assign")):
            if statement.startswith("assign"):
                fail(f"{path}: assign statements are not read: {statement[:60]}")
            continue
        declared = re.match(r"^(input|output)\s+(\[(\d+):(\d+)\]\s*)?(.*)$", statement, re.S)
        if declared:
            names = [plain(n) for n in declared.group(5).split(",")]
            if declared.group(2):
                high, low = int(declared.group(3)), int(declared.group(4))
                names = [f"{n}[{i}]" for n in names for i in range(min(high, low), max(high, low) + 1)]
            (netlist.ports_in if declared.group(1) == "input" else netlist.ports_out).update(names)
            continue
        instance = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not instance:
            continue
        name = plain(instance.group(2))
        netlist.cell_of[name] = instance.group(1)
        netlist.pins[name] = {pin: plain(net) for pin, net in connection.findall(instance.group(3))
                              if net and "'b" not in net}
    return netlist


def read_def(path):
    netlist = Netlist()
    section = None
    statement = ""
    with open(path) as source:
        for line in source:
            stripped = line.strip()
            if stripped.startswith(("COMPONENTS ", "NETS ", "PINS ")):
                section = stripped.split()[0]
                continue
            if stripped.startswith("END "):
                section = None
                continue
            if section is None:
                continue
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if not words or words[0] != "-":
                continue
            if section == "COMPONENTS":
                netlist.cell_of[plain(words[1])] = words[2]
                netlist.pins.setdefault(plain(words[1]), {})
            elif section == "PINS":
                way = re.search(r"\+\s+DIRECTION\s+(\w+)", " ".join(words))
                (netlist.ports_out if way and way.group(1) == "OUTPUT" else netlist.ports_in).add(plain(words[1]))
            elif section == "NETS":
                net = plain(words[1])
                for inst, pin in re.findall(r"\(\s+(\S+)\s+(\S+)\s+\)", " ".join(words)):
                    if inst != "PIN":
                        netlist.pins.setdefault(plain(inst), {})[pin] = net
    return netlist


# sign-off's figures

def read_instances(path):
    rows = {}
    with open(path) as source:
        reader = csv.DictReader(source, delimiter="\t")
        needed = {"instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"}
        if not needed <= set(reader.fieldnames or []):
            fail(f"{path}: columns {sorted(needed)} expected, found {reader.fieldnames}")
        for row in reader:
            rows[row["instance"]] = {key: float(row[key]) for key in needed - {"instance", "cell"}}
            rows[row["instance"]]["cell"] = row["cell"]
    if not rows:
        fail(f"{path}: no instances")
    return rows


def read_activity(path):
    activity = {}
    line_form = re.compile(r'^set\s+"::so::activity\((.*)\)"\s+\{(\S+)\s+(\S+)\}')
    with open(path) as source:
        for line in source:
            found = line_form.match(line)
            if found:
                activity[plain(found.group(1))] = (float(found.group(2)), float(found.group(3)))
    if not activity:
        fail(f"{path}: no activity lines")
    return activity


def read_report(path):
    figures = json.loads(Path(path).read_text()).get("figures", {})
    if "power_mw" not in figures:
        fail(f"{path}: no power_mw")
    return figures["power_mw"]


# logic of a cell, as bit-parallel truth tables

def liberty_expression(function):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    if re.search(r"[^\w\s~&|^()]", text):
        fail(f"cannot read the cell function {function}")
    return compile(text, function, "eval")


class Design:
    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.compiled = {}

    def lib(self, inst):
        return self.library.get(self.netlist.cell_of[inst])

    def output_net(self, inst):
        lib = self.lib(inst)
        outputs = [p for p in (lib.outputs() if lib else []) if p in self.netlist.pins[inst]]
        return self.netlist.pins[inst][outputs[0]] if len(outputs) == 1 else None

    def kind(self, inst):
        """buffer, inverter, logic, flop, gate, macro, fill or None"""
        lib = self.lib(inst)
        if lib is None:
            return None
        if lib.macro:
            return "macro"
        if lib.clock_gate:
            return "gate"
        if lib.flop:
            return "flop"
        if FILL.search(lib.name):
            return "fill"
        outputs = lib.outputs()
        if len(outputs) == 1:
            function = lib.function.get(outputs[0], "").replace(" ", "")
            inputs = [p for p, way in lib.direction.items() if way == "input"]
            if len(inputs) == 1 and function == inputs[0]:
                return "buffer"
            if len(inputs) == 1 and function in (f"!({inputs[0]})", f"!{inputs[0]}"):
                return "inverter"
        return "logic"

    def evaluate(self, inst, values, mask):
        lib = self.lib(inst)
        output = lib.outputs()[0]
        key = (lib.name, output)
        if key not in self.compiled:
            self.compiled[key] = liberty_expression(lib.function[output])
        names = {pin: values[net] for pin, net in self.netlist.pins[inst].items() if net in values}
        return eval(self.compiled[key], {"__builtins__": {}}, names) & mask


# clock network

def trace_clocks(design, kinds):
    """Tree level of each clock buffer, and the clock root and path of each clock pin it reaches."""
    netlist = design.netlist
    level = {}
    root_of_net = {}
    port_side = set()
    mux_domain = {}

    for inst, cell in netlist.cell_of.items():
        found = CLOCK_MUX.match(inst)
        if found:
            mux_domain[inst] = found.group(1).split(".")[-1].removeprefix("u_") + "_clk"

    # port side, up to the muxes
    frontier = [port for port in CLOCK_PORTS if port in netlist.ports_in]
    if not frontier:
        fail("no clock port found in the netlist")
    seen = set()
    while frontier:
        net = frontier.pop()
        for inst, pin in netlist.loads.get(net, []):
            if kinds[inst] in ("buffer", "inverter") and inst not in seen:
                seen.add(inst)
                port_side.add(inst)
                frontier.append(design.output_net(inst))
    if not mux_domain:
        fail("no clock mux (*_clk_mux.u_cell) in the netlist")

    # trees below each mux and gate
    sinks = {}
    roots = [(inst, mux_domain[inst]) for inst in mux_domain]
    while roots:
        root, domain = roots.pop()
        start = design.output_net(root)
        root_of_net[start] = root
        frontier = [(start, 0)]
        while frontier:
            net, depth = frontier.pop()
            for inst, pin in netlist.loads.get(net, []):
                kind = kinds[inst]
                if kind in ("buffer", "inverter"):
                    level[inst] = (depth + 1, root, domain)
                    frontier.append((design.output_net(inst), depth + 1))
                elif kind == "gate" and pin == "CLK":
                    sinks[(inst, pin)] = (root, domain, depth)
                    roots.append((inst, domain))
                elif kind in ("flop", "macro") and pin in design.lib(inst).clock_pins | {"CLK"}:
                    sinks[(inst, pin)] = (root, domain, depth)
                elif kind == "macro" and "CLK" in pin:
                    sinks[(inst, pin)] = (root, domain, depth)
    return level, port_side, sinks, mux_domain


# enables

def feedback_nets(design, kinds, flop):
    q_net = design.netlist.pins[flop].get("Q")
    copies = set()
    frontier = [q_net] if q_net else []
    while frontier:
        net = frontier.pop()
        copies.add(net)
        for inst, _ in design.netlist.loads.get(net, []):
            if kinds[inst] == "buffer":
                frontier.append(design.output_net(inst))
    return copies


def cone(design, kinds, net, depth, stop):
    """Cells and leaf nets of the logic driving net, at most depth cells deep."""
    cells = []
    leaves = []
    queue = [(net, 0)]
    seen = set()
    while queue:
        current, level = queue.pop(0)
        if current in seen:
            continue
        seen.add(current)
        inst = design.netlist.driver.get(current, (None, None))[0]
        if (current in stop or inst is None or level >= depth
                or kinds.get(inst) not in ("logic", "buffer", "inverter")):
            leaves.append(current)
            continue
        cells.append((level, inst, current))
        for pin, input_net in design.netlist.pins[inst].items():
            if design.lib(inst).pin_direction(pin) == "input":
                queue.append((input_net, level + 1))
    return cells, leaves


def find_enable(design, kinds, flop):
    """(select net, level that loads new data, enable cells) of a flop whose D either holds its own Q or
    takes data that does not depend on Q, else None"""
    d_net = design.netlist.pins[flop].get("D")
    if d_net is None:
        return None
    feedback = feedback_nets(design, kinds, flop)
    for depth in range(1, CONE_DEPTH + 1):
        cells, leaves = cone(design, kinds, d_net, depth, feedback)
        variables = sorted(set(leaves))
        if not any(v in feedback for v in variables):
            continue
        if len(variables) > CONE_LEAVES:
            return None
        size = 1 << len(variables)
        mask = (1 << size) - 1
        values = {}
        q_index = None
        for index, variable in enumerate(variables):
            if variable in feedback:
                if q_index is None:
                    q_index = index
                else:
                    values[variable] = None
                    continue
            values[variable] = sum(1 << bit for bit in range(size) if bit >> index & 1)
        for variable in variables:
            if values[variable] is None:
                values[variable] = values[variables[q_index]]
        driven = {net: inst for _, inst, net in cells}

        def value(net):
            if net not in values:
                inst = driven[net]
                for input_net in design.netlist.pins[inst].values():
                    if input_net != net:
                        value(input_net)
                values[net] = design.evaluate(inst, values, mask)
            return values[net]

        d_value = value(d_net)

        # per assignment of the other leaves: D follows Q, ignores Q, or inverts it
        q_bits = values[variables[q_index]]
        d_low = d_high = 0
        for bit in range(size):
            if not q_bits >> bit & 1:
                partner = bit | 1 << q_index
                d_low |= (d_value >> bit & 1) << bit | (d_value >> bit & 1) << partner
                d_high |= (d_value >> partner & 1) << bit | (d_value >> partner & 1) << partner
        hold_bits = ~d_low & d_high & mask
        load_bits = ~(d_low ^ d_high) & mask
        if d_low & ~d_high & mask or not hold_bits or not load_bits:
            return None

        # The select is the net nearest D whose one level always loads and whose other level covers
        # every hold. An and-or enable with separate hold and load terms has no net that does both.
        depth_of = {net: level for level, _, net in cells}
        candidates = sorted((depth_of.get(net, depth), net) for net in values
                            if net not in feedback and net != d_net)
        best = None
        for level, net in candidates:
            bits = values[net]
            if bits & q_bits and (bits ^ values[variables[q_index]]) == 0:
                continue
            for load in (0, 1):
                load_set = bits if load else ~bits & mask
                if load_set and not load_set & ~load_bits & mask and not hold_bits & load_set:
                    spare = bin(~load_set & mask & load_bits).count("1")
                    if best is None or (spare, level) < best[0]:
                        best = ((spare, level), net, load)
        if best is None:
            return None
        _, select, load = best
        touched = set(feedback) | {select}
        enable_cells = []
        for _, inst, net in sorted(cells, reverse=True):
            if any(n in touched for n in design.netlist.pins[inst].values()):
                touched.add(net)
                enable_cells.append(inst)
        return select, load, enable_cells
    return None


def trace_select(design, kinds, net):
    """The select net's driver before buffers and inverters, and whether an odd number of inverters lies between"""
    inverted = 0
    while True:
        inst = design.netlist.driver.get(net, (None, None))[0]
        if inst is None or kinds.get(inst) not in ("buffer", "inverter"):
            return net, inverted
        inverted ^= kinds[inst] == "inverter"
        lib = design.lib(inst)
        inputs = [p for p, way in lib.direction.items() if way == "input"]
        net = design.netlist.pins[inst][inputs[0]]


def register_stem(name):
    return re.sub(r"(\[\d+\])?(\$_\w+)?$", "", name.split("$")[0]).rstrip("_")


def unit_of_name(name):
    top = name.split(".")[0]
    return top if top.startswith("u_") and "." in name else None


# tables

def write_csv(path, header, rows, run_name):
    with open(path, "w", newline="") as target:
        target.write(f"# generated by {GENERATOR}, run {run_name}\n")
        writer = csv.writer(target)
        writer.writerow(header)
        writer.writerows(rows)


def write_rst(path, header, rows):
    widths = [max(len(str(c)) for c in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip())
    lines.append(rule)
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", action="append", required=True,
                        help="sign-off's power/instances.tsv, once per speed grade")
    parser.add_argument("--activity", action="append", required=True,
                        help="sign-off's activity/activity.tcl, in the same order")
    parser.add_argument("--report", action="append", required=True,
                        help="sign-off's report.json, in the same order")
    parser.add_argument("--netlist", required=True, help="routed netlist, Verilog (.v) or DEF (.def)")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--slack", help="enable slacks from scripts/enable_slack.tcl")
    parser.add_argument("--gate-margin", type=float, default=0.4,
                        help="ns that a gate's enable needs ahead of the flop's data")
    parser.add_argument("--typical-liberty", help="typical-corner cell library, for the leaf slew check")
    parser.add_argument("--groups-only", action="store_true", help="write the enable groups and stop")
    parser.add_argument("--run", default="unnamed", help="run name for the tables' first line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if not len(args.instances) == len(args.activity) == len(args.report):
        fail("give one --activity and one --report for each --instances")
    for path in [*args.instances, *args.activity, *args.report, args.netlist, *args.liberty,
                 *([args.slack] if args.slack else [])]:
        if not Path(path).is_file():
            fail(f"missing input {path}")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # netlist and cells
    library = {}
    for path in args.liberty:
        read_liberty(path, library)
    netlist = read_def(args.netlist) if args.netlist.endswith(".def") else read_verilog(args.netlist)
    missing = set()
    netlist.connect(library, missing)
    unknown = {c for c in missing if not FILL.search(c)}
    if unknown:
        fail(f"cells without a Liberty view: {', '.join(sorted(unknown))}")
    design = Design(netlist, library)
    kinds = {inst: (design.kind(inst) or "fill") for inst in netlist.cell_of}
    print(f"netlist {args.netlist}: {len(netlist.cell_of)} instances, {len(netlist.driver)} driven nets")

    level, port_side, sinks, mux_domain = trace_clocks(design, kinds)
    clock_of = {inst: value for (inst, pin), value in sinks.items() if kinds[inst] == "flop"}
    leaf_drivers = set()
    for (inst, pin), _ in sinks.items():
        driver = netlist.driver.get(netlist.pins[inst][pin], (None,))[0]
        if driver in level:
            leaf_drivers.add(driver)
    rtl_gates = {inst for inst in netlist.cell_of if RTL_GATE.match(inst)}
    if not rtl_gates:
        fail("no RTL clock gate (*_gate.u_cell) in the netlist")

    # enables
    enables = {}
    for inst in netlist.cell_of:
        if kinds[inst] == "flop" and not inst.startswith(SPARE_PREFIX):
            found = find_enable(design, kinds, inst)
            if found:
                enables[inst] = found
    enable_cells = collections.Counter()
    for select, load, cells in enables.values():
        enable_cells.update(cells)

    # classes
    cls = {}
    for inst, kind in kinds.items():
        if inst.startswith(SPARE_PREFIX):
            cls[inst] = "spare_flop" if kind == "flop" else "spare_other"
        elif kind == "fill":
            cls[inst] = "fill"
        elif kind == "macro":
            cls[inst] = "macro"
        elif kind == "gate":
            cls[inst] = "gate"
        elif inst in mux_domain or inst in port_side:
            cls[inst] = "port"
        elif inst in level:
            cls[inst] = "tree"
        elif kind == "flop":
            root, domain, _ = clock_of.get(inst, (None, None, None))
            if root is None:
                fail(f"flop {inst} is clocked from no clock mux or gate")
            if domain == "ring_clk":
                cls[inst] = "flop_ring"
            elif root in rtl_gates:
                cls[inst] = "flop_gated"
            elif root in mux_domain:
                cls[inst] = "flop_enable" if inst in enables else "flop_plain"
            elif kinds.get(root) == "gate":
                cls[inst] = "flop_inferred"
            else:
                fail(f"flop {inst} is clocked from {root}, neither a clock mux nor a clock gate")
        elif inst.startswith(HOLD_PREFIX) and kind == "buffer":
            cls[inst] = "hold"
        else:
            cls[inst] = "logic"

    # units, from names, then from loads, then from drivers
    unit = {}
    for inst, kind in kinds.items():
        if cls[inst] in ("fill", "spare_flop", "spare_other"):
            unit[inst] = {"fill": "(fill)"}.get(cls[inst], "(spares)")
        elif cls[inst] == "port" or (cls[inst] == "tree" and inst not in leaf_drivers):
            unit[inst] = "(clock trunk)"
        elif unit_of_name(inst):
            unit[inst] = unit_of_name(inst)
        else:
            net = design.output_net(inst)
            if net and unit_of_name(net):
                unit[inst] = unit_of_name(net)
    for direction in ("loads", "drivers"):
        changed = True
        while changed:
            changed = False
            for inst in netlist.cell_of:
                if inst in unit:
                    continue
                votes = collections.Counter()
                if direction == "loads":
                    for net in [n for p, n in netlist.pins[inst].items()
                                if design.lib(inst) and design.lib(inst).pin_direction(p) == "output"]:
                        for load, _ in netlist.loads.get(net, []):
                            if load in unit and not unit[load].startswith("("):
                                votes[unit[load]] += 1
                else:
                    for pin, net in netlist.pins[inst].items():
                        driver = netlist.driver.get(net, (None,))[0]
                        if driver in unit and not unit[driver].startswith("("):
                            votes[unit[driver]] += 1
                if votes:
                    unit[inst] = votes.most_common(1)[0][0]
                    changed = True
    for inst in netlist.cell_of:
        unit.setdefault(inst, "(top)")

    # enable groups
    groups = collections.defaultdict(list)
    for flop, (select, load, cells) in enables.items():
        root, inverted = trace_select(design, kinds, select)
        groups[root].append((flop, select, load ^ inverted, load))

    grades = []
    for instances_path, activity_path, report_path in zip(args.instances, args.activity, args.report):
        power = read_instances(instances_path)
        activity = read_activity(activity_path)
        signoff_mw = read_report(report_path)
        absent = set(netlist.cell_of) ^ set(power)
        if absent:
            fail(f"{instances_path} and {args.netlist} differ in {len(absent)} instances, "
                 f"for example {sorted(absent)[:3]}")
        clock_hz = {port: activity[port][0] / 2 for port in CLOCK_PORTS if port in activity}
        if "adc_clk" not in clock_hz:
            fail(f"{activity_path}: no activity on adc_clk")
        grades.append({"power": power, "activity": activity, "signoff_mw": signoff_mw,
                       "adc_mhz": clock_hz["adc_clk"] / 1e6, "clock_hz": clock_hz,
                       "path": instances_path})
    labels = [f"{g['adc_mhz']:.0f} MHz" for g in grades]

    def net_activity(grade, net):
        driver = netlist.driver.get(net)
        keys = []
        if driver:
            keys.append(driver[1] if driver[0] is None else f"{driver[0]}.{driver[1]}")
        keys += [f"{inst}.{pin}" for inst, pin in netlist.loads.get(net, [])]
        for key in keys:
            if key in grade["activity"]:
                return grade["activity"][key]
        return None

    # clock pin energy per edge: flops of a full clock whose data never moves
    for grade in grades:
        energy = collections.defaultdict(list)
        for flop, value in clock_of.items():
            if cls[flop] not in ("flop_plain", "flop_enable"):
                continue
            q = grade["activity"].get(f"{flop}.Q")
            d = grade["activity"].get(f"{flop}.D")
            clock = grade["activity"].get(f"{flop}.CLK")
            if q and d and clock and q[0] == 0 and d[0] == 0 and clock[0] > 0:
                energy[netlist.cell_of[flop]].append(grade["power"][flop]["internal_w"] / clock[0])
        if not energy:
            fail(f"{grade['path']}: no idle flop to measure the clock pin's energy from")
        grade["clock_pin_j"] = {cell: statistics.median(values) for cell, values in energy.items()}

    def clock_pin_w(grade, flop):
        clock = grade["activity"].get(f"{flop}.CLK", (0, 0))[0]
        table = grade["clock_pin_j"]
        per_edge = table.get(netlist.cell_of[flop], statistics.median(table.values()))
        return per_edge * clock

    slack = {}
    if args.slack:
        with open(args.slack) as source:
            for row in csv.DictReader(line for line in source if not line.startswith("#")):
                slack[row["group"]] = row["slack_ns"]

    group_rows = []
    names = {}
    for index, (root, members) in enumerate(sorted(groups.items(), key=lambda item: (-len(item[1]), item[0]))):
        name = f"e{index + 1}"
        names[root] = name
        flops = [m[0] for m in members]
        units = collections.Counter(unit[f] for f in flops)
        stems = collections.Counter(register_stem(f) for f in flops)
        stem_text = stems.most_common(1)[0][0].split(".", 1)[-1]
        if len(stems) > 1:
            stem_text += f" +{len(stems) - 1}"
        roots = collections.Counter(clock_of[f][0] for f in flops)
        behind_gate = any(r in rtl_gates for r in roots)
        domain = collections.Counter(clock_of[f][1] for f in flops).most_common(1)[0][0]
        polarity = collections.Counter("high" if m[2] else "low" for m in members)
        row = {"group": name, "unit": units.most_common(1)[0][0], "stem": stem_text, "width": len(flops),
               "enable": root, "polarity": "/".join(sorted(polarity)), "domain": domain,
               "clock_root": "/".join(sorted(r.removesuffix(".u_cell") for r in roots)),
               "behind_gate": "yes" if behind_gate else "no",
               "select_pins": " ".join(sorted({f"{d}" for d in
                                            (_select_pin(design, m[0], m[1], enables) for m in members)})),
               "d_pins": " ".join(f"{f}/D" for f in sorted(flops)),
               "slack_ns": slack.get(name, "unmeasured")}
        for grade, label in zip(grades, labels):
            duties = []
            never = rare = 0
            hz = grade["clock_hz"].get(domain, grade["clock_hz"]["adc_clk"])
            for flop, select, load_level, local_load in members:
                state = net_activity(grade, select)
                if state is None:
                    fail(f"{grade['path']}: no activity on {select}, the enable of {flop}")
                duties.append(state[1] if local_load else 1 - state[1])
                q = grade["activity"].get(f"{flop}.Q")
                if q is None:
                    fail(f"no activity on {flop}.Q")
                if q[0] == 0:
                    never += 1
                elif q[0] / 2 < RARE_SHARE * hz:
                    rare += 1
            mux_w = sum(grade["power"][c]["total_w"] / enable_cells[c]
                        for f, (s, l, cells) in ((f, enables[f]) for f in flops) for c in cells)
            row[f"duty {label}"] = statistics.mean(duties)
            row[f"never {label}"] = never
            row[f"rare {label}"] = rare
            row[f"clock_pin_uw {label}"] = sum(clock_pin_w(grade, f) for f in flops) * 1e6
            row[f"mux_uw {label}"] = mux_w * 1e6
        group_rows.append(row)

    group_header = list(group_rows[0].keys()) if group_rows else ["group"]
    write_csv(out / "enable_groups.csv", group_header, [[r[k] for k in group_header] for r in group_rows], args.run)
    print(f"enable groups: {len(group_rows)} over {len(enables)} flops, written to {out / 'enable_groups.csv'}")
    if args.groups_only:
        return

    # class table
    levels = sorted({value[0] for value in level.values()})
    class_keys = []
    for key, title in CLASSES:
        if key == "tree":
            for number in levels:
                class_keys.append((f"tree{number}", f"clock-tree buffers, level {number}"))
        else:
            class_keys.append((key, title))
    row_class = {inst: (f"tree{level[inst][0]}" if cls[inst] == "tree" else cls[inst]) for inst in cls}
    cells = collections.Counter(row_class.values())
    class_rows = []
    totals = [0.0] * len(grades)
    for key, title in class_keys:
        row = [title, cells[key]]
        for position, grade in enumerate(grades):
            mw = sum(grade["power"][i]["total_w"] for i in row_class if row_class[i] == key) * 1e3
            totals[position] += mw
            row.append(f"{mw:.3f}")
            row.append(f"{100 * mw / grade['signoff_mw']:.1f}")
        class_rows.append(row)
    class_rows.append(["total", sum(cells.values())] +
                      [x for t, g in zip(totals, grades) for x in (f"{t:.3f}", f"{100 * t / g['signoff_mw']:.1f}")])
    class_header = ["class", "cells"] + [x for label in labels for x in (f"mW {label}", f"% {label}")]
    write_csv(out / "classes.csv", class_header, class_rows, args.run)
    write_rst(out / "classes.rst", class_header, class_rows)

    for total, grade, label in zip(totals, grades, labels):
        ok = abs(total - grade["signoff_mw"]) < 1e-3
        print(f"{'PASS' if ok else 'FAIL'}  {label}: classes add up to {total:.3f} mW, "
              f"sign-off's power_mw {grade['signoff_mw']:.3f} mW")
        if not ok:
            fail("class totals differ from sign-off's power_mw")

    # tree detail: leaves and trunk by cell
    tree_rows = []
    for part in ("leaf", "trunk"):
        members = [i for i in level if cls[i] == "tree" and ((i in leaf_drivers) == (part == "leaf"))]
        for cell, count in sorted(collections.Counter(netlist.cell_of[i] for i in members).items()):
            row = [part, cell, count]
            for grade in grades:
                row.append(f"{sum(grade['power'][i]['total_w'] for i in members if netlist.cell_of[i] == cell) * 1e3:.3f}")
            tree_rows.append(row)
    tree_header = ["part", "cell", "cells"] + [f"mW {label}" for label in labels]
    write_csv(out / "clock_tree.csv", tree_header, tree_rows, args.run)
    write_rst(out / "clock_tree.rst", tree_header, tree_rows)

    # unit table
    unit_names = sorted(set(unit.values()), key=lambda u: (u.startswith("("), u))
    unit_rows = []
    for name in unit_names:
        members = [i for i in unit if unit[i] == name]
        row = [name, len(members)]
        for grade in grades:
            total = sum(grade["power"][i]["total_w"] for i in members) * 1e3
            flops = sum(grade["power"][i]["total_w"] for i in members if kinds[i] == "flop") * 1e3
            row += [f"{total:.3f}", f"{flops:.3f}"]
        unit_rows.append(row)
    unit_header = ["unit", "cells"] + [x for label in labels for x in (f"mW {label}", f"flops mW {label}")]
    write_csv(out / "units.csv", unit_header, unit_rows, args.run)
    write_rst(out / "units.rst", unit_header, unit_rows)

    # estimate: the tree's buffers sized for their load
    slow_lib = next((p for p in args.liberty if "stdcell_slow" in p), None)
    if slow_lib is None or not args.typical_liberty:
        fail("the tree estimate needs the slow cell library and --typical-liberty")
    leaf_load, tree_slew, volts = 0.047, 0.1, 1.08
    energy = {b: lookup(slow_lib, f"sg13g2_{b}", "rise_power", leaf_load, tree_slew)
              + lookup(slow_lib, f"sg13g2_{b}", "fall_power", leaf_load, tree_slew)
              for b in ("buf_2", "buf_4", "buf_8", "buf_16")}
    input_cap = {b: library[f"sg13g2_{b}"].capacitance["A"] for b in energy}
    typical_slew = max(lookup(args.typical_liberty, "sg13g2_buf_2", t, leaf_load, tree_slew)
                       for t in ("rise_transition", "fall_transition"))
    print(f"buf_2 at {leaf_load * 1e3:.0f} fF, typical corner: output slew {typical_slew * 1e3:.0f} ps "
          f"({'PASS' if typical_slew <= 0.150 else 'FAIL'} against 150 ps)")
    estimate_rows = []
    for b in energy:
        estimate_rows.append([f"sg13g2_{b}", f"{energy[b] * 1e3:.2f}", f"{input_cap[b] * 1e3:.2f}", "", ""])
    for part, size in (("leaf", "buf_2"), ("trunk", "buf_4")):
        members = [i for i in level if cls[i] == "tree" and ((i in leaf_drivers) == (part == "leaf"))]
        row = [f"{part} to {size} ({len(members)} cells)", "", ""]
        for grade in grades:
            hz = grade["adc_mhz"] * 1e6
            saved = 0.0
            for inst in members:
                cell = netlist.cell_of[inst].removeprefix("sg13g2_")
                if cell in energy and energy[cell] > energy[size]:
                    saved += ((energy[cell] - energy[size]) * 1e-12
                              + (input_cap[cell] - input_cap[size]) * 1e-12 * volts ** 2) * hz
            row.append(f"{saved * 1e3:.3f}")
        estimate_rows.append(row[:3] + row[3:] + [""] * (5 - len(row)))
    estimate_header = ["cell or change", "fJ per cycle at 47 fF", "input fF"] + [f"mW saved {l}" for l in labels]
    estimate_rows = [r[:len(estimate_header)] for r in estimate_rows]
    write_csv(out / "tree_estimate.csv", estimate_header, estimate_rows, args.run)
    write_rst(out / "tree_estimate.rst", estimate_header, estimate_rows)

    # estimate: a clock gate per enable group
    gate_rows = []
    for row in group_rows:
        estimate = dict(row)
        for grade, label in zip(grades, labels):
            # Gate and idle flop figures scale with the group's own clock (ring_clk runs at 25 MHz).
            hz = grade["clock_hz"].get(row["domain"], grade["clock_hz"]["adc_clk"])
            gate_j = statistics.median((grade["power"][g]["internal_w"] + grade["power"][g]["leakage_w"])
                                       / grade["activity"][f"{g}.CLK"][0] for g in rtl_gates)
            gate_w = gate_j * 2 * hz
            idle_w = 0.3e-6 * hz / 115e6
            width = row["width"]
            kept = row[f"clock_pin_uw {label}"] * 1e-6 - width * idle_w
            saved = kept * (1 - row[f"duty {label}"]) - gate_w + row[f"mux_uw {label}"] * 1e-6
            estimate[f"saved_uw {label}"] = saved * 1e6
        slack_ns = row["slack_ns"]
        gate_slack = float(slack_ns) - args.gate_margin if slack_ns not in ("unmeasured", "unconstrained") else None
        estimate["gate_slack_ns"] = "unmeasured" if gate_slack is None else f"{gate_slack:.3f}"
        estimate["worth"] = ("yes" if row["width"] >= 4 and row[f"duty {labels[0]}"] <= 0.5 and gate_slack is not None
                             and gate_slack > 0 and row["behind_gate"] == "no"
                             and estimate[f"saved_uw {labels[0]}"] > 0 else "no")
        gate_rows.append(estimate)
    keys = ["group", "unit", "stem", "width", "polarity", "domain", "behind_gate"]
    for label in labels:
        keys += [f"duty {label}", f"never {label}", f"rare {label}", f"clock_pin_uw {label}", f"mux_uw {label}"]
    keys += ["slack_ns", "gate_slack_ns"] + [f"saved_uw {l}" for l in labels] + ["worth"]

    def shown(value):
        return f"{value:.3f}" if isinstance(value, float) else value

    gate_rows.sort(key=lambda r: (r["worth"] != "yes", -r[f"saved_uw {labels[0]}"]))
    write_csv(out / "gate_estimate.csv", keys, [[shown(r[k]) for k in keys] for r in gate_rows], args.run)
    worth = [r for r in gate_rows if r["worth"] == "yes"]
    rest = [r for r in gate_rows if r["worth"] != "yes"]
    short = ["group", "unit", "stem", "width", "polarity", f"duty {labels[0]}", f"never {labels[0]}",
             f"rare {labels[0]}", f"clock_pin_uw {labels[0]}", "slack_ns", "gate_slack_ns"] + \
            [f"saved_uw {l}" for l in labels]
    table = [[shown(r[k]) for k in short] for r in worth]
    summed = [f"other {len(rest)} groups", "", "", sum(r["width"] for r in rest), "", "",
              sum(r[f"never {labels[0]}"] for r in rest), sum(r[f"rare {labels[0]}"] for r in rest),
              f"{sum(r[f'clock_pin_uw {labels[0]}'] for r in rest):.1f}", "", ""] + ["" for l in labels]
    total = ["total worth a gate", "", "", sum(r["width"] for r in worth), "", "",
             sum(r[f"never {labels[0]}"] for r in worth), sum(r[f"rare {labels[0]}"] for r in worth),
             f"{sum(r[f'clock_pin_uw {labels[0]}'] for r in worth):.1f}", "", ""] + \
            [f"{sum(r[f'saved_uw {l}'] for r in worth):.1f}" for l in labels]
    write_rst(out / "gate_estimate.rst", short, table + [total, summed])
    for label in labels:
        print(f"{label}: {len(worth)} groups worth a gate, {sum(r['width'] for r in worth)} flops, "
              f"{sum(r[f'saved_uw {label}'] for r in worth) / 1e3:.3f} mW saved")

    # enable flops and idle clock pins
    enable_flops = [f for f in enables if cls[f] == "flop_enable"]
    for grade, label in zip(grades, labels):
        never = sum(1 for f in enable_flops if grade["activity"][f"{f}.Q"][0] == 0)
        energies = ", ".join(f"{c} {e * 1e15:.2f} fJ" for c, e in sorted(grade["clock_pin_j"].items()))
        print(f"{label}: {len(enable_flops)} enable flops on full clocks, {never} never toggle; "
              f"clock pin energy per clock toggle {energies}")
    print(f"tree: {len(level)} buffers below the muxes and gates, {len(leaf_drivers)} leaves, levels {levels}")
    for key, title in class_keys:
        print(f"  {title:48s} {cells[key]:6d}")


def _select_pin(design, flop, select, enables):
    """The cell pin on the select net nearest the flop's D, for the timer's -through"""
    cells = enables[flop][2]
    for inst in cells:
        for pin, net in design.netlist.pins[inst].items():
            if net == select and design.lib(inst).pin_direction(pin) == "input":
                return f"{inst}/{pin}"
    fail(f"no enable cell of {flop} takes {select}")


if __name__ == "__main__":
    main()
