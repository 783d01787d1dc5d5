#!/usr/bin/env python3
"""Clock gates of a flat netlist in reset, and whether every flop behind a gate shut in reset is reset all the same."""

import argparse
import collections
import csv
import itertools
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from liberty_models import expression, parse, tokenize  # noqa: E402

X = "X"
STATES = {0: "shut", 1: "open", X: "unknown"}
CONSTANTS = {"1'b0": 0, "1'b1": 1, "1'h0": 0, "1'h1": 1}
INFERRED_GATE = re.compile(r"^clockgate\$_(\d+)$")
RTL_GATE = re.compile(r"_gate\.u_cell$")
CLOCK_MUX = re.compile(r"^u_(\w+)_clk_mux\.u_cell$")
SYNCHRONIZER = re.compile(r"^u_(\w+)_rst_sync\.stage2_q\b")
TEST_PORTS = ("scan_mode", "scan_en")
ROLES = ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin")


class CheckError(Exception):
    pass


# Liberty cells
class Function:
    """A Liberty function as a truth table, taken over 0, 1 and X by trying every value of the X inputs."""

    def __init__(self, text, names):
        verilog = expression(text, names).replace("1'b0", "0").replace("1'b1", "1")
        self.names = sorted(set(re.findall(r"[A-Za-z_]\w*", verilog)))
        # Python's ~ & | ^ give the Boolean result in bit 0, so the table keeps bit 0.
        compiled = eval(f"lambda {', '.join(self.names)}: {verilog}")
        self.table = {bits: compiled(*bits) & 1 for bits in itertools.product((0, 1), repeat=len(self.names))}
        self.cache = {}

    def __call__(self, levels):
        known = tuple(levels.get(name, X) for name in self.names)
        if known not in self.cache:
            choices = itertools.product(*[(0, 1) if level == X else (level,) for level in known])
            results = {self.table[bits] for bits in choices}
            self.cache[known] = results.pop() if len(results) == 1 else X
        return self.cache[known]


class Cell:
    def __init__(self, group):
        self.inputs, self.outputs, self.functions, self.roles = [], [], {}, {}
        self.gate = "clock_gating_integrated_cell" in group.attributes
        problems = []

        storage = group.find("ff") + group.find("latch")
        states = storage[0].args[:2] if storage else []
        pins = [pin for pin in group.find("pin") if pin.attributes.get("direction") != "internal"]
        names = {pin.args[0] for pin in pins} | set(states)
        for pin in pins:
            name, direction = pin.args[0], pin.attributes.get("direction")
            self.roles.update((role, name) for role in ROLES if role in pin.attributes)
            if direction == "input":
                self.inputs.append(name)
            elif direction == "output":
                self.outputs.append(name)
                if "three_state" in pin.attributes:
                    problems.append(f"output {name} is three-state")
                elif "function" in pin.attributes:
                    self.functions[name] = Function(pin.attributes["function"], names)
                elif not (self.gate and "clock_gate_out_pin" in pin.attributes):
                    problems.append(f"output {name} has no function")
            else:
                problems.append(f"pin {name} is {direction}")
        if len(storage) > 1:
            problems.append("more than one storage group")
        if group.find("statetable") and not self.gate:
            problems.append("a state table outside a clock gate")
        if self.gate and len(self.roles) != len(ROLES):
            problems.append("a clock gate without its clock, enable, test or output pin")

        self.storage = None
        if storage:
            attributes = storage[0].attributes
            clock = attributes.get("clocked_on", attributes.get("enable", ""))
            controls = {key: Function(attributes[key], names) for key in ("clear", "preset") if key in attributes}
            if any(len(control.names) != 1 for control in controls.values()):
                problems.append("an asynchronous control that is not a single pin")
            levels = {"L": 0, "H": 1}
            self.storage = {"states": states, "controls": controls,
                            "clock": [name for name in re.findall(r"[A-Za-z_]\w*", clock) if name in self.inputs],
                            "both": (levels.get(attributes.get("clear_preset_var1"), X),
                                     levels.get(attributes.get("clear_preset_var2"), X))}
        self.problem = "; ".join(problems)

        # buffers and inverters, which the traces pass through, and tie cells
        self.kind = self.constant = None
        if len(self.functions) == 1 and not storage and not self.gate:
            table = next(iter(self.functions.values())).table
            if len(self.inputs) == 1:
                self.kind = {(0, 1): "buffer", (1, 0): "inverter"}.get((table[(0,)], table[(1,)]))
            elif not self.inputs:
                self.constant = table[()]

    def evaluate(self, levels):
        """Output levels in reset. A flop or latch takes its reset or set value while that is asserted, else X."""
        if self.storage:
            controls = self.storage["controls"]
            clear, preset = (controls[key](levels) if key in controls else 0 for key in ("clear", "preset"))
            outcomes = set()
            for cleared in ((0, 1) if clear == X else (clear,)):
                for preset_on in ((0, 1) if preset == X else (preset,)):
                    outcomes.add(self.storage["both"] if cleared and preset_on else
                                 (0, 1) if cleared else (1, 0) if preset_on else (X, X))
            levels = dict(levels, **dict(zip(self.storage["states"], outcomes.pop() if len(outcomes) == 1 else (X, X))))
        return {pin: function(levels) for pin, function in self.functions.items()}


