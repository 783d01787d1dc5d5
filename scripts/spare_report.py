#!/usr/bin/env python3
"""Spare cells of a routed layout: contents, area, reach and connections.

usage: spare_report.py [--map TABLE]... DEF REPORT
"""

import argparse
import math
import re
import subprocess
import sys
import traceback
from collections import Counter, defaultdict
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).parent))
from lefdef import LayoutError, read_def, read_lef, size_in_dbu  # noqa: E402
from spare_table import TableError, plain, read_table  # noqa: E402

CLOCK_BUFFER = re.compile(r"sg13g2_buf_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_slgcp_\d+$")
BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate\w+)$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
MUX = re.compile(r"sg13g2_mux2_\d+$")
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")
HOLD_CELL = re.compile(r"hold\d+$")
ANTENNA = re.compile(r"sg13g2_antennanp$")
SPARE_NAME = re.compile(r"(r\d+c\d+)_(\w+)$")
NOT_STANDARD = ("CORE SPACER", "CORE WELLTAP")
LISTED = 20
# spare area as a share of the standard-cell area with the spares, in percent (design specification, Spare cells)
AREA_SHARE = (2.5, 3.5)


def settings():
    """Kit files and spare settings of the layout flow, from its own settings file."""
    script = "\n".join([
        "source flow/settings.tcl",
        "puts \"tech_lef $tech_lef\"",
        "puts \"cell_lef $cell_lef\"",
        "foreach master $sram_masters { puts \"macro_lef $kit_ref/sg13g2_sram/lef/$master.lef\" }",
        "foreach key [lsort [array names spares]] { puts \"spares($key) [list {*}$spares($key)]\" }",
    ])
    done = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=60)
    if done.returncode:
        raise LayoutError(f"flow/settings.tcl not read: {done.stderr.strip() or done.stdout.strip()}")
    found = defaultdict(list)
    for line in done.stdout.splitlines():
        key, _, value = line.partition(" ")
        found[key].append(value)
    return found


def spare_settings():
    """The spares array, the kit's LEF files and the library read from them."""
    setting = settings()
    spares = {key[7:-1]: values[0].split() for key, values in setting.items() if key.startswith("spares(")}
    for key in ("prefix", "gates", "diodes", "diode", "flop", "adc_flops", "tie_low", "tie_high", "tie_loads",
                "reach"):
        if key not in spares:
            raise LayoutError(f"flow/settings.tcl has no spares({key})")
    return spares, read_lef(setting["tech_lef"] + setting["cell_lef"] + setting["macro_lef"])


def cluster_members(design, prefix):
    """{cluster: {role: name}} of the components named <prefix><cluster>_<role>, and the names that do not
    follow that pattern."""
    clusters = defaultdict(dict)
    strays = []
    for name in design.components:
        if name.startswith(prefix):
            match = SPARE_NAME.match(name[len(prefix):])
            if match:
                clusters[match.group(1)][match.group(2)] = name
            else:
                strays.append(name)
    return clusters, strays


def cluster_centres(design, library, clusters):
    """Centre of each cluster's bounding box, in doubled database units so that it stays an integer."""
    centres = {}
    for cluster, roles in clusters.items():
        boxes = []
        for name in roles.values():
            component = design.components[name]
            width, height = size_in_dbu(design, library, component)
            boxes.append((component.x, component.y, component.x + width, component.y + height))
        x0, y0 = min(box[0] for box in boxes), min(box[1] for box in boxes)
        x1, y1 = max(box[2] for box in boxes), max(box[3] for box in boxes)
        centres[cluster] = (x0 + x1, y0 + y1)
    return centres


