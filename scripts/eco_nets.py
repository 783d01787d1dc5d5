#!/usr/bin/env python3
"""Nets that an ECO rewired or rerouted: two routed DEFs of one block compared net by net.

usage: eco_nets.py [--nets LIST] START_DEF ECO_DEF REPORT
"""

import argparse
import sys
import traceback
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from lefdef import LayoutError, statements  # noqa: E402

ROUTING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


@dataclass
class Net:
    connections: frozenset
    wiring: tuple = ()
    length: int = 0
    vias: int = 0
    special: bool = False


@dataclass
class Layout:
    path: str
    name: str = ""
    units: int = 0
    components: dict = field(default_factory=dict)
    nets: dict = field(default_factory=dict)


def wiring_of(where, words):
    """The routing of a net as its sorted paths, with its wire length in database units and its via count."""
    groups = []
    for word in words:
        if word == "+":
            groups.append([])
        elif groups:
            groups[-1].append(word)
    paths = []
    for group in groups:
        if not group or group[0] not in ROUTING:
            continue
        path = []
        for word in group[1:]:
            if word == "NEW":
                paths.append(path)
                path = []
            else:
                path.append(word)
        paths.append(path)
    length = 0
    vias = 0
    for path in paths:
        if not path:
            raise LayoutError(f"{where}: routing without a layer")
        index = 1
        point = None
        while index < len(path):
            word = path[index]
            if word in ("TAPERRULE", "STYLE", "MASK"):
                index += 2
            elif word == "TAPER" or word in ORIENTATIONS:
                index += 1
            elif word in ("RECT", "VIRTUAL") or word == "(":
                close = path.index(")", index)
                values = path[index + 2 if word != "(" else index + 1:close]
                if word == "(":
                    x, y = values[0], values[1]
                    if point is None and "*" in (x, y):
                        raise LayoutError(f"{where}: routing starts at '( {' '.join(values)} )'")
                    x = point[0] if x == "*" else int(x)
                    y = point[1] if y == "*" else int(y)
                    if point is not None:
                        length += abs(x - point[0]) + abs(y - point[1])
                    point = (x, y)
                elif word == "VIRTUAL":
                    point = (int(values[0]), int(values[1]))
                index = close + 1
            else:
                vias += 1
                index += 1
    return tuple(sorted(" ".join(path) for path in paths)), length, vias


def read_layout(path):
    """Components and the connections and routing of every net and special net."""
    layout = Layout(path)
    section = None
    for number, words in statements(path):
        where = f"{path}:{number}"
        if words[:1] == ["END"] and len(words) == 2:
            if words[1] == "DESIGN":
                break
            section = None
            continue
        if words[:1] == ["DESIGN"] and len(words) == 2:
            layout.name = words[1]
        elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) == 4:
            layout.units = int(words[3])
        elif words[:1] in (["COMPONENTS"], ["NETS"], ["SPECIALNETS"]) and section is None:
            section = words[0]
        elif section == "COMPONENTS" and words[:1] == ["-"]:
            if len(words) < 3:
                raise LayoutError(f"{where}: component without a master")
            layout.components[words[1]] = words[2]
        elif section in ("NETS", "SPECIALNETS") and words[:1] == ["-"]:
            connections = []
            index = 2
            while index < len(words) and words[index] == "(":
                close = words.index(")", index)
                if close < index + 3:
                    raise LayoutError(f"{where}: connection '{' '.join(words[index:close + 1])}' not understood")
                connections.append((words[index + 1], words[index + 2]))
                index = close + 1
            if index < len(words) and words[index] != "+":
                raise LayoutError(f"{where}: net {words[1]}: '{' '.join(words[index:index + 4])}' is neither a "
                                  f"connection nor an option")
            # Special wiring, with its widths and shapes, is only compared as it stands.
            if section == "SPECIALNETS":
                layout.nets[("special", words[1])] = Net(frozenset(connections), tuple(words[index:]), special=True)
            else:
                layout.nets[words[1]] = Net(frozenset(connections), *wiring_of(where, words[index:]))
    else:
        raise LayoutError(f"{path}: no END DESIGN")
    if not layout.units or not layout.components or not layout.nets:
        raise LayoutError(f"{path}: no UNITS, COMPONENTS or NETS")
    return layout


class Report:
    def __init__(self):
        self.lines = []
        self.failed = 0

    def put(self, line=""):
        self.lines.append(line)

    def verdict(self, ok, message):
        self.put(("PASS  " if ok else "FAIL  ") + message)
        if not ok:
            self.failed += 1