# netlist
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class Instance:
    def __init__(self, cell, name, pins):
        self.cell, self.name, self.pins = cell, name, pins


def identifier(token):
    return token[1:] if token.startswith("\\") else token


def read_netlist(path):
    """Ports, bit by bit, and instances, each pin on a net, a constant, None or a list for a concatenation."""
    with open(path) as source:
        text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", source.read(), flags=re.S)
    ports, instances, modules, ended = {}, [], [], 0
    statement = []
    for token in TOKEN.findall(text) + [";"]:
        if token != ";":
            statement.append(token)
            continue
        words, statement = statement, []
        if words[:1] == ["endmodule"]:
            ended += 1
            words = words[1:]
        if not words:
            continue
        if words[0] == "module":
            modules.append(words[1])
        elif words[0] in ("input", "output", "inout", "wire"):
            declare(words, ports)
        elif len(words) >= 4 and words[2] == "(" and words[-1] == ")" and words[3] in (".", ")"):
            instances.append(Instance(words[0], identifier(words[1]), connections(words[3:-1])))
        else:
            raise CheckError(f"{path}: cannot read the statement '{' '.join(words[:12])}'")
    if len(modules) != 1 or ended != 1:
        raise CheckError(f"{path}: expected one flat module, found {len(modules)}")
    return ports, instances


def declare(words, ports):
    position, bits = 1, [""]
    if words[1] == "[":
        if len(words) < 6 or words[3] != ":" or words[5] != "]":
            raise CheckError(f"cannot read the range in '{' '.join(words[:8])}'")
        low, high = sorted((int(words[2]), int(words[4])))
        bits = [f"[{bit}]" for bit in range(low, high + 1)]
        position = 6
    if any(separator != "," for separator in words[position + 1::2]):
        raise CheckError(f"cannot read the declaration '{' '.join(words[:8])}'")
    if words[0] != "wire":
        for name in words[position::2]:
            for bit in bits:
                ports[identifier(name) + bit] = words[0]


def connections(words):
    pins, position = {}, 0
    while position < len(words):
        if words[position] != "." or words[position + 2] != "(":
            raise CheckError(f"cannot read the connection '{' '.join(words[position:position + 6])}'")
        depth, end = 0, position + 2
        while True:
            depth += {"(": 1, ")": -1}.get(words[end], 0)
            if depth == 0:
                break
            end += 1
        pins[words[position + 1]] = net_expression(words[position + 3:end])
        position = end + 1
        if position < len(words) and words[position] != ",":
            raise CheckError(f"cannot read the connection '{' '.join(words[position - 4:position + 4])}'")
        position += 1
    return pins


def net_expression(words):
    if not words:
        return None
    if words[0] == "{" and words[-1] == "}":
        parts, part = [], []
        for word in words[1:-1] + [","]:
            if word == ",":
                parts.append(net_expression(part))
                part = []
            else:
                part.append(word)
        return parts
    if len(words) == 1:
        return identifier(words[0])
    if len(words) == 4 and words[1] == "[" and words[3] == "]":
        return f"{identifier(words[0])}[{words[2]}]"
    raise CheckError(f"cannot read the net '{' '.join(words)}'")