def site_distances(design, library, centres):
    """For each line of sites of each ROW: the row, the doubled site centres (x array, y) and the Manhattan
    distance of every site to every cluster centre (sites by clusters, doubled database units)."""
    names = list(centres)
    centre_x = np.array([centres[name][0] for name in names], dtype=np.int64)
    centre_y = np.array([centres[name][1] for name in names], dtype=np.int64)
    for row in design.rows:
        if row.site not in library.sites:
            raise LayoutError(f"ROW {row.name}: site {row.site} is in no LEF")
        site_width, site_height = (round(size * design.units) for size in library.sites[row.site])
        xs = 2 * row.x + site_width + 2 * row.step_x * np.arange(row.columns, dtype=np.int64)
        for line in range(row.lines):
            y = 2 * (row.y + line * row.step_y) + site_height
            yield row, xs, y, np.abs(xs[:, None] - centre_x[None, :]) + np.abs(y - centre_y)[None, :]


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

    def problems(self, rule, found):
        for message in found[:LISTED]:
            self.put(f"FAIL  {rule}: {message}")
        if len(found) > LISTED:
            self.put(f"FAIL  {rule}: {len(found) - LISTED} more")
        self.failed += len(found)


class Netlist:
    """Connections of the DEF, each pin checked against its master's LEF pins."""

    def __init__(self, design, library):
        self.design = design
        self.library = library
        self.net_of = {}
        self.connections = {}
        self.errors = []
        for name, component in design.components.items():
            if component.master not in library.macros:
                self.errors.append(f"component {name}: master {component.master} is in no LEF")

        # Only what resolves is kept, so that each connection left has a known direction.
        for net, connections in design.nets.items():
            kept = self.connections[net] = []
            for owner, pin in connections:
                if owner == "PIN":
                    if pin not in design.pins:
                        self.errors.append(f"net {net}: port {pin} is not in PINS")
                    else:
                        kept.append((owner, pin))
                    continue
                component = design.components.get(owner)
                if component is None:
                    self.errors.append(f"net {net}: component {owner} is not in COMPONENTS")
                    continue
                macro = library.macros.get(component.master)
                if macro is None:
                    continue
                if pin not in macro.pins:
                    self.errors.append(f"net {net}: {owner} has no pin {pin} ({component.master})")
                    continue
                if (owner, pin) in self.net_of:
                    self.errors.append(f"{owner} {pin} on nets {self.net_of[(owner, pin)]} and {net}")
                    continue
                self.net_of[(owner, pin)] = net
                kept.append((owner, pin))

    def master(self, owner):
        return self.design.components[owner].master

    def is_output(self, owner, pin):
        if owner == "PIN":
            return self.design.pins[pin][1] == "INPUT"
        return self.library.macros[self.master(owner)].pins[pin][0] == "OUTPUT"

    def drivers(self, net):
        return [(owner, pin) for owner, pin in self.connections.get(net, []) if self.is_output(owner, pin)]

    def loads(self, net):
        return [(owner, pin) for owner, pin in self.connections.get(net, []) if not self.is_output(owner, pin)]

    def pins(self, owner, direction):
        return self.library.macros[self.master(owner)].signal_pins(direction)

    def trace_back(self, net, passes):
        """Nets and the first driver that passes() does not let through, walking against the signal.
        passes(owner) gives the inversion of a cell to go through, or None to stop there."""
        nets = [net]
        inverted = 0
        while True:
            drivers = self.drivers(net)
            if len(drivers) != 1:
                return nets, (None, f"{len(drivers)} drivers on {net}"), inverted
            owner, pin = drivers[0]
            step = None if owner == "PIN" else passes(owner)
            if step is None:
                return nets, (owner, pin), inverted
            inputs = self.pins(owner, "INPUT")
            net = self.net_of.get((owner, inputs[0])) if len(inputs) == 1 else None
            if net is None or net in nets or len(nets) > 200:
                return nets, (None, f"{owner} has no single input net"), inverted
            nets.append(net)
            inverted ^= step

    def name(self, end):
        owner, pin = end
        if owner is None:
            return pin
        return f"port {pin}" if owner == "PIN" else f"{owner} {pin} ({self.master(owner)})"


def buffers(netlist, with_inverters=True):
    def passes(owner):
        master = netlist.master(owner)
        if BUFFER.match(master):
            return 0
        if with_inverters and INVERTER.match(master):
            return 1
        return None
    return passes


