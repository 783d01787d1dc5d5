"""LEF and DEF reading for the layout checks. Every statement is parsed or raises LayoutError."""

from dataclasses import dataclass, field


class LayoutError(Exception):
    pass


@dataclass
class Macro:
    name: str
    kind: str = ""
    width: float = 0.0
    height: float = 0.0
    pins: dict = field(default_factory=dict)  # name: (direction, use)

    def signal_pins(self, direction):
        return [pin for pin, (pin_direction, use) in self.pins.items()
                if pin_direction == direction and use in ("SIGNAL", "CLOCK", "")]


@dataclass
class Library:
    sites: dict = field(default_factory=dict)  # name: (width, height) in um
    macros: dict = field(default_factory=dict)


@dataclass
class Component:
    name: str
    master: str
    status: str
    x: int
    y: int
    orient: str
    source: str = ""


@dataclass
class Row:
    name: str
    site: str
    x: int
    y: int
    orient: str
    columns: int
    lines: int
    step_x: int
    step_y: int


@dataclass
class Design:
    path: str
    name: str = ""
    units: int = 0
    die: tuple = ()
    rows: list = field(default_factory=list)
    components: dict = field(default_factory=dict)
    pins: dict = field(default_factory=dict)  # port: (net, direction)
    nets: dict = field(default_factory=dict)  # net: [(component or "PIN", pin)]


# LEF

LEF_BLOCKS = {"LAYER", "VIA", "VIARULE", "SPACING", "UNITS", "PROPERTYDEFINITIONS", "NONDEFAULTRULE",
              "BEGINEXT", "SITE", "MACRO", "ARRAY", "IRDROP", "NOISETABLE", "CORRECTIONTABLE"}
LEF_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID",
                  "CLEARANCEMEASURE", "USEMINSPACING", "FIXEDMASK", "MAXVIASTACK"}
# blocks closed by "END <keyword>" rather than "END <name>"
LEF_KEYWORD_BLOCKS = {"SPACING", "UNITS", "PROPERTYDEFINITIONS", "IRDROP", "NOISETABLE", "CORRECTIONTABLE"}


def read_lef(paths, library=None):
    library = library or Library()
    for path in paths:
        with open(path, encoding="utf-8") as source:
            lines = [line.split("#", 1)[0].split() for line in source]
        index = 0
        while index < len(lines):
            words = lines[index]
            where = f"{path}:{index + 1}"
            index += 1
            if not words:
                continue
            keyword = words[0].upper()
            if keyword == "END" and words[1:] == ["LIBRARY"]:
                break
            if keyword in LEF_STATEMENTS:
                continue
            if keyword not in LEF_BLOCKS:
                raise LayoutError(f"{where}: LEF statement '{' '.join(words)}' not understood")
            closing = keyword if keyword in LEF_KEYWORD_BLOCKS else (words[1] if len(words) > 1 else None)
            if closing is None:
                raise LayoutError(f"{where}: {keyword} without a name")
            body = []
            while index < len(lines) and lines[index][:2] != ["END", closing]:
                body.append((index + 1, lines[index]))
                index += 1
            if index == len(lines):
                raise LayoutError(f"{where}: {keyword} {closing} has no END {closing}")
            index += 1
            if keyword == "SITE":
                library.sites[closing] = site_size(path, body)
            elif keyword == "MACRO":
                library.macros[closing] = macro(path, closing, body)
    return library


def site_size(path, body):
    for number, words in body:
        if words[0] == "SIZE":
            return lef_size(f"{path}:{number}", words)
    raise LayoutError(f"{path}: SITE without SIZE")


def lef_size(where, words):
    if len(words) != 5 or words[2] != "BY" or words[4] != ";":
        raise LayoutError(f"{where}: '{' '.join(words)}' is not 'SIZE w BY h ;'")
    try:
        return float(words[1]), float(words[3])
    except ValueError:
        raise LayoutError(f"{where}: '{' '.join(words)}' has a size that is not a number")