# design
class Design:
    def __init__(self, ports, instances, library, macros):
        self.ports, self.instances, self.cells, self.levels = ports, instances, {}, {}
        self.drivers = {name: (None, name) for name, direction in ports.items() if direction == "input"}
        self.loads = collections.defaultdict(list)
        for instance in instances:
            if instance.cell in macros:
                for pin, net in instance.pins.items():
                    for bit in net if isinstance(net, list) else [net]:
                        if bit is not None:
                            self.loads[bit].append((instance, pin))
                continue
            if instance.cell not in library:
                raise CheckError(f"cell {instance.cell} of {instance.name} is neither in the Liberty nor a macro")
            if instance.cell not in self.cells:
                self.cells[instance.cell] = Cell(library[instance.cell])
                if self.cells[instance.cell].problem:
                    raise CheckError(f"cell {instance.cell} cannot be evaluated: {self.cells[instance.cell].problem}")
            cell = self.cells[instance.cell]
            for pin, net in instance.pins.items():
                if isinstance(net, list) or pin not in cell.inputs + cell.outputs:
                    raise CheckError(f"{instance.name}: cannot read pin {pin} of {instance.cell}")
                if net is not None and pin in cell.outputs:
                    if net in CONSTANTS or net in self.drivers:
                        raise CheckError(f"{instance.name}: {pin} drives {net}, which has another driver")
                    self.drivers[net] = (instance, pin)
                elif net is not None:
                    self.loads[net].append((instance, pin))

    def level(self, net):
        return X if net is None else CONSTANTS.get(net, self.levels.get(net, X))

    def evaluate(self, fixed):
        """Levels of every net in reset, propagated to a fixed point from the ports and the flops' reset values."""
        self.levels = dict(fixed)
        queue = collections.deque(instance for instance in self.instances if instance.cell in self.cells)
        queued = set(map(id, queue))
        while queue:
            instance = queue.popleft()
            queued.discard(id(instance))
            cell = self.cells[instance.cell]
            inputs = {pin: self.level(instance.pins.get(pin)) for pin in cell.inputs}
            for pin, level in cell.evaluate(inputs).items():
                net = instance.pins.get(pin)
                if net is None or level == X or self.level(net) == level:
                    continue
                if self.level(net) != X:
                    raise CheckError(f"{net} changes from {self.level(net)} to {level} in reset")
                self.levels[net] = level
                for load, _ in self.loads[net]:
                    if load.cell in self.cells and id(load) not in queued:
                        queue.append(load)
                        queued.add(id(load))

    def driver(self, net):
        """The instance and cell that drive a net, or None, None and the port, constant or undriven net."""
        instance, pin = self.drivers.get(net, (None, net))
        return instance, self.cells.get(instance.cell) if instance else None, pin

    def trace(self, net):
        """The first driver behind a net that is no buffer or inverter: (instance, port or net, inversions)."""
        inversions, seen = 0, set()
        while net not in seen:
            seen.add(net)
            instance, cell, pin = self.driver(net)
            if cell is None or cell.kind is None:
                return instance, pin, inversions
            inversions += cell.kind == "inverter"
            net = instance.pins.get(cell.inputs[0])
        return None, net, inversions

    def cone(self, net):
        """Flops, ports and macros in a net's combinational fan-in, leaving out tie cells and constants."""
        sources, seen, stack = set(), set(), [net]
        while stack:
            net = stack.pop()
            if net is None or net in seen or net in CONSTANTS:
                continue
            seen.add(net)
            instance, cell, pin = self.driver(net)
            if cell and not cell.storage and not cell.gate:
                stack.extend(instance.pins.get(name) for name in cell.inputs)
            elif instance or pin:
                sources.add(instance.name if instance else pin)
        return sources

    def enable_source(self, net, limit=4):
        """The flops, ports and tie cells that set a net's level in reset, as register=level."""
        leaves, seen, stack = set(), set(), [net]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            level = self.level(net)
            instance, cell, pin = self.driver(net)
            if net is None or net in CONSTANTS:
                leaves.add(str(net))
            elif cell is not None and cell.constant is not None:
                leaves.add(f"tie {cell.constant}")
            elif cell is None or cell.storage or cell.gate:
                leaves.add(f"{register(instance.name) if instance else pin}={level}")
            else:
                # Keep the fewest inputs that still set a known output, so that the source stays short.
                function = cell.functions[pin]
                inputs = {name: self.level(instance.pins.get(name)) for name in cell.inputs}
                chosen = [name for name, value in inputs.items() if (value == X) == (level == X)]
                for name in list(chosen if level != X else []):
                    trial = {other: inputs[other] if other in chosen and other != name else X for other in inputs}
                    if function(trial) == level:
                        chosen.remove(name)
                stack.extend(instance.pins.get(name) for name in chosen)
        ordered = sorted(leaves)
        return " ".join(ordered[:limit] + ([f"and {len(ordered) - limit} more"] if len(ordered) > limit else []))


