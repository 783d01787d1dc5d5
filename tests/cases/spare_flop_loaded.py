#!/usr/bin/env python3
"""A copy of a routed DEF in which one spare flop's Q also drives its cluster's buf0 in place of that input's tie.

usage: spare_flop_loaded.py SOURCE_DEF TARGET_DEF [CLUSTER]
"""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from lefdef import read_def, write_edited_def  # noqa: E402
from spare_report import cluster_members, spare_settings  # noqa: E402

source, target = sys.argv[1], sys.argv[2]
spares, _ = spare_settings()
prefix = spares["prefix"][0]
design = read_def(source)
clusters, _ = cluster_members(design, prefix)
usable = sorted(name for name, roles in clusters.items() if "flop_adc0" in roles and "buf0" in roles)
cluster = sys.argv[3] if len(sys.argv) > 3 else (usable[0] if usable else None)
if cluster not in usable:
    sys.exit(f"no spare cluster {cluster or ''} with a flop_adc0 and a buf0 in {source}")

flop = clusters[cluster]["flop_adc0"]
buffer = clusters[cluster]["buf0"]
net_of = {(owner, pin): net for net, connections in design.nets.items() for owner, pin in connections}
chain = net_of.get((flop, "Q"))
tie = net_of.get((buffer, "A"))
if chain is None or tie is None:
    sys.exit(f"{flop} Q or {buffer} A is on no net")

edits = {
    tie: [connection for connection in design.nets[tie] if connection != (buffer, "A")],
    chain: design.nets[chain] + [(buffer, "A")],
}
write_edited_def(source, target, nets=edits)
print(f"{flop} Q on {chain} now drives {buffer} A as well, which leaves {tie}")