def macro(path, name, body):
    found = Macro(name)
    pin = None
    nested = None
    for number, words in body:
        where = f"{path}:{number}"
        if nested:
            if words == ["END"]:
                nested = None
            continue
        if words[0] in ("PORT", "OBS"):
            nested = words[0]
        elif pin is not None:
            if words == ["END", pin]:
                pin = None
            elif words[0] in ("DIRECTION", "USE"):
                if len(words) < 3 or words[-1] != ";":
                    raise LayoutError(f"{where}: '{' '.join(words)}' is not '{words[0]} value ;'")
                direction, use = found.pins[pin]
                found.pins[pin] = (words[1], use) if words[0] == "DIRECTION" else (direction, words[1])
        elif words[0] == "PIN":
            if len(words) != 2:
                raise LayoutError(f"{where}: '{' '.join(words)}' is not 'PIN name'")
            pin = words[1]
            found.pins[pin] = ("", "")
        elif words[0] == "CLASS":
            found.kind = " ".join(word for word in words[1:] if word != ";")
        elif words[0] == "SIZE":
            found.width, found.height = lef_size(where, words)
    if pin is not None or nested:
        raise LayoutError(f"{path}: MACRO {name} ends inside PIN {pin or nested}")
    if not found.kind or found.width <= 0 or found.height <= 0:
        raise LayoutError(f"{path}: MACRO {name} has no CLASS or SIZE")
    return found


# DEF

DEF_SECTIONS = {"COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS", "NONDEFAULTRULES", "BLOCKAGES",
                "REGIONS", "GROUPS", "PROPERTYDEFINITIONS", "FILLS", "STYLES", "PINPROPERTIES",
                "SCANCHAINS", "COMPONENTMASKSHIFT", "SLOTS", "BEGINEXT"}
DEF_HEADER = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS",
              "GCELLGRID", "TECHNOLOGY", "HISTORY", "NAMESCASESENSITIVE"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def statements(path, spans=False):
    """(line, tokens) of each statement without its ';', or (first line, last line, tokens) with spans.
    "END <section>" comes as a statement of its own."""
    words = []
    first = None
    with open(path, encoding="utf-8") as lines:
        for number, line in enumerate(lines, 1):
            if "#" in line:
                line = line.split("#", 1)[0]
            for token in line.split():
                if not words:
                    first = number
                    if token == "END":
                        words = ["END"]
                        continue
                if words == ["END"]:
                    yield (first, number, ["END", token]) if spans else (first, ["END", token])
                    words = []
                    continue
                if token.endswith(";"):
                    if token != ";":
                        words.append(token[:-1])
                    yield (first, number, words) if spans else (first, words)
                    words = []
                else:
                    words.append(token)
    if words:
        raise LayoutError(f"{path}: ends inside the statement at line {first}")


def read_def(path, sections=("COMPONENTS", "PINS", "NETS")):
    """The header, rows and the sections named; the others are read past. Counts must match their sections."""
    design = Design(path)
    section = None
    declared = 0
    held = 0
    finished = set()
    for number, words in statements(path):
        where = f"{path}:{number}"
        if section:
            if words == ["END", section]:
                if held != declared:
                    raise LayoutError(f"{where}: {section} declares {declared} entries, the section holds {held}")
                finished.add(section)
                section = None
                continue
            if words[:1] != ["-"] or len(words) < 2:
                raise LayoutError(f"{where}: '{' '.join(words[:6])}' in {section} does not start '- name'")
            held += 1
            if section in sections:
                read_entry(design, section, where, words)
            continue
        keyword = words[0] if words else ""
        if words == ["END", "DESIGN"]:
            break
        if keyword in DEF_SECTIONS:
            if len(words) != 2 or not words[1].isdigit():
                raise LayoutError(f"{where}: '{' '.join(words)}' is not '{keyword} n'")
            section = keyword
            declared = int(words[1])
            held = 0
        elif keyword in DEF_HEADER:
            read_header(design, where, words)
        else:
            raise LayoutError(f"{where}: DEF statement '{' '.join(words[:6])}' not understood")
    else:
        raise LayoutError(f"{path}: no END DESIGN")
    if section:
        raise LayoutError(f"{path}: {section} has no END {section}")
    for wanted in sections:
        if wanted not in finished:
            raise LayoutError(f"{path}: no {wanted} section")
    if not design.units or not design.die:
        raise LayoutError(f"{path}: no UNITS or DIEAREA")
    return design


