#!/usr/bin/env python3
"""Hand-off GDS read back against the routed DEF it was streamed from.

usage: check_gds.py GDS DEF TOP
"""

import sys
from collections import Counter

import klayout.db as db

SRAM_PREFIX = "RM_IHPSG13"
TOLERANCE = 0.01  # um


class DefError(Exception):
    pass


class Checks:
    def __init__(self):
        self.failed = 0

    def verdict(self, ok, message):
        print(("ok    " if ok else "FAIL  ") + message)
        if not ok:
            self.failed += 1


def statements(path):
    """The statements of a DEF file up to END COMPONENTS, each a list of tokens without its ';'.
    "END <section>", which has no ';', comes as a statement of its own."""
    words = []
    with open(path, encoding="utf-8") as lines:
        for line in lines:
            for token in line.split("#", 1)[0].split():
                if not words and token == "END":
                    words = ["END"]
                    continue
                if words == ["END"]:
                    yield ["END", token]
                    if token == "COMPONENTS":
                        return
                    words = []
                    continue
                if token.endswith(";"):
                    if token != ";":
                        words.append(token[:-1])
                    yield words
                    words = []
                else:
                    words.append(token)
    if words:
        raise DefError(f"{path}: ends inside a statement")


def read_def(path):
    """Design name, database units per um, DIEAREA in um (x1, y1, x2, y2) and the masters of COMPONENTS."""
    design = units = die = None
    masters = Counter()
    declared = None
    in_components = complete = False
    for words in statements(path):
        if in_components:
            if words == ["END", "COMPONENTS"]:
                complete = True
                break
            if len(words) < 3 or words[0] != "-":
                raise DefError(f"{path}: component statement '{' '.join(words[:4])} ...' is not '- name master ...'")
            masters[words[2]] += 1
        elif words[:1] == ["DESIGN"] and len(words) == 2:
            design = words[1]
        elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            if len(words) != 4 or not words[3].isdigit() or int(words[3]) == 0:
                raise DefError(f"{path}: UNITS statement '{' '.join(words)}' is not 'UNITS DISTANCE MICRONS n'")
            units = int(words[3])
        elif words[:1] == ["DIEAREA"]:
            numbers = [word for word in words[1:] if word not in ("(", ")")]
            try:
                values = [int(number) for number in numbers]
            except ValueError:
                raise DefError(f"{path}: DIEAREA '{' '.join(words)}' has a coordinate that is not an integer")
            if len(values) < 4 or len(values) % 2:
                raise DefError(f"{path}: DIEAREA '{' '.join(words)}' has not two or more points")
            xs, ys = values[0::2], values[1::2]
            die = (min(xs), min(ys), max(xs), max(ys))
        elif words[:1] == ["COMPONENTS"]:
            if len(words) != 2 or not words[1].isdigit():
                raise DefError(f"{path}: '{' '.join(words)}' is not 'COMPONENTS n'")
            declared = int(words[1])
            in_components = True
    if units is None:
        raise DefError(f"{path}: no UNITS DISTANCE MICRONS")
    if die is None:
        raise DefError(f"{path}: no DIEAREA")
    if declared is None or not complete:
        raise DefError(f"{path}: no complete COMPONENTS section")
    if sum(masters.values()) != declared:
        raise DefError(f"{path}: COMPONENTS declares {declared} components, the section holds {sum(masters.values())}")
    return design, units, tuple(value / units for value in die), masters


def lacks_layout(layout, name):
    """Why the GDS has no layout for this cell name: "no cell", "empty cell", or None if it has shapes
    in the cell or below it."""
    if not layout.has_cell(name):
        return "no cell"
    if layout.cell(layout.cell_by_name(name)).bbox().empty():
        return "empty cell"
    return None


def main():
    if len(sys.argv) != 4:
        print("usage: check_gds.py GDS DEF TOP")
        return 1
    gds, def_file, top_name = sys.argv[1:]
    checks = Checks()

    try:
        design, units, die, masters = read_def(def_file)
    except (OSError, UnicodeDecodeError, DefError) as error:
        checks.verdict(False, f"DEF not read: {error}")
        design = die = masters = None
    if design is not None:
        checks.verdict(design == top_name, f"DEF DESIGN {design}, expected top cell {top_name}")

    layout = db.Layout()
    try:
        layout.read(gds)
    except (OSError, RuntimeError) as error:
        checks.verdict(False, f"GDS {gds} not read: {error}")
        layout = None

    top = None
    if layout is not None:
        tops = [cell.name for cell in layout.top_cells()]
        one = len(tops) == 1 and tops[0] == top_name
        checks.verdict(one, f"one top cell in the GDS, {top_name}" if one else
                       f"{len(tops)} top cells in the GDS: {', '.join(tops[:5]) or 'none'}"
                       f"{' ...' if len(tops) > 5 else ''}; expected {top_name} alone")
        if one:
            top = layout.top_cell()

    if top is not None and die is not None:
        box = top.dbbox()
        found = (box.left, box.bottom, box.right, box.top)
        same = not box.empty() and all(abs(a - b) <= TOLERANCE for a, b in zip(found, die))
        text = lambda corners: "({:.3f}, {:.3f}) ({:.3f}, {:.3f})".format(*corners)
        checks.verdict(same, f"top cell box {text(found) if not box.empty() else 'empty'}, "
                             f"DEF DIEAREA {text(die)} um")

    if layout is not None and masters is not None:
        srams = sorted(master for master in masters if master.startswith(SRAM_PREFIX))
        standard = sorted(master for master in masters if not master.startswith(SRAM_PREFIX))
        if not srams:
            checks.verdict(False, f"no SRAM master ({SRAM_PREFIX}...) placed in {def_file}")
        for master in srams:
            reason = lacks_layout(layout, master)
            checks.verdict(reason is None, f"SRAM master {master}: " +
                           (f"{reason} in the GDS" if reason else "cell with layout in the GDS"))
        missing = [f"{master} ({lacks_layout(layout, master)})" for master in standard
                   if lacks_layout(layout, master)]
        listing = ", ".join(missing[:10]) + (f" and {len(missing) - 10} more" if len(missing) > 10 else "")
        checks.verdict(standard and not missing,
                       f"{len(standard)} standard-cell masters of the DEF, all cells with layout in the GDS"
                       if standard and not missing else
                       f"standard-cell masters without layout in the GDS: {listing or 'none in the DEF'}")
        if top is not None:
            placed = Counter()
            for instance in top.each_inst():
                placed[instance.cell.name] += instance.cell_inst.size()
            for master in srams:
                checks.verdict(placed[master] == masters[master],
                               f"SRAM master {master}: {placed[master]} instances in {top.name}, "
                               f"{masters[master]} in the DEF")

    if checks.failed:
        print(f"gds check: {checks.failed} failed")
        return 1
    print("gds check: all passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