def reset_muxes(netlist, report):
    """Each domain's scan-bypass mux after its synchronizer: of the muxes that take net
    u_<domain>_rst_sync.stage2_q (through buffers), the one that reaches the most RESET_B pins."""
    passes = buffers(netlist)
    found = {}
    for domain in ("adc", "dec", "ring"):
        synchronized = f"u_{domain}_rst_sync.stage2_q"
        if synchronized not in netlist.design.nets:
            report.verdict(False, f"{domain}_clk synchronized reset: no net {synchronized}")
            continue
        best = (0, None)
        for owner, component in netlist.design.components.items():
            if not MUX.match(component.master):
                continue
            inputs = [netlist.net_of.get((owner, pin)) for pin in netlist.pins(owner, "INPUT")]
            if not any(net and synchronized in netlist.trace_back(net, passes)[0] for net in inputs):
                continue
            output = netlist.net_of.get((owner, netlist.pins(owner, "OUTPUT")[0]))
            resets = reset_pins(netlist, output, set()) if output else 0
            if best[1] is None or (resets, owner) > best:
                best = (resets, owner)
        if best[1] is None:
            report.verdict(False, f"{domain}_clk synchronized reset: no mux takes {synchronized}")
            continue
        found[domain] = best[1]
        report.put(f"{domain}_clk synchronized reset: output of {best[1]}, {best[0]} RESET_B pins")
    return found


def reset_pins(netlist, net, seen):
    if net in seen:
        return 0
    seen.add(net)
    count = 0
    for owner, pin in netlist.loads(net):
        if owner == "PIN":
            continue
        if pin == "RESET_B":
            count += 1
        elif BUFFER.match(netlist.master(owner)) or INVERTER.match(netlist.master(owner)):
            output = netlist.net_of.get((owner, netlist.pins(owner, "OUTPUT")[0]))
            if output:
                count += reset_pins(netlist, output, seen)
    return count


def scan_ends(netlist, net, seen):
    """What a flop's Q reaches through hold cells: scan inputs, scan_out ports and anything else."""
    ends = []
    if net in seen:
        return [("loop", net)]
    seen.add(net)
    for owner, pin in netlist.loads(net):
        # The router's antenna repair can put a diode on a long chain link. It has no logic, so it is no load.
        if owner != "PIN" and ANTENNA.match(netlist.master(owner)):
            continue
        if owner == "PIN":
            ends.append(("port" if pin.startswith("scan_out") else "other", f"port {pin}"))
        elif HOLD_CELL.match(owner) and BUFFER.match(netlist.master(owner)):
            output = netlist.net_of.get((owner, netlist.pins(owner, "OUTPUT")[0]))
            ends.extend(scan_ends(netlist, output, seen) if output else [("other", f"{owner}, output open")])
        elif pin == "SCD" and SCAN_FLOP.match(netlist.master(owner)):
            ends.append(("scan", f"{owner} SCD"))
        elif BUFFER.match(netlist.master(owner)):
            output = netlist.net_of.get((owner, netlist.pins(owner, "OUTPUT")[0]))
            beyond = "; ".join(text for _, text in scan_ends(netlist, output, seen)) if output else "nothing"
            ends.append(("other", f"{netlist.name((owner, pin))}, a buffer that is no hold cell, on to {beyond}"))
        else:
            ends.append(("other", netlist.name((owner, pin))))
    return ends


def spare_kind(role, gates):
    if role.startswith("delay"):
        return "delays"
    if role.startswith("buf"):
        return "buffers"
    if role in gates:
        return "gates"
    if role.startswith("flop_"):
        return "flops"
    if role.startswith("diode"):
        return "diodes"
    return "ties"


def used_and_left(report, clusters, in_tables, gates):
    """Per cluster, the spare cells that the tables leave by kind, and the roles they use."""
    kinds = ("gates", "buffers", "delays", "flops", "diodes", "ties")
    report.put("spare cells left by kind, and those the ECO uses, by cluster")
    report.put(f"{'cluster':<8} " + " ".join(f"{kind:>7}" for kind in kinds) + "  used")
    total_left = Counter()
    total_used = 0
    for cluster in sorted(clusters, key=lambda name: [int(part) for part in re.findall(r"\d+", name)]):
        left = Counter()
        used = []
        for role, name in sorted(clusters[cluster].items(),
                                 key=lambda item: (kinds.index(spare_kind(item[0], gates)), item[0])):
            if name in in_tables:
                used.append(role)
            else:
                left[spare_kind(role, gates)] += 1
        total_left.update(left)
        total_used += len(used)
        report.put(f"{cluster:<8} " + " ".join(f"{left[kind]:>7}" for kind in kinds) + f"  {' '.join(used)}")
    report.put(f"{'total':<8} " + " ".join(f"{total_left[kind]:>7}" for kind in kinds) + f"  {total_used} cells")
    report.put()


