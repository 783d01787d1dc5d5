#!/usr/bin/env python3
"""Mask list of a metal-only ECO: every GDS layer of two layouts of one block, and whether it changed.

usage: mask_list.py --layer-properties LYP [--layer-map MAP] START_GDS ECO_GDS REPORT
"""

import argparse
import re
import sys
import traceback
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict
from pathlib import Path

import klayout.db as db

# A metal-only ECO may change these layers and no other. Their pin and text purposes hold the block's
# ports, which it never changes.
METAL_ONLY = {f"Metal{index}.drawing" for index in range(1, 6)} | {f"Via{index}.drawing" for index in range(1, 5)}
# Cells of the router's wiring, such as the vias it places, hold nothing but these.
ROUTING = re.compile(r"(Metal\d|Via\d|TopMetal\d|TopVia\d)$")
LISTED = 20


class MaskError(Exception):
    pass


def layer_names(properties, layer_map):
    """Name of each (layer, datatype): the KLayout layer properties' 'Metal1.drawing', or the stream map's
    'Metal1' where those have none."""
    names = {}
    if layer_map:
        for line in Path(layer_map).read_text().splitlines():
            words = line.split("#", 1)[0].split()
            if len(words) == 4 and words[2].isdigit() and words[3].isdigit():
                key = (int(words[2]), int(words[3]))
                name = words[1].replace("/PIN", ".text") if words[0] == "NAME" else words[0]
                names.setdefault(key, name)
    root = ElementTree.parse(properties).getroot()
    found = 0
    for entry in root.iter("properties"):
        name = entry.findtext("name") or ""
        source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        if name and source:
            names[(int(source.group(1)), int(source.group(2)))] = name
            found += 1
    if not found:
        raise MaskError(f"{properties} names no layer")
    return names


def base_name(name):
    return name.split(".", 1)[0]


def shape_key(shape):
    """A shape's geometry without its properties, which carry net names and make no mask."""
    if shape.is_box():
        return f"box {shape.box}"
    if shape.is_path():
        return f"path {shape.path}"
    if shape.is_polygon():
        return f"polygon {shape.polygon}"
    if shape.is_simple_polygon():
        return f"polygon {shape.simple_polygon}"
    if shape.is_text():
        return f"text {shape.text}"
    if shape.is_edge():
        return f"edge {shape.edge}"
    if shape.is_edge_pair():
        return f"edge_pair {shape.edge_pair}"
    raise MaskError(f"shape of unknown kind: {shape}")


def instance_key(instance):
    key = f"{instance.cell.name} {instance.cplx_trans if instance.is_complex() else instance.trans}"
    if instance.is_regular_array():
        key += f" array {instance.na}x{instance.nb} a {instance.a} b {instance.b}"
    return key


class Side:
    """One GDS: its layers by (layer, datatype), and the layers that each cell's tree holds."""

    def __init__(self, path, label):
        if not Path(path).is_file():
            raise MaskError(f"no GDS {path}")
        self.path = path
        self.label = label
        self.layout = db.Layout()
        self.layout.read(path)
        tops = self.layout.top_cells()
        if len(tops) != 1:
            raise MaskError(f"{path} has {len(tops)} top cells, not one")
        self.top = tops[0]
        self.index = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.index[(info.layer, info.datatype)] = index
        self.tree_layers = {}
        for cell in self.layout.each_cell():
            self.tree_layers[cell.name] = {key for key, index in self.index.items() if not cell.bbox(index).empty()}

    def cell(self, name):
        return self.layout.cell(name)

    def own_shapes(self, cell, key, boxes=None):
        """Shapes of one layer by their geometry; with boxes, each one's bounding box is kept there too."""
        index = self.index.get(key)
        if index is None:
            return Counter()
        found = Counter()
        for shape in cell.shapes(index).each():
            text = shape_key(shape)
            found[text] += 1
            if boxes is not None:
                boxes[text] = shape.bbox()
        return found

    def instances(self, cell, wanted, boxes=None):
        found = Counter()
        for instance in cell.each_inst():
            if wanted(instance.cell.name):
                text = instance_key(instance)
                found[text] += 1
                if boxes is not None:
                    boxes[text] = instance.bbox()
        return found

    def descendants(self, names):
        found = set()
        for name in names:
            cell = self.cell(name)
            found.add(name)
            found.update(self.layout.cell(index).name for index in cell.called_cells())
        return found