def integers(where, words):
    try:
        return [int(word) for word in words]
    except ValueError:
        raise LayoutError(f"{where}: '{' '.join(words)}' holds a value that is not an integer")


def read_header(design, where, words):
    keyword = words[0]
    if keyword == "DESIGN":
        design.name = words[1]
    elif keyword == "UNITS":
        if words[1:3] != ["DISTANCE", "MICRONS"] or len(words) != 4:
            raise LayoutError(f"{where}: '{' '.join(words)}' is not 'UNITS DISTANCE MICRONS n'")
        design.units = integers(where, words[3:])[0]
    elif keyword == "DIEAREA":
        values = integers(where, [word for word in words[1:] if word not in "()"])
        if len(values) != 4:
            raise LayoutError(f"{where}: DIEAREA '{' '.join(words)}' is not a rectangle")
        design.die = tuple(values)
    elif keyword == "ROW":
        # ROW name site x y orient [DO n BY m [STEP sx sy]]
        if len(words) not in (6, 10, 13) or words[5] not in ORIENTATIONS:
            raise LayoutError(f"{where}: '{' '.join(words)}' is not a ROW statement")
        x, y = integers(where, words[3:5])
        columns = lines = 1
        step_x = step_y = 0
        if len(words) > 6:
            if words[6] != "DO" or words[8] != "BY":
                raise LayoutError(f"{where}: '{' '.join(words)}' is not a ROW statement")
            columns, lines = integers(where, [words[7], words[9]])
        if len(words) == 13:
            if words[10] != "STEP":
                raise LayoutError(f"{where}: '{' '.join(words)}' is not a ROW statement")
            step_x, step_y = integers(where, words[11:13])
        design.rows.append(Row(words[1], words[2], x, y, words[5], columns, lines, step_x, step_y))


def options(words, start):
    """'+ KEY args...' groups of a statement from index start on."""
    groups = []
    for word in words[start:]:
        if word == "+":
            groups.append([])
        elif not groups:
            return None
        else:
            groups[-1].append(word)
    return groups


