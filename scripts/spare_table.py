"""Tables of spare cells used by an ECO: signal, instance, pin and net on each line."""

from dataclasses import dataclass

HEADER = ["signal", "instance", "pin", "net"]


class TableError(Exception):
    pass


@dataclass
class Row:
    signal: str
    instance: str
    pin: str
    net: str
    where: str


def plain(name):
    """A DEF name without its escapes: u_ted.sym_tags\\[0\\] is u_ted.sym_tags[0]."""
    return name.replace("\\", "")


def read_table(path):
    """The rows after the comment lines and the header. A signal may hold spaces, so each line is read from
    the right."""
    rows = []
    header = False
    with open(path, encoding="utf-8") as lines:
        for number, line in enumerate(lines, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            words = text.split()
            if not header:
                if words != HEADER:
                    raise TableError(f"{path}:{number}: '{text}' is not the header '{' '.join(HEADER)}'")
                header = True
                continue
            if len(words) < 4:
                raise TableError(f"{path}:{number}: '{text}' is not 'signal instance pin net'")
            rows.append(Row(" ".join(words[:-3]), *words[-3:], where=f"{path}:{number}"))
    if not header:
        raise TableError(f"{path}: no header '{' '.join(HEADER)}'")
    return rows