def difference(start, eco):
    return start - eco, eco - start


def compare(arguments, report):
    names = layer_names(arguments.layer_properties, arguments.layer_map)
    start = Side(arguments.start, "start")
    eco = Side(arguments.eco, "ECO")
    if start.top.name != eco.top.name:
        raise MaskError(f"top cells differ: {start.top.name} in the start, {eco.top.name} in the ECO")
    if start.layout.dbu != eco.layout.dbu:
        raise MaskError(f"database units differ: {start.layout.dbu} um in the start, {eco.layout.dbu} um in the ECO")
    dbu = start.layout.dbu
    top = start.top.name
    keys = sorted(set(start.index) | set(eco.index))

    def name_of(key):
        return names.get(key, "no name in the kit")

    def label(key):
        return f"{name_of(key)} {key[0]}/{key[1]}"

    def is_routing(side, cell_name):
        return all(ROUTING.match(base_name(name_of(key))) for key in side.tree_layers[cell_name])

    report.put(f"mask list of {top}")
    report.put(f"start {arguments.start}")
    report.put(f"ECO   {arguments.eco}")

    # library cells and wiring cells under the top
    children = {}
    for side in (start, eco):
        direct = {side.layout.cell(index).name for index in side.top.each_child_cell()}
        wiring = {name for name in direct if is_routing(side, name)}
        children[side.label] = (direct - wiring, wiring)
    library_start, wiring_start = children["start"]
    library_eco, wiring_eco = children["ECO"]
    library = start.descendants(library_start) | eco.descendants(library_eco)
    wiring = wiring_start | wiring_eco

    changed = defaultdict(lambda: {"library": set(), "placed": 0, "removed": 0, "added": 0, "vias": 0, "texts": 0,
                                   "area": 0.0})
    failures = []

    # Library cells: the kit's standard cells and SRAM macros with their subcells, compared cell by cell.
    only = [f"{name} only in the {side.label}" for name in sorted(library)
            for side, other in ((start, eco), (eco, start))
            if side.layout.has_cell(name) and not other.layout.has_cell(name)]
    for name in sorted(library):
        if not (start.layout.has_cell(name) and eco.layout.has_cell(name)):
            continue
        start_cell, eco_cell = start.cell(name), eco.cell(name)
        differing = []
        for key in keys:
            if start.own_shapes(start_cell, key) != eco.own_shapes(eco_cell, key):
                differing.append(key)
                changed[key]["library"].add(name)
        removed, added = difference(start.instances(start_cell, lambda _: True),
                                    eco.instances(eco_cell, lambda _: True))
        if removed or added:
            children_changed = {text.split()[0] for text in removed + added}
            for child in children_changed:
                for key in start.tree_layers.get(child, set()) | eco.tree_layers.get(child, set()):
                    changed[key]["library"].add(name)
            differing.append(f"{len(removed)} of its instances removed, {len(added)} added")
        if differing:
            failures.append(f"{name} differs: " + ", ".join(text if isinstance(text, str) else label(text)
                                                            for text in differing))
    # Verdicts follow the list, so they are held until it is written.
    checks = Report()
    checks.problems("library cell", only + failures)
    checks.verdict(not only and not failures,
                   f"library cells identical: {len(library)} standard cells, SRAM macros and their subcells")

    # placements of library cells in the top
    in_library = library.__contains__
    removed, added = difference(start.instances(start.top, in_library), eco.instances(eco.top, in_library))
    by_master = defaultdict(lambda: ([], []))
    for text in removed.elements():
        by_master[text.split()[0]][0].append(text)
    for text in added.elements():
        by_master[text.split()[0]][1].append(text)
    moves = []
    for master, (gone, new) in sorted(by_master.items()):
        for key in start.tree_layers.get(master, set()) | eco.tree_layers.get(master, set()):
            changed[key]["placed"] += max(len(gone), len(new))
        for before, after in zip(sorted(gone), sorted(new)):
            moves.append(f"{master} at {placement(before, dbu)} in the start is at {placement(after, dbu)} "
                         f"in the ECO")
        moves += [f"{master} at {placement(text, dbu)} in the start only" for text in sorted(gone)[len(new):]]
        moves += [f"{master} at {placement(text, dbu)} in the ECO only" for text in sorted(new)[len(gone):]]
    placed = sum(start.instances(start.top, in_library).values())
    checks.problems("placement", moves)
    checks.verdict(not moves, f"placements of library cells in {top}: {placed} in the start, {len(moves)} differ")

    # The top's own shapes and its wiring cells, compared layer by layer. Vias placed by the router are
    # cells of their own, so a via that changed shows on each layer that the via holds.
    # The XOR is taken only in windows around what differs, since the whole layer takes seconds.
    in_wiring = wiring.__contains__
    start_boxes, eco_boxes = {}, {}
    via_removed, via_added = difference(start.instances(start.top, in_wiring, start_boxes),
                                        eco.instances(eco.top, in_wiring, eco_boxes))
    via_changes = Counter()
    windows = defaultdict(list)
    for texts, boxes in ((via_removed, start_boxes), (via_added, eco_boxes)):
        for text, count in texts.items():
            via = text.split()[0]
            for key in start.tree_layers.get(via, set()) | eco.tree_layers.get(via, set()):
                via_changes[key] += count
                windows[key].append(boxes[text])
    whole_layer = set()
    for name in sorted(wiring_start & wiring_eco):
        for key in keys:
            if start.own_shapes(start.cell(name), key) != eco.own_shapes(eco.cell(name), key):
                via_changes[key] += 1
                whole_layer.add(key)
    top_shapes = 0
    for key in keys:
        start_boxes, eco_boxes = {}, {}
        own = start.own_shapes(start.top, key, start_boxes)
        gone, new = difference(own, eco.own_shapes(eco.top, key, eco_boxes))
        top_shapes += sum(own.values())
        changed[key]["removed"] = sum(gone.values())
        changed[key]["added"] = sum(new.values())
        changed[key]["vias"] = via_changes[key]
        changed[key]["texts"] = sum(count for text, count in (gone + new).items() if text.startswith("text "))
        windows[key] += [start_boxes[text] for text in gone] + [eco_boxes[text] for text in new]
        if gone or new or via_changes[key]:
            window = None if key in whole_layer else windows[key]
            changed[key]["area"] = xor_area(start, eco, key, library_start, library_eco, window) * dbu * dbu

    # the list
    report.put()
    report.put(f"{'gds':<8} {'layer':<24} {'may change':<10}  {'library cells':<14} {'placements':<11} "
               f"{'top shapes and vias':<38} {'result'}")
    failed_layers = []
    changed_layers = []
    for key in keys:
        entry = changed[key]
        allowed = name_of(key) in METAL_ONLY
        library_text = f"{len(entry['library'])} differ" if entry["library"] else "same"
        placed_text = f"{entry['placed']} moved" if entry["placed"] else "same"
        parts = []
        if entry["removed"] or entry["added"]:
            parts.append(f"-{entry['removed']} +{entry['added']} shapes")
        if entry["vias"]:
            parts.append(f"{entry['vias']} via{'s' if entry['vias'] > 1 else ''}")
        top_text = ", ".join(parts + [f"{entry['area']:.3f} um2"]) if parts else "same"
        # Shapes cut otherwise over the same area make the same mask.
        differs = entry["library"] or entry["placed"] or entry["area"] > 0 or entry["texts"] > 0
        result = "same" if not differs else ("changed" if allowed else "FAIL")
        if differs:
            (changed_layers if allowed else failed_layers).append(key)
        report.put(f"{key[0]:>3}/{key[1]:<4} {name_of(key):<24} {'yes' if allowed else 'no':<10}  "
                   f"{library_text:<14} {placed_text:<11} {top_text:<38} {result}")
    report.put()
    report.put(f"compared: {len(library)} library cells, {placed} placements, {len(wiring)} wiring cells, "
               f"{top_shapes} shapes of {top} itself")
    report.put("top shapes and vias: the top's own shapes in the start only (-) and in the ECO only (+), via "
               "placements that differ, and the area of the layer's XOR in um2; a layer whose XOR is empty and "
               "whose texts are the same makes the same mask")

    report.lines += checks.lines
    report.failed += checks.failed
    for key in failed_layers:
        entry = changed[key]
        causes = []
        if entry["library"]:
            causes.append(f"in library cells {', '.join(sorted(entry['library'])[:3])}"
                          f"{' and more' if len(entry['library']) > 3 else ''}")
        if entry["placed"]:
            causes.append(f"{entry['placed']} library cell{'s' if entry['placed'] > 1 else ''} placed otherwise")
        if entry["area"] > 0 or entry["texts"]:
            texts = f", {entry['texts']} texts" if entry["texts"] else ""
            causes.append(f"in {top}'s own shapes and vias, {entry['area']:.3f} um2{texts}")
        report.verdict(False, f"layer {label(key)} changed, which a metal-only ECO must leave as it was "
                              f"({'; '.join(causes)})")
    report.verdict(not failed_layers,
                   f"only the drawing layers of Metal1 to Metal5 and Via1 to Via4 changed: "
                   f"{', '.join(label(key) for key in changed_layers) or 'none'}"
                   f"{f'; {len(failed_layers)} other layers changed too' if failed_layers else ''}")


