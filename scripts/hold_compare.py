#!/usr/bin/env python3
"""Hold slack of one path report's worst endpoints against the same endpoints in other reports.

usage: hold_compare.py COUNT LABEL=FOLDER LABEL=FOLDER ...
"""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from path_classes import analyse, load  # noqa: E402


def paths_of(folder):
    found = {}
    files = sorted(Path(folder).glob("*.json"))
    if not files:
        print(f"FAIL  no path files in {folder}")
        sys.exit(1)
    for path in files:
        for check in load(path):
            p = analyse(check)
            if p["endpoint"] not in found or p["slack"] < found[p["endpoint"]]["slack"]:
                found[p["endpoint"]] = p
    return found


def main():
    count = int(sys.argv[1])
    runs = [argument.split("=", 1) for argument in sys.argv[2:]]
    tables = {label: paths_of(folder) for label, folder in runs}
    first = tables[runs[0][0]]
    worst = sorted(first.values(), key=lambda p: p["slack"])[:count]
    print("endpoint; then per run: slack / wire / cell / skew (ns)")
    for p in worst:
        print(p["endpoint"])
        for label, _ in runs:
            other = tables[label].get(p["endpoint"])
            if other is None:
                print(f"FAIL  {p['endpoint']} missing in {label}")
                sys.exit(1)
            skew = "n/a" if other["skew"] is None else f"{other['skew']:+.3f}"
            print(f"   {label:<28} {other['slack']:7.3f} / {other['wire']:.3f} / {other['cell']:.3f} / {skew}")
    print("hold compare: done")


if __name__ == "__main__":
    main()
