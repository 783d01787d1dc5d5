#!/usr/bin/env python3
"""A copy of a routed DEF with every pin of the spare tables moved onto its net, as an ECO would wire it.
The nets it touches lose their wiring, so the copy stands in for an ECO layout before routing.

usage: eco_rewired.py SOURCE_DEF TARGET_DEF TABLE...
"""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from lefdef import read_def, write_edited_def  # noqa: E402
from spare_table import plain, read_table  # noqa: E402

if len(sys.argv) < 4:
    sys.exit(__doc__)
source, target, tables = sys.argv[1], sys.argv[2], sys.argv[3:]
design = read_def(source)
component_names = {plain(name): name for name in design.components}
net_names = {plain(name): name for name in design.nets}
nets = {name: list(connections) for name, connections in design.nets.items()}
net_of = {connection: name for name, connections in nets.items() for connection in connections}

edited = set()
for table in tables:
    for row in read_table(table):
        owner = component_names.get(row.instance)
        if owner is None:
            sys.exit(f"{row.where}: {row.instance} is not in {source}")
        net = net_names.setdefault(row.net, row.net.replace("[", "\\[").replace("]", "\\]"))
        old = net_of.get((owner, row.pin))
        if old == net:
            continue
        if old is not None:
            nets[old].remove((owner, row.pin))
            edited.add(old)
        nets.setdefault(net, []).append((owner, row.pin))
        net_of[(owner, row.pin)] = net
        edited.add(net)

write_edited_def(source, target, nets={name: nets[name] or None for name in edited})
print(f"{len(edited)} nets rewired from {', '.join(tables)}, written to {target}")