def placement(text, dbu):
    """'cell trans ...' of an instance key as '(x, y) orientation' in um."""
    words = text.split()
    try:
        x, y = (int(value) * dbu for value in words[2].split(","))
    except ValueError:
        return " ".join(words[1:])
    rest = " ".join(words[3:])
    return f"({x:.3f}, {y:.3f}) {words[1]}{' ' + rest if rest else ''}"


def xor_area(start, eco, key, library_start, library_eco, window=None):
    """Area of the XOR of one layer over the top's own shapes and its wiring cells, inside the window's
    boxes where one is given."""
    if window is not None:
        window = db.Region(window).merged()
    regions = []
    for side, library in ((start, library_start), (eco, library_eco)):
        index = side.index.get(key)
        if index is None:
            regions.append(db.Region())
            continue
        shapes = side.layout.begin_shapes(side.top, index)
        shapes.unselect_cells([side.cell(name).cell_index() for name in library])
        if window is not None:
            shapes.region = window
        regions.append(db.Region(shapes))
    difference_region = regions[0] ^ regions[1]
    return (difference_region & window if window is not None else difference_region).area()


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


def main():
    parser = argparse.ArgumentParser(description="Mask list of a metal-only ECO")
    parser.add_argument("--layer-properties", required=True, help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument("--layer-map", help="the stream layer map, for layers that the properties leave out")
    parser.add_argument("start")
    parser.add_argument("eco")
    parser.add_argument("report")
    arguments = parser.parse_args()

    report = Report()
    try:
        compare(arguments, report)
    except (OSError, RuntimeError, ElementTree.ParseError, MaskError) as error:
        report.verdict(False, f"mask list not made: {error}")
    except Exception as error:  # noqa: BLE001
        traceback.print_exc()
        report.verdict(False, f"mask list stopped on {type(error).__name__}: {error}")
    report.put(f"mask list: {report.failed} failed" if report.failed else "mask list: all passed")
    text = "\n".join(report.lines) + "\n"
    Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.report).write_text(text)
    print(text, end="")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