def register(name):
    return re.sub(r"\[\d+\]", "", name.split("$")[0])


def unit_and_registers(flops):
    stems = [register(flop.name) for flop in flops]
    unit = []
    for parts in zip(*[stem.split(".")[:-1] for stem in stems]) if stems else []:
        if len(set(parts)) != 1:
            break
        unit.append(parts[0])
    counts = collections.Counter(stem.split(".", len(unit))[-1] for stem in stems)
    return ".".join(unit) or "(top)", " ".join(f"{name}({count})" if count > 1 else name
                                               for name, count in sorted(counts.items()))


# judgement
def flop_control(design, flop, synchronizers):
    """The flop's asynchronous control (reset, set or none), its domain or source, and whether it is asserted."""
    cell = design.cells[flop.cell]
    found = []
    for control, key in (("reset", "clear"), ("set", "preset")):
        function = cell.storage["controls"].get(key)
        if function is None:
            continue
        pin = function.names[0]
        net = flop.pins.get(pin)
        asserted = {1: "yes", 0: "no", X: "unknown"}[function({pin: design.level(net)})]
        sources = design.cone(net)
        domains = {synchronizers[source] for source in sources if source in synchronizers}
        allowed = {source for source in sources if source in synchronizers} | {"scan_mode"} | \
            {f"{domain}_rst_n" for domain in domains}
        if net is None:
            found.append(("none", f"{pin} unconnected", asserted))
        elif not sources:
            found.append(("none", f"{pin} tied to {design.level(net)}", asserted))
        elif len(domains) == 1 and sources <= allowed:
            found.append((control, domains.pop(), asserted))
        else:
            found.append((control, " ".join(sorted(sources)[:3]), asserted))
    if not found:
        return "none", f"{flop.cell} has neither", "no"
    # A flop with both is judged by the control that is asserted.
    return sorted(found, key=lambda item: (item[0] == "none", item[2] != "yes"))[0]


def read_design(netlist, liberty, macros):
    ports, instances = read_netlist(netlist)
    with open(liberty) as source:
        libraries = parse(tokenize(source.read())).find("library")
    if len(libraries) != 1:
        raise CheckError(f"{liberty}: expected one library group")
    return Design(ports, instances, {group.args[0]: group for group in libraries[0].find("cell")}, set(macros))


def apply_reset(design):
    """Domains by clock mux and by reset synchronizer, and every net's level with the block in reset."""
    muxes = {id(instance): CLOCK_MUX.search(instance.name).group(1) for instance in design.instances
             if CLOCK_MUX.search(instance.name)}
    synchronizers = {instance.name: SYNCHRONIZER.search(instance.name).group(1) for instance in design.instances
                     if SYNCHRONIZER.search(instance.name) and design.cells.get(instance.cell) and
                     design.cells[instance.cell].storage}
    resets = {name[:-len("_rst_n")] for name, direction in design.ports.items() if direction == "input" and
              name.endswith("_rst_n")}
    if not resets or set(muxes.values()) != resets or set(synchronizers.values()) != resets:
        raise CheckError(f"domains do not match: clock muxes {sorted(set(muxes.values()))}, reset synchronizers "
                         f"{sorted(set(synchronizers.values()))}, reset ports {sorted(resets)}")
    for port in TEST_PORTS:
        if design.ports.get(port) != "input":
            raise CheckError(f"no input port {port}")

    design.evaluate({**{f"{domain}_rst_n": 0 for domain in resets}, **{port: 0 for port in TEST_PORTS}})
    for instance in design.instances:
        if instance.name in synchronizers and any(design.level(instance.pins.get(pin)) == X
                                                  for pin in design.cells[instance.cell].outputs):
            raise CheckError(f"{instance.name} is unknown in reset, so its domain's flops are not reset")
    return muxes, synchronizers


