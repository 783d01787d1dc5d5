#!/usr/bin/env python3
"""A copy of a routed DEF in which one spare nand2 drives its cluster's buf0 in place of that input's tie.

usage: spare_gate_loaded.py SOURCE_DEF TARGET_DEF [CLUSTER]
"""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from lefdef import read_def, write_edited_def  # noqa: E402
from spare_report import cluster_members, spare_settings  # noqa: E402

source, target = sys.argv[1], sys.argv[2]
spares, library = spare_settings()
prefix = spares["prefix"][0]
design = read_def(source)
clusters, _ = cluster_members(design, prefix)
usable = sorted(name for name, roles in clusters.items() if "nand2" in roles and "buf0" in roles)
cluster = sys.argv[3] if len(sys.argv) > 3 else (usable[0] if usable else None)
if cluster not in usable:
    sys.exit(f"no spare cluster {cluster or ''} with a nand2 and a buf0 in {source}")

gate = clusters[cluster]["nand2"]
buffer = clusters[cluster]["buf0"]
output = [pin for pin, (direction, _) in library.macros[design.components[gate].master].pins.items()
          if direction == "OUTPUT"][0]
net_of = {(owner, pin): net for net, connections in design.nets.items() for owner, pin in connections}
if (gate, output) in net_of:
    sys.exit(f"{gate} {output} is already on net {net_of[(gate, output)]}")
tie = net_of.get((buffer, "A"))
if tie is None:
    sys.exit(f"{buffer} A is on no net")

edits = {
    tie: [connection for connection in design.nets[tie] if connection != (buffer, "A")],
    f"{gate}_{output.lower()}": [(gate, output), (buffer, "A")],
}
write_edited_def(source, target, nets=edits)
print(f"{gate} {output} now drives {buffer} A, which leaves {tie}")