def main():
    parser = argparse.ArgumentParser(description="Spare cells of a routed layout")
    parser.add_argument("--map", action="append", default=[], metavar="TABLE",
                        help="table of the spare cells that an ECO uses: signal, instance, pin, net")
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("report_path", metavar="REPORT")
    arguments = parser.parse_args()
    def_path, report_path = arguments.def_path, arguments.report_path
    report = Report()
    try:
        rows = [row for table in arguments.map for row in read_table(table)]
    except (OSError, UnicodeDecodeError, TableError) as error:
        report.verdict(False, f"spare table not read: {error}")
        rows = None
    try:
        status = check(def_path, report, arguments.map, rows) if rows is not None else 1
    except (OSError, UnicodeDecodeError, subprocess.SubprocessError, LayoutError) as error:
        report.verdict(False, f"{def_path} not read: {error}")
        status = 1
    except Exception as error:  # noqa: BLE001
        traceback.print_exc()
        report.verdict(False, f"report stopped on {type(error).__name__}: {error}")
        status = 1
    if report.failed:
        report.put(f"spare report: {report.failed} failed")
    else:
        report.put("spare report: all passed")
    text = "\n".join(report.lines) + "\n"
    Path(report_path).parent.mkdir(parents=True, exist_ok=True)
    Path(report_path).write_text(text)
    print(text, end="")
    return 1 if report.failed or status else 0