def compare(arguments, report):
    start = read_layout(arguments.start)
    eco = read_layout(arguments.eco)
    if start.units != eco.units:
        raise LayoutError(f"units differ: {start.units} in the start, {eco.units} in the ECO")
    units = start.units
    report.put(f"nets of {eco.name} rewired or rerouted by the ECO")
    report.put(f"start {arguments.start}")
    report.put(f"ECO   {arguments.eco}")

    differing = []
    for name in sorted(set(start.nets) | set(eco.nets), key=str):
        before, after = start.nets.get(name), eco.nets.get(name)
        if before and after and before.connections == after.connections and before.wiring == after.wiring:
            continue
        if before is None:
            change = "new"
        elif after is None:
            change = "removed"
        elif before.connections != after.connections:
            change = "rewired"
        else:
            change = "rerouted"
        differing.append((name, change, before, after))

    signal = [entry for entry in differing if not isinstance(entry[0], tuple)]
    special = [entry for entry in differing if isinstance(entry[0], tuple)]
    report.put()
    width = max([len(str(name)) for name, _, _, _ in differing] + [3])
    report.put(f"{'':<{width}} {'':<9} {'pins':>11} {'wire length, um':>28} {'vias':>11}")
    report.put(f"{'net':<{width}} {'change':<9} {'start':>5} {'ECO':>5} {'start':>9} {'ECO':>9} {'change':>8} "
               f"{'start':>5} {'ECO':>5}")
    total = 0
    for name, change, before, after in signal:
        length_before = before.length / units if before else 0.0
        length_after = after.length / units if after else 0.0
        total += length_after - length_before
        report.put(f"{name:<{width}} {change:<9} {len(before.connections) if before else 0:>5} "
                   f"{len(after.connections) if after else 0:>5} {length_before:>9.2f} {length_after:>9.2f} "
                   f"{length_after - length_before:>+8.2f} {before.vias if before else 0:>5} "
                   f"{after.vias if after else 0:>5}")
    report.put()
    counts = {kind: sum(change == kind for _, change, _, _ in signal) for kind in ("new", "rewired", "rerouted",
                                                                                   "removed")}
    report.put(f"{len(signal)} nets differ: {counts['new']} new, {counts['rewired']} with other pins, "
               f"{counts['rerouted']} rerouted with the same pins, {counts['removed']} removed; "
               f"wire length {total:+.2f} um")
    report.put(f"special nets whose routing differs: {len(special)}"
               + (f" ({', '.join(name for (_, name), _, _, _ in special)})" if special else ""))
    report.put()

    # A metal-only ECO keeps every component, and leaves no net of two pins or more without wiring.
    components = set(start.components.items()) == set(eco.components.items())
    report.verdict(components, f"components: {len(start.components)} in the start, {len(eco.components)} in the ECO"
                               f"{', the same' if components else ', not the same names and masters'}")
    unrouted = [name for name, change, _, after in signal
                if after is not None and len(after.connections) > 1 and not after.wiring]
    for name in unrouted:
        report.verdict(False, f"unrouted net: {name}, {len(eco.nets[name].connections)} pins and no wiring in the ECO")
    report.verdict(not unrouted, f"nets that differ and have two pins or more are routed: "
                                 f"{len(signal) - len(unrouted)} of {len(signal)}")

    if arguments.nets:
        Path(arguments.nets).write_text("".join(f"{name}\n" for name, change, _, _ in signal if change != "removed"))


def main():
    parser = argparse.ArgumentParser(description="Nets that an ECO rewired or rerouted")
    parser.add_argument("--nets", help="writes the names of the ECO's differing nets here, one a line")
    parser.add_argument("start")
    parser.add_argument("eco")
    parser.add_argument("report")
    arguments = parser.parse_args()
    report = Report()
    try:
        compare(arguments, report)
    except (OSError, UnicodeDecodeError, ValueError, LayoutError) as error:
        report.verdict(False, f"nets not compared: {error}")
    except Exception as error:  # noqa: BLE001
        traceback.print_exc()
        report.verdict(False, f"comparison stopped on {type(error).__name__}: {error}")
    report.put(f"eco nets: {report.failed} failed" if report.failed else "eco nets: all passed")
    text = "\n".join(report.lines) + "\n"
    Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.report).write_text(text)
    print(text, end="")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
