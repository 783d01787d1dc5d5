#!/usr/bin/env python3
"""Worst paths of scripts/path_report.tcl, grouped by where they start and end.

usage: path_classes.py FOLDER [--count N] [--crossings] [--only FILE]
"""

import json
import re
import sys
from pathlib import Path

UNITS = {
    "u_afe": "AFE capture",
    "u_eq": "equalizer",
    "u_ring": "sample ring",
    "u_interp": "interpolator",
    "u_loop": "timing loop",
    "u_asc": "asymmetry comp.",
    "u_slicer": "slicer",
    "u_fifo": "bit FIFO",
    "u_regring": "register ring",
    "u_servo": "servo out",
    "u_adc_rst_sync": "adc reset sync",
    "u_dec_rst_sync": "dec reset sync",
    "u_ring_rst_sync": "ring reset sync",
}


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def load(path):
    text = path.read_text()
    start = text.find("{")
    if start < 0:
        fail(f"{path}: no JSON")
    try:
        return json.loads(text[start:])["checks"]
    except (ValueError, KeyError) as error:
        fail(f"{path}: {error}")


def place(point):
    """Where a path starts or ends: (unit, what) from its pin and cell."""
    pin = point["pin"]
    instance = point.get("instance", "")
    cell = point.get("cell", "")
    if instance == "":
        return "port", re.sub(r"\[\d+\]$", "", pin)
    top = instance.split(".")[0]
    unit = UNITS.get(top, top)
    if top.startswith("clockgate$"):
        unit = "inferred clock gates"
    sub = instance.split(".")[1] if "." in instance else ""
    if sub.startswith("u_") and not sub.startswith("u_cell"):
        unit = f"{unit}/{sub[2:]}"
    terminal = pin.rsplit("/", 1)[-1]
    if cell.startswith("RM_IHPSG13"):
        return unit, "SRAM " + re.sub(r"_?\d+$", "", re.sub(r"\[\d+\]$", "", terminal))
    kind = {"D": "D", "SCD": "scan in", "RESET_B": "reset", "SCE": "scan enable", "Q": "Q",
            "GATE": "clock-gate enable"}.get(terminal, terminal)
    return unit, kind


def domain(clock_path):
    """The functional domain whose clock mux a clock path passes, for the scan clock."""
    for point in clock_path or []:
        found = re.match(r"u_(adc|dec|ring)_clk_mux", point.get("instance", ""))
        if found:
            return found.group(1)
    return "-"


def analyse(check):
    source = check["source_path"]
    if not source:
        raise ValueError("empty data path")
    launch_clock = check.get("source_clock_path") or []
    target = check.get("target_clock_path") or []
    capture = target[-1]["arrival"] if target else None
    # A register or an SRAM starts on its clock pin, whose arrival is the launch latency; the data path
    # then begins at its output, and clock to output counts as cell delay. A port starts at its own
    # arrival (the input delay) and has no launch latency of its own.
    starts_on_port = source[0].get("instance", "") == ""
    launch = None if starts_on_port or not launch_clock else launch_clock[-1]["arrival"]
    cell = wire = 0.0
    depth = 0
    if launch is not None:
        cell += source[0]["arrival"] - launch
    for before, after in zip(source, source[1:]):
        step = after["arrival"] - before["arrival"]
        if after.get("instance", "") and after.get("instance", "") == before.get("instance", ""):
            cell += step
            depth += 1
        else:
            wire += step
    return {
        "slack": check["slack"] * 1e9,
        "start": place(source[0]),
        "end": place(source[-1]),
        "from_clock": check.get("source_clock") or "none",
        "to_clock": check.get("target_clock") or "none",
        "group": check.get("path_group", ""),
        "depth": depth,
        "cell": cell * 1e9,
        "wire": wire * 1e9,
        "skew": None if launch is None or capture is None else (capture - launch) * 1e9,
        "startpoint": check["startpoint"],
        "endpoint": check["endpoint"],
        "domains": ("port" if starts_on_port else domain(launch_clock)) + ">"
                   + ("port" if source[-1].get("instance", "") == "" else domain(target)),
    }


def skew_text(value):
    return "   n/a" if value is None else f"{value:+.3f}"


def name(where):
    unit, kind = where
    return f"{unit} ({kind})" if unit != "port" else f"port {kind}"


def main():
    if len(sys.argv) < 2:
        fail("usage: path_classes.py FOLDER [--count N]")
    folder = Path(sys.argv[1])
    count = int(sys.argv[sys.argv.index("--count") + 1]) if "--count" in sys.argv else 10
    crossings = "--crossings" in sys.argv
    files = sorted(folder.glob("*.json"))
    if "--only" in sys.argv:
        files = [path for path in files if path.name == sys.argv[sys.argv.index("--only") + 1]]
    if not files:
        fail(f"no path files in {folder}")
    for path in files:
        mode, corner, delay, clock = re.match(r"(\w+?)_((?:slow|typ|fast)_\w+?_\w+?)_(max|min)_(\w+)\.json", path.name).groups()
        checks = load(path)
        try:
            paths = sorted((analyse(check) for check in checks), key=lambda p: p["slack"])[:count]
        except (KeyError, ValueError, IndexError) as error:
            fail(f"{path}: {error}")
        check = "setup" if delay == "max" else "hold"
        if crossings:
            paths = [p for p in paths if "port" not in p["domains"] and "-" not in p["domains"]
                     and p["domains"].split(">")[0] != p["domains"].split(">")[1]]
            print(f"== {mode} {corner} {check} {clock}: {len(paths)} crossings between domains among the "
                  f"{min(count, len(checks))} worst endpoints")
        else:
            print(f"== {mode} {corner} {check} {clock}: {len(paths)} worst endpoints")
        if not paths:
            print("   (no constrained path)")
            continue
        for p in paths if not crossings else []:
            print(f"   {p['slack']:7.3f}  {p['from_clock']:>8} -> {p['to_clock']:<8} {p['domains']:<9} depth {p['depth']:2d}  "
                  f"cell {p['cell']:.3f} wire {p['wire']:.3f} skew {skew_text(p['skew'])}  "
                  f"{p['startpoint']} -> {p['endpoint']}")
        classes = {}
        for p in paths:
            key = (name(p["start"]), name(p["end"]), p["from_clock"], p["to_clock"], p["domains"])
            classes.setdefault(key, []).append(p)
        print("   class: start -> end [launch -> capture clock, trees]: paths, worst slack, depth, cell/wire/skew (worst path),"
              " shares of arrival")
        for key, members in sorted(classes.items(), key=lambda item: min(p["slack"] for p in item[1])):
            worst = min(members, key=lambda p: p["slack"])
            depths = sorted(p["depth"] for p in members)
            arrival = worst["cell"] + worst["wire"]
            share = (lambda v: 100.0 * v / arrival) if arrival > 0 else (lambda v: 0.0)
            print(f"   * {key[0]} -> {key[1]} [{key[2]} -> {key[3]}, {key[4]}]: {len(members)}, {worst['slack']:.3f} ns, "
                  f"depth {depths[0]}-{depths[-1]}, {worst['cell']:.3f}/{worst['wire']:.3f}/{skew_text(worst['skew'])} ns, "
                  f"cell {share(worst['cell']):.0f}% wire {share(worst['wire']):.0f}%")
    print("path classes: done")


if __name__ == "__main__":
    main()