def check(def_path, report, tables=(), rows=()):
    spares, library = spare_settings()
    design = read_def(def_path)
    units = design.units
    netlist = Netlist(design, library)
    report.put(f"spare cells of {design.name}, {def_path}")
    for table in tables:
        report.put(f"spare cells used by the ECO from {table}")
    report.problems("unresolved", netlist.errors)

    prefix = spares["prefix"][0]
    gates = dict(zip(spares["gates"][0::2], spares["gates"][1::2]))
    tie_low, tie_high = spares["tie_low"][0], spares["tie_high"][0]
    tie_loads = int(spares["tie_loads"][0])
    reach = float(spares["reach"][0])
    delay_master = gates.get("delay0")

    # spare cells by cluster and role
    members, strays = cluster_members(design, prefix)
    unknown = [f"{name} ({design.components[name].master}) is not named {prefix}<cluster>_<role>" for name in strays]
    clusters = defaultdict(dict)
    for cluster, roles in members.items():
        for role, name in roles.items():
            component = design.components[name]
            if role in gates:
                expected = gates[role]
            elif re.fullmatch(r"delay\d+", role):
                expected = delay_master
            elif re.fullmatch(r"diode\d+", role):
                expected = spares["diode"][0]
            elif re.fullmatch(r"flop_(adc|dec|ring)\d+", role):
                expected = spares["flop"][0]
            elif re.fullmatch(r"tielo(\d+|_free)", role):
                expected = tie_low
            elif role == "tiehi_free":
                expected = tie_high
            else:
                unknown.append(f"{name} ({component.master}) has no spare role")
                continue
            if component.master != expected:
                unknown.append(f"{name} is a {component.master}, its role takes {expected}")
            if component.master in library.macros:
                clusters[cluster][role] = name
    report.problems("spare names", unknown)
    if not clusters:
        report.verdict(False, f"no cell named {prefix}<cluster>_<role>")
        return 1

    def area(name):
        macro = library.macros[design.components[name].master]
        return macro.width * macro.height

    def kind(role):
        return re.sub(r"\d+$", "", role) if role.startswith(("flop_", "tielo")) and role != "tielo_free" else role

    spare_names = [name for roles in clusters.values() for name in roles.values()]
    spare_area = sum(area(name) for name in spare_names)
    standard_area = 0.0
    for component in design.components.values():
        macro = library.macros.get(component.master)
        if macro is not None and macro.kind.startswith("CORE") and macro.kind not in NOT_STANDARD:
            standard_area += macro.width * macro.height
    report.put(f"{len(clusters)} clusters, {len(spare_names)} cells, {spare_area:.1f} um2")

    # by role and master
    report.put()
    report.put(f"{'role':<12} {'master':<22} {'cells':>6} {'area_um2':>10}")
    by_role = Counter()
    role_area = Counter()
    for roles in clusters.values():
        for role, name in roles.items():
            key = (kind(role), design.components[name].master)
            by_role[key] += 1
            role_area[key] += area(name)
    for (role, master), count in sorted(by_role.items()):
        report.put(f"{role:<12} {master:<22} {count:>6} {role_area[(role, master)]:>10.1f}")
    report.put()
    report.put(f"{'master':<22} {'cells':>6} {'area_um2':>10}")
    by_master = Counter()
    master_area = Counter()
    for (role, master), count in by_role.items():
        by_master[master] += count
        master_area[master] += role_area[(role, master)]
    for master, count in sorted(by_master.items()):
        report.put(f"{master:<22} {count:>6} {master_area[master]:>10.1f}")

    # by cluster
    report.put()
    report.put(f"{'cluster':<8} {'centre_x_um':>12} {'centre_y_um':>12} {'cells':>6} {'area_um2':>9}  flops")
    centres = cluster_centres(design, library, clusters)
    for cluster in sorted(clusters, key=lambda name: [int(part) for part in re.findall(r"\d+", name)]):
        flops = [role[5:] for role in sorted(clusters[cluster]) if role.startswith("flop_")]
        cells = clusters[cluster].values()
        x, y = centres[cluster]
        report.put(f"{cluster:<8} {x / 2 / units:>12.3f} {y / 2 / units:>12.3f} {len(cells):>6} "
                   f"{sum(area(name) for name in cells):>9.1f}  {','.join(flops)}")

    report.put()
    report.put(f"standard-cell area (fill and macros left out): {standard_area:.1f} um2 with the spares, "
               f"{standard_area - spare_area:.1f} um2 without them")
    report.put(f"spare area {spare_area:.1f} um2: {100 * spare_area / standard_area:.2f}% of the layout with the "
               f"spares, {100 * spare_area / (standard_area - spare_area):.2f}% of the layout without them")
    share = 100 * spare_area / standard_area
    report.verdict(AREA_SHARE[0] <= share <= AREA_SHARE[1],
                   f"spare area {share:.2f}% of the standard-cell area, planned {AREA_SHARE[0]} to {AREA_SHARE[1]}%")
    report.put()

    # spare cells named in the tables
    in_tables = defaultdict(list)
    role_of = {name: role for roles in clusters.values() for role, name in roles.items()}
    spare_of = {plain(name): name for name in role_of}
    other_rows = []
    strangers = []
    for row in rows:
        if not row.instance.startswith(prefix):
            other_rows.append(row)
        elif row.instance not in spare_of:
            strangers.append(f"{row.instance} is no spare cell of the layout ({row.where})")
        else:
            in_tables[spare_of[row.instance]].append(row)
    if tables:
        used_and_left(report, clusters, in_tables, gates)
        report.problems("table row", strangers)
        misrouted = []
        for name, listed in sorted(in_tables.items()):
            pins = library.macros[netlist.master(name)].pins
            for row in listed:
                net = netlist.net_of.get((name, row.pin))
                if row.pin not in pins:
                    misrouted.append(f"{row.instance} has no pin {row.pin} ({netlist.master(name)}, {row.where})")
                elif net is None or plain(net) != row.net:
                    misrouted.append(f"{row.instance} {row.pin} on {net or 'no net'}, the table gives {row.net} "
                                     f"({row.where})")
        report.problems("table pin on its net", misrouted)
        report.verdict(not misrouted and not strangers,
                       f"table pins on their nets: {sum(len(listed) for listed in in_tables.values())} pins of "
                       f"{len(in_tables)} spare cells, rows of other cells left out: {len(other_rows)}")
        unlisted = []
        for name, listed in sorted(in_tables.items()):
            named = {row.pin for row in listed}
            if role_of[name].startswith("flop_"):
                wanted = ["D", "Q"]
            else:
                wanted = netlist.pins(name, "INPUT") + netlist.pins(name, "OUTPUT")
            missing = [pin for pin in wanted if pin not in named]
            if missing:
                unlisted.append(f"{name} {', '.join(missing)}")
        report.problems("used spare pin in no table", unlisted)
        flops_used = sum(role_of[name].startswith("flop_") for name in in_tables)
        report.verdict(not unlisted, f"used spares with their pins in the tables: every signal pin of "
                                     f"{len(in_tables) - flops_used} cells, D and Q of {flops_used} "
                                     f"flop{'' if flops_used == 1 else 's'}")
        report.put()

    # farthest row site from its nearest cluster, exact
    names = list(centres)
    worst = (-1, None)
    for row, xs, y, distance in site_distances(design, library, centres):
        nearest = distance.min(axis=1)
        site = int(nearest.argmax())
        if nearest[site] > worst[0]:
            worst = (int(nearest[site]), (row.name, site, int(xs[site]), y, names[int(distance[site].argmin())]))
    if worst[1] is None:
        report.verdict(False, "farthest site: the DEF has no ROW")
    else:
        row_name, site, x, y, cluster = worst[1]
        distance = worst[0] / 2 / units
        report.verdict(distance <= reach,
                       f"farthest site {distance:.3f} um from its nearest cluster centre, limit {reach:g} um "
                       f"(site {site} of {row_name}, centre ({x / 2 / units:.3f}, {y / 2 / units:.3f}), "
                       f"nearest {cluster})")

    # tie nets
    tie_driven = {}
    for net in design.nets:
        drivers = netlist.drivers(net)
        if any(owner != "PIN" and design.components[owner].master in (tie_low, tie_high) for owner, _ in drivers):
            tie_driven[net] = drivers
    most = {"spare": (0, "none"), "other": (0, "none")}
    crowded = []
    for net, drivers in tie_driven.items():
        loads = len(netlist.loads(net))
        group = "spare" if drivers[0][0].startswith(prefix) else "other"
        most[group] = max(most[group], (loads, net))
        if loads > tie_loads or len(drivers) != 1:
            crowded.append(f"{net}: {loads} loads, {len(drivers)} drivers")
    report.problems("tie net", crowded)
    report.verdict(not crowded, f"tie nets: {len(tie_driven)}, each with one tie and {tie_loads} loads or fewer "
                                f"(most on a spare tie {most['spare'][0]}, {most['spare'][1]}; "
                                f"on any other {most['other'][0]}, {most['other'][1]})")

    def on_tie(owner, pin):
        net = netlist.net_of.get((owner, pin))
        return net is not None and net in tie_driven

    def output_loads(owner):
        found = []
        for pin in netlist.pins(owner, "OUTPUT"):
            net = netlist.net_of.get((owner, pin))
            if net is not None:
                found += [f"{pin} drives {netlist.name(load)}" for load in netlist.loads(net)]
        return found

    # gates, diodes and ties
    gate_roles = [(cluster, role, name) for cluster, roles in clusters.items() for role, name in roles.items()
                  if (role in gates or role.startswith("delay")) and name not in in_tables]
    untied = []
    loaded = []
    for cluster, role, name in sorted(gate_roles):
        for pin in netlist.pins(name, "INPUT"):
            if not on_tie(name, pin):
                untied.append(f"{name} {pin} on {netlist.net_of.get((name, pin), 'no net')}")
        loaded += [f"{name} {text}" for text in output_loads(name)]
    report.problems("gate input on a tie net", untied)
    report.verdict(not untied, f"gate inputs on tie nets: {len(gate_roles)} gates")
    report.problems("gate output open", loaded)
    report.verdict(not loaded, f"gate outputs open: {len(gate_roles)} gates")

    diodes = [name for roles in clusters.values() for role, name in roles.items()
              if role.startswith("diode") and name not in in_tables]
    connected = [f"{name} {pin} on {netlist.net_of[(name, pin)]}" for name in sorted(diodes)
                 for pin in netlist.library.macros[netlist.master(name)].pins if (name, pin) in netlist.net_of]
    report.problems("diode unconnected", connected)
    report.verdict(not connected, f"diodes unconnected: {len(diodes)}")

    free = [name for roles in clusters.values() for role, name in roles.items()
            if role.endswith("_free") and name not in in_tables]
    used = [f"{name} {text}" for name in sorted(free) for text in output_loads(name)]
    report.problems("free tie open", used)
    report.verdict(not used, f"free ties open: {len(free)}")

    ties = [(cluster, role, name) for cluster, roles in clusters.items() for role, name in roles.items()
            if re.fullmatch(r"tielo\d+", role) and name not in in_tables]
    misplaced = []
    for cluster, role, name in sorted(ties):
        own = f"{prefix}{cluster}_low{role[5:]}"
        nets = [netlist.net_of.get((name, pin)) for pin in netlist.pins(name, "OUTPUT")]
        if nets != [own]:
            misplaced.append(f"{name} drives {nets[0] if nets else 'nothing'}, not {own}")
    report.problems("loaded tie on its net", misplaced)
    report.verdict(not misplaced, f"loaded ties on their own nets: {len(ties)}")
    unused_faults = [(rule, text) for rule, found in (("gate input on a tie net", untied), ("gate output open", loaded),
                                                      ("diode unconnected", connected), ("free tie open", used),
                                                      ("loaded tie on its net", misplaced)) for text in found]

    # flops
    flops = [(cluster, role, name) for cluster, roles in clusters.items() for role, name in roles.items()
             if role.startswith("flop_")]
    muxes = reset_muxes(netlist, report)
    clock_passes = {}

    def clock_step(owner):
        return 0 if CLOCK_BUFFER.match(netlist.master(owner)) else None

    faults = defaultdict(list)
    for cluster, role, name in sorted(flops):
        domain = re.match(r"flop_([a-z]+)", role).group(1)
        pin_net = {pin: netlist.net_of.get((name, pin)) for pin in ("D", "SCD", "SCE", "CLK", "RESET_B", "Q")}
        absent = [pin for pin, net in pin_net.items() if net is None]
        if absent:
            faults["flop pins connected"].append(f"{name} {', '.join(absent)} on no net")

        # An ECO's flop takes its D from the ECO's logic, which the tables give.
        if pin_net["D"] and not on_tie(name, "D") and name not in in_tables:
            faults["flop D on a tie net"].append(f"{name} D on {pin_net['D']}")

        if pin_net["SCE"]:
            _, end, inverted = netlist.trace_back(pin_net["SCE"], buffers(netlist))
            if end != ("PIN", "scan_en") or inverted:
                faults["flop SCE on scan_en"].append(f"{name} SCE traced to {netlist.name(end)}"
                                                     f"{', inverted' if inverted else ''}")

        if pin_net["CLK"]:
            root = f"u_{domain}_clk_mux.u_cell"
            nets, end, _ = netlist.trace_back(pin_net["CLK"], clock_step)
            clock_passes[name] = len(nets) - 1
            if end[0] == root and len(nets) == 1:
                faults["flop CLK on a leaf"].append(f"{name} CLK on {pin_net['CLK']}, driven by {root} itself")
            elif end[0] != root:
                gate = end[0] is not None and CLOCK_GATE.match(netlist.master(end[0]))
                faults["flop CLK on a leaf"].append(
                    f"{name} CLK traced to {netlist.name(end)}{', a clock gate' if gate else ''}, not {root}")

        if pin_net["RESET_B"]:
            _, end, inverted = netlist.trace_back(pin_net["RESET_B"], buffers(netlist))
            if domain not in muxes or end[0] != muxes[domain] or inverted:
                faults["flop RESET_B on its domain's synchronized reset"].append(
                    f"{name} RESET_B traced to {netlist.name(end)}{', inverted' if inverted else ''}, "
                    f"not {muxes.get(domain, 'an unresolved mux')}")

        if pin_net["Q"]:
            ends = scan_ends(netlist, pin_net["Q"], set())
            others = [text for end_kind, text in ends if end_kind in ("other", "loop")]
            scan_inputs = [text for end_kind, text in ends if end_kind == "scan"]
            if name in in_tables and len(scan_inputs) != 1:
                faults["flop Q to the next scan input only"].append(
                    f"{name} Q, used by the ECO, reaches {len(scan_inputs)} scan inputs: "
                    f"{'; '.join(text for _, text in ends) or 'nothing'}")
            elif name not in in_tables and (others or len(ends) != 1):
                faults["flop Q to the next scan input only"].append(
                    f"{name} Q reaches {'; '.join(text for _, text in ends) or 'nothing'}")
            if any(end_kind == "port" for end_kind, _ in ends):
                faults["flop neither head nor tail"].append(f"{name} ends a chain at "
                                                            f"{[text for kind_, text in ends if kind_ == 'port'][0]}")
        # Timing repair may split a flop's Q net behind a pair of inverters, which the chain passes through.
        if pin_net["SCD"]:
            _, end, inverted = netlist.trace_back(pin_net["SCD"], buffers(netlist))
            if end[0] == "PIN" and end[1].startswith("scan_in"):
                faults["flop neither head nor tail"].append(f"{name} heads a chain from port {end[1]}")
            elif end[0] is None or end[0] == "PIN" or end[1] != "Q" or not SCAN_FLOP.match(netlist.master(end[0])):
                faults["flop SCD from the previous scan flop"].append(f"{name} SCD traced to {netlist.name(end)}")
            elif inverted:
                faults["flop SCD from the previous scan flop"].append(
                    f"{name} SCD traced to {netlist.name(end)} through an odd number of inverters")

    for rule in ("flop pins connected", "flop D on a tie net", "flop SCE on scan_en", "flop CLK on a leaf",
                 "flop RESET_B on its domain's synchronized reset", "flop Q to the next scan input only",
                 "flop SCD from the previous scan flop", "flop neither head nor tail"):
        report.problems(rule, faults[rule])
        detail = ""
        if rule == "flop CLK on a leaf" and clock_passes:
            detail = f", {min(clock_passes.values())} to {max(clock_passes.values())} clock buffers from the root"
        checked = len(flops) - (sum(name in in_tables for _, _, name in flops) if rule == "flop D on a tie net" else 0)
        report.verdict(not faults[rule], f"{rule}: {checked} flops{detail}")
    domains = Counter(re.match(r"flop_([a-z]+)", role).group(1) for _, role, _ in flops)
    report.put("spare flops by domain: " + ", ".join(f"{domain}_clk {count}" for domain, count in sorted(domains.items())))

    # A spare wired into the ECO but missing from the tables breaks the rules of an unused one, and is
    # named once more here.
    if tables:
        unused_faults += [(rule, text) for rule, found in faults.items() for text in found]
        unlisted = {}
        for rule, text in unused_faults:
            name = text.split()[0]
            if name in role_of and name not in in_tables:
                unlisted.setdefault(name, f"{rule}: {text[len(name) + 1:]}")
        report.problems("spare in no table", [f"{name} breaks the rules of an unused spare ({text}), and no table "
                                              f"lists it" for name, text in sorted(unlisted.items())])
        report.verdict(not unlisted, f"spares in no table that keep the rules of unused ones: "
                                     f"{len(role_of) - len(in_tables)}")

    # base contents
    base = list(gates) + [f"diode{index}" for index in range(int(spares["diodes"][0]))]
    base += [f"flop_adc{index}" for index in range(int(spares["adc_flops"][0]))]
    tied = sum(len(library.macros[master].signal_pins("INPUT")) for master in gates.values())
    tied += int(spares["adc_flops"][0])
    base += ["tielo_free", "tiehi_free"] + [f"tielo{index}" for index in range(math.ceil(tied / tie_loads))]
    short = [f"{cluster} lacks {', '.join(role for role in base if role not in roles)}"
             for cluster, roles in sorted(clusters.items()) if any(role not in roles for role in base)]
    report.problems("base contents", short)
    report.verdict(not short, f"base contents in every cluster: {' '.join(base)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