def read_entry(design, section, where, words):
    name = words[1]
    if section == "COMPONENTS":
        if name in design.components:
            raise LayoutError(f"{where}: component {name} given twice")
        if len(words) < 3:
            raise LayoutError(f"{where}: component {name} without a master")
        groups = options(words, 3)
        if groups is None:
            raise LayoutError(f"{where}: component {name}: '{' '.join(words[3:8])}' is no '+ option'")
        component = Component(name, words[2], "UNPLACED", 0, 0, "N")
        for group in groups:
            key = group[0] if group else ""
            if key in ("PLACED", "FIXED", "COVER"):
                if len(group) != 6 or group[1] != "(" or group[4] != ")" or group[5] not in ORIENTATIONS:
                    raise LayoutError(f"{where}: component {name}: '+ {' '.join(group)}' is not a placement")
                component.status = key
                component.x, component.y = integers(where, group[2:4])
                component.orient = group[5]
            elif key == "SOURCE" and len(group) == 2:
                component.source = group[1]
            elif key == "UNPLACED" and len(group) == 1:
                component.status = key
            elif key not in ("WEIGHT", "REGION", "HALO", "ROUTEHALO", "PROPERTY", "EEQMASTER", "MASKSHIFT"):
                raise LayoutError(f"{where}: component {name}: option '+ {' '.join(group)}' not understood")
        design.components[name] = component
    elif section == "PINS":
        groups = options(words, 2)
        if groups is None:
            raise LayoutError(f"{where}: pin {name}: '{' '.join(words[2:6])}' is no '+ option'")
        net = direction = None
        for group in groups:
            if group[:1] == ["NET"] and len(group) == 2:
                net = group[1]
            elif group[:1] == ["DIRECTION"] and len(group) == 2:
                direction = group[1]
        if net is None or direction is None:
            raise LayoutError(f"{where}: pin {name} has no NET or DIRECTION")
        design.pins[name] = (net, direction)
    elif section == "NETS":
        if name in design.nets:
            raise LayoutError(f"{where}: net {name} given twice")
        connections = []
        index = 2
        while index < len(words) and words[index] in ("(", "MUSTJOIN"):
            if words[index] == "MUSTJOIN":
                index += 1
            if index + 3 >= len(words):
                raise LayoutError(f"{where}: net {name} ends inside a connection")
            connections.append((words[index + 1], words[index + 2]))
            index += 3
            while index < len(words) and words[index] != ")":
                if words[index] not in ("+", "SYNTHESIZED"):
                    raise LayoutError(f"{where}: net {name}: connection ( {' '.join(connections[-1])} "
                                      f"{words[index]} ... ) not understood")
                index += 1
            if index == len(words):
                raise LayoutError(f"{where}: net {name} ends inside a connection")
            index += 1
        if index < len(words) and words[index] != "+":
            raise LayoutError(f"{where}: net {name}: '{' '.join(words[index:index + 4])}' is neither a connection "
                              f"nor an option")
        design.nets[name] = connections


def size_in_dbu(design, library, component):
    """Width and height of a placed component in database units, turned with its orientation."""
    master = library.macros.get(component.master)
    if master is None:
        raise LayoutError(f"{design.path}: component {component.name}: master {component.master} is in no LEF")
    width = round(master.width * design.units)
    height = round(master.height * design.units)
    if component.orient in ("E", "W", "FE", "FW"):
        return height, width
    return width, height


def write_edited_def(path, target, drop=(), nets=None):
    """A copy of a DEF without the components in drop, with each net in nets given the connections
    listed there (None removes the net). An edited net keeps no wiring, and a net not yet in the DEF is added."""
    nets = dict(nets or {})
    drop = set(drop)
    with open(path, encoding="utf-8") as source:
        lines = source.readlines()
    output = []
    copied = 0
    section = None
    for first, last, words in statements(path, spans=True):
        output.extend(lines[copied:first - 1])
        copied = last
        if section is None:
            if words[:1] in (["COMPONENTS"], ["NETS"]):
                section = words[0]
                header = len(output)
                held = 0
                output.append(None)
            else:
                output.extend(lines[first - 1:last])
            continue
        if words == ["END", section]:
            if section == "NETS":
                added = [net_text(name, connections) for name, connections in nets.items() if connections is not None]
                output.extend(added)
                held += len(added)
            output[header] = f"{section} {held} ;\n"
            output.extend(lines[first - 1:last])
            section = None
            continue
        name = words[1]
        if section == "COMPONENTS" and name in drop:
            continue
        if section == "NETS" and name in nets:
            connections = nets.pop(name)
            if connections is not None:
                output.append(net_text(name, connections))
                held += 1
            continue
        output.extend(lines[first - 1:last])
        held += 1
    output.extend(lines[copied:])
    with open(target, "w", encoding="utf-8") as result:
        result.writelines(output)


def net_text(name, connections):
    pins = " ".join(f"( {owner} {pin} )" for owner, pin in connections)
    return f"    - {name} {pins} + USE SIGNAL ;\n"