def clock_gates(design):
    """Every clock gate, the inferred ones first by number, with its state in reset (0, 1 or X)."""
    found = []
    for instance in design.instances:
        cell = design.cells.get(instance.cell)
        if cell and cell.gate:
            levels = (design.level(instance.pins.get(cell.roles["clock_gate_enable_pin"])),
                      design.level(instance.pins.get(cell.roles["clock_gate_test_pin"])))
            found.append((instance, 1 if 1 in levels else 0 if levels == (0, 0) else X))
    return sorted(found, key=lambda item: gate_order(item[0]))


def gate_order(gate):
    match = INFERRED_GATE.search(gate.name)
    return (0, int(match.group(1)), "") if match else (1, 0, gate.name)


def behind(design, gate):
    """The flops clocked through a gate's GCLK tree, and the loads there that are neither buffers nor flops."""
    cell = design.cells[gate.cell]
    flops, others, stack, seen = [], [], [gate.pins.get(cell.roles["clock_gate_out_pin"])], set()
    while stack:
        net = stack.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for load, pin in design.loads[net]:
            load_cell = design.cells.get(load.cell)
            if load_cell and load_cell.kind:
                stack.extend(load.pins.get(name) for name in load_cell.outputs)
            elif load_cell and load_cell.storage and pin in load_cell.storage["clock"]:
                flops.append(load)
            elif not (load_cell and load_cell.gate and pin == load_cell.roles["clock_gate_clock_pin"]):
                others.append((load, pin))
    return sorted(flops, key=lambda flop: flop.name), others


def check(netlist, liberty, macros, rtl_only):
    failures, notes = [], []
    design = read_design(netlist, liberty, macros)
    muxes, synchronizers = apply_reset(design)

    found = clock_gates(design)
    inferred = [gate for gate, _ in found if INFERRED_GATE.search(gate.name)]
    for gate, _ in found:
        if gate not in inferred and not RTL_GATE.search(gate.name):
            failures.append(f"gate {gate.name}: neither inferred (clockgate$_N) nor the RTL's (*_gate.u_cell)")
    if rtl_only and inferred:
        failures.append(f"{len(inferred)} inferred gates in the netlist of a layout synthesized without clock gating")
    if not rtl_only and not inferred:
        failures.append("no inferred clock gate")
    if len(found) == len(inferred):
        failures.append("none of the RTL's clock gates")

    rows, flop_rows = [], []
    for gate, state in found:
        cell = design.cells[gate.cell]

        # clock domain
        domain, passed, net = None, [], gate.pins.get(cell.roles["clock_gate_clock_pin"])
        while domain is None:
            source, pin, _ = design.trace(net)
            if source is not None and id(source) in muxes:
                domain = muxes[id(source)]
            elif source is not None and design.cells[source.cell].gate and source.name not in passed:
                passed.append(source.name)
                net = source.pins.get(design.cells[source.cell].roles["clock_gate_clock_pin"])
            else:
                failures.append(f"gate {gate.name}: CLK comes from {source.name if source else pin}, "
                                "not from a domain's clock mux")
                break
        if passed:
            failures.append(f"gate {gate.name}: CLK comes through {' and '.join(passed)}, a gate behind a gate")

        # test enable
        source, pin, inversions = design.trace(gate.pins.get(cell.roles["clock_gate_test_pin"]))
        if source is not None or pin != "scan_en" or inversions % 2:
            failures.append(f"gate {gate.name}: SCE is on {source.name if source else pin}"
                            f"{' through an odd number of inverters' if inversions % 2 else ''}, not on scan_en")

        # flops behind the gate
        flops, others = behind(design, gate)
        for load, pin in others:
            failures.append(f"gate {gate.name}: GCLK reaches pin {pin} of {load.name} ({load.cell}), "
                            "which the check cannot follow")
        if not flops:
            failures.append(f"gate {gate.name}: clocks no flop")
        counts = collections.Counter()
        for flop in flops:
            control, origin, asserted = flop_control(design, flop, synchronizers)
            counts[control] += 1
            flop_rows.append([flop.name, gate.name, STATES[state], control, origin, asserted])
            if state == 1:
                continue
            if control == "none":
                reason = f"no asynchronous reset or set ({origin})"
            elif origin in synchronizers.values() and origin != domain:
                reason = f"its {control} comes from the {origin} domain's reset synchronizer, not the {domain} domain's"
            elif origin != domain:
                reason = f"its {control} comes from {origin}, not from the {domain} domain's reset synchronizer"
            elif asserted != "yes":
                reason = f"its {control} is not asserted in reset"
            else:
                continue
            failures.append(f"flop {flop.name} behind {gate.name} ({STATES[state]} in reset): {reason}")

        unit, registers = unit_and_registers(flops)
        enable_source = design.enable_source(gate.pins.get(cell.roles["clock_gate_enable_pin"]))
        kind = "inferred" if gate in inferred else "rtl"
        if kind == "rtl" and state != 1:
            notes.append(f"the RTL's gate {gate.name} is {STATES[state]} in reset ({enable_source}), "
                         f"{len(flops)} flops behind it, {counts['reset']} with reset and {counts['set']} with set")
        rows.append([gate.name, kind, unit, registers, enable_source, STATES[state], len(flops),
                     counts["reset"], counts["set"], counts["none"], domain or ""])
    return rows, flop_rows, failures, notes


