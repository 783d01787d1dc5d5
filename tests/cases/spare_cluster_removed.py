#!/usr/bin/env python3
"""A copy of a routed DEF without the spare cluster whose loss leaves a site farthest from the others,
or, with --half, without every other cluster, which takes the spare area below its planned share.

usage: spare_cluster_removed.py [--half] SOURCE_DEF TARGET_DEF
"""

import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from lefdef import read_def, write_edited_def  # noqa: E402
from spare_report import cluster_centres, cluster_members, site_distances, spare_settings  # noqa: E402

half = "--half" in sys.argv[1:]
source, target = [argument for argument in sys.argv[1:] if argument != "--half"]
spares, library = spare_settings()
prefix = spares["prefix"][0]
design = read_def(source)
clusters, _ = cluster_members(design, prefix)
centres = cluster_centres(design, library, clusters)
names = list(centres)
if len(names) < 2:
    sys.exit(f"{source} has {len(names)} spare clusters, too few to remove one")

if half:
    chosen_clusters = names[::2]
    distance = 0.0
else:
    # farthest site once each cluster is gone: the second-nearest distance where it was the nearest
    without = np.zeros(len(names), dtype=np.int64)
    for row, xs, y, distance in site_distances(design, library, centres):
        order = np.argsort(distance, axis=1)[:, :2]
        first = np.take_along_axis(distance, order[:, :1], axis=1)[:, 0]
        second = np.take_along_axis(distance, order[:, 1:2], axis=1)[:, 0]
        for index in range(len(names)):
            mine = order[:, 0] == index
            farthest = max(first[~mine].max(initial=0), second[mine].max(initial=0))
            without[index] = max(without[index], farthest)
    chosen = int(without.argmax())
    chosen_clusters = [names[chosen]]
    distance = without[chosen] / 2 / design.units
    if distance <= float(spares["reach"][0]):
        sys.exit(f"no single cluster leaves a site beyond {spares['reach'][0]} um; the worst, {names[chosen]}, "
                 f"leaves {distance:.3f} um")

# The chain closes over the cluster's flops: what each removed Q drove now hangs on the removed flop's
# own scan input, or on that of the flop before it if that one goes too.
removed = {name for cluster in chosen_clusters for name in clusters[cluster].values()}
net_of = {(owner, pin): net for net, connections in design.nets.items() for owner, pin in connections}
scan_in = {name: net_of.get((name, "SCD")) for name in removed}
q_net = {net_of[(name, "Q")]: name for name in removed if (name, "Q") in net_of}
edits = {}
moved = {}
for net, name in q_net.items():
    feed = scan_in[name]
    while feed in q_net:
        feed = scan_in[q_net[feed]]
    if feed is None:
        sys.exit(f"{name} has no scan input net")
    moved.setdefault(feed, []).extend(connection for connection in design.nets[net]
                                      if connection[0] not in removed)
for net, connections in design.nets.items():
    kept = [connection for connection in connections if connection[0] not in removed]
    if net in q_net or any(net.startswith(f"{prefix}{cluster}_") for cluster in chosen_clusters) or not kept:
        edits[net] = None
    elif net in moved or len(kept) != len(connections):
        edits[net] = kept + moved.get(net, [])
write_edited_def(source, target, drop=removed, nets=edits)
print(f"{', '.join(prefix + cluster + '_*' for cluster in chosen_clusters)} removed: {len(removed)} cells, {sum(1 for value in edits.values() if value is None)} "
      f"nets; the farthest site is then {distance:.3f} um from a cluster")
