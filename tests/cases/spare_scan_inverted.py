#!/usr/bin/env python3
"""A copy of a routed DEF in which one spare flop takes its scan input through its cluster's spare inverter,
so that the chain arrives inverted.

usage: spare_scan_inverted.py SOURCE_DEF TARGET_DEF [CLUSTER]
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
usable = sorted(name for name, roles in clusters.items() if "inv0" in roles and "flop_adc0" in roles)
cluster = sys.argv[3] if len(sys.argv) > 3 else (usable[0] if usable else None)
if cluster not in usable:
    sys.exit(f"no spare cluster {cluster or ''} with an inv0 and a flop_adc0 in {source}")

inverter = clusters[cluster]["inv0"]
flop = clusters[cluster]["flop_adc0"]
net_of = {(owner, pin): net for net, connections in design.nets.items() for owner, pin in connections}
chain = net_of.get((flop, "SCD"))
tie = net_of.get((inverter, "A"))
if chain is None or tie is None:
    sys.exit(f"{flop} SCD or {inverter} A is on no net")
if (inverter, "Y") in net_of:
    sys.exit(f"{inverter} Y is already on net {net_of[(inverter, 'Y')]}")

edits = {
    tie: [connection for connection in design.nets[tie] if connection != (inverter, "A")],
    chain: [connection for connection in design.nets[chain] if connection != (flop, "SCD")] + [(inverter, "A")],
    f"{inverter}_y": [(inverter, "Y"), (flop, "SCD")],
}
write_edited_def(source, target, nets=edits)
print(f"{flop} SCD now comes from {chain} through {inverter}")