def instance_text(text, name):
    """Where an instance is written in a netlist's text, as start and end offsets."""
    match = re.search(rf"^\s*\w+\s+\\?{re.escape(name)}\s+\(.*?\);", text, re.S | re.M)
    if match is None:
        raise CheckError(f"no instance {name} in the netlist")
    return match.start(), match.end()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("liberty")
    parser.add_argument("work", help="folder for gates.csv and flops.csv")
    parser.add_argument("--macros", nargs="*", default=[], help="cells outside the Liberty, whose outputs are X")
    parser.add_argument("--rtl-gates-only", action="store_true",
                        help="the layout is synthesized without clock gating, so only the RTL's gates are there")
    arguments = parser.parse_args()

    start = time.time()
    try:
        rows, flop_rows, failures, notes = check(arguments.netlist, arguments.liberty, arguments.macros,
                                                 arguments.rtl_gates_only)
    except (CheckError, OSError, SyntaxError, IndexError, ValueError) as error:
        print(f"FAIL {error}")
        print(f"GATE RESET FAIL: {arguments.netlist} could not be checked")
        return 1

    os.makedirs(arguments.work, exist_ok=True)
    for name, header, table in (
            ("gates.csv", ["gate", "kind", "unit", "registers", "enable_source", "reset_state", "flops",
                           "with_reset", "with_set", "without", "domain"], rows),
            ("flops.csv", ["flop", "gate", "gate_state", "control", "control_domain", "asserted_in_reset"],
             flop_rows)):
        with open(os.path.join(arguments.work, name), "w", newline="") as output:
            writer = csv.writer(output)
            writer.writerow(header)
            writer.writerows(table)

    if arguments.rtl_gates_only:
        print("NOTE no inferred clock gate to judge: this layout is synthesized without clock gating, "
              "so the RTL's own gates alone are judged")
    for note in notes:
        print(f"NOTE {note}")
    for failure in failures:
        print(f"FAIL {failure}")
    summary = []
    for kind, label in (("inferred", "inferred"), ("rtl", "RTL")):
        states = collections.Counter(row[5] for row in rows if row[1] == kind)
        summary.append(f"{sum(states.values())} {label} gates ({states['shut']} shut, {states['open']} open, "
                       f"{states['unknown']} unknown in reset)")
    judged = [row for row in flop_rows if row[2] != "open"]
    text = (f"{', '.join(summary)}; {len(judged)} flops behind gates shut or unknown in reset, "
            f"{sum(row[3] == 'reset' for row in judged)} with reset, {sum(row[3] == 'set' for row in judged)} "
            f"with set; {time.time() - start:.1f} s")
    if failures:
        print(f"GATE RESET FAIL: {len(failures)} {'failure' if len(failures) == 1 else 'failures'}; {text}")
        return 1
    print(f"GATE RESET PASS: {text}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
