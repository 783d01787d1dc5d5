#!/usr/bin/env python3
"""Read time of the ring macros against adc_clk's period, for one sign-off configuration."""

import argparse
import json
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

CORNER = "slow_1p08V_125C"
LATE_DERATE = 1.05
# The ring is the only single-port memory of every layout, so its master is found by that prefix.
ONE_PORT = "RM_IHPSG13_1P_"

MACRO_LINE = re.compile(
    r"^macro (\S+) delay ([\d.]+) pin (\S+) edge (rise|fall) slew ([\d.]+) load ([\d.]+) bits (\d+)$")
END_LINE = re.compile(r"^measured (\d+) macros of (\S+)$")


def fail(name, message):
    print(f"FAIL  {message}")
    print(f"read time {name}: FAIL, the check could not run")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config", type=Path)
    parser.add_argument("--root", type=Path, default=Path("build"),
                        help="folder that holds the layout folders named in the configuration")
    parser.add_argument("--flow-dir", type=Path)
    parser.add_argument("--views-dir", type=Path)
    parser.add_argument("--period", type=float, help="judge against this period in ns, not the limits' own")
    parser.add_argument("--out", type=Path, default=Path("build/read_time"))
    args = parser.parse_args()
    name = args.config.stem

    # configuration and limits
    if not args.config.is_file():
        fail(name, f"no configuration {args.config}")
    try:
        config = tomllib.loads(args.config.read_text())
        limits = tomllib.loads(Path(config["include"]).read_text())
        design = json.loads(Path(config["design"]).read_text())
        clock = next(c for c in limits["timing"]["clock"] if c["name"] == "adc_clk")
        limits_period = float(clock["period_ns"])
        uncertainty = max(float(value) for value in clock["uncertainty_ns"])
        sdc = next(m["sdc"] for m in config["mode"] if m["name"] == "func")
        masters = [m["name"] for m in config["macro"]]
        layout_def = config["files"]["def"]
        for key, value in config.get("vars", {}).items():
            layout_def = layout_def.replace(f"${key}", value)
        if "$" in layout_def:
            raise ValueError(f"layout path {layout_def} names a variable that the configuration lacks")
        layout_def = Path(layout_def)
    except (OSError, KeyError, StopIteration, ValueError, tomllib.TOMLDecodeError) as error:
        fail(name, f"cannot read {args.config} and its limits: {error!r}")
    period = args.period if args.period is not None else limits_period

    ring_masters = [master for master in masters if master.startswith(ONE_PORT)]
    if len(ring_masters) != 1:
        fail(name, f"one single-port ring master expected among the macros {masters}, found {ring_masters}")
    ring_master = ring_masters[0]

    # layout folders
    flow_name = layout_def.parent.name
    if not flow_name.startswith("flow"):
        fail(name, f"layout folder {layout_def.parent} is not named flow*")
    flow_dir = args.flow_dir or args.root / flow_name
    views_dir = args.views_dir or args.root / ("views" + flow_name[len("flow"):])
    netlist = flow_dir / layout_def.with_suffix(".v").name
    spef = views_dir / f"{design['top']}_{CORNER}.spef"
    for file in [netlist, spef, *map(Path, sdc)]:
        if not file.is_file():
            fail(name, f"missing input {file}")

    print(f"read time {name}: netlist {netlist}, parasitics {spef}, constraints {' '.join(sdc)}")
    source = "given" if args.period is not None else "from the limits"
    print(f"ring master {ring_master}, adc_clk period {period:.3f} ns ({source}), "
          f"setup uncertainty {uncertainty:.3f} ns, late derate {LATE_DERATE:.2f}")

    # measure
    args.out.mkdir(parents=True, exist_ok=True)
    log = args.out / f"{name}.log"
    environment = dict(os.environ, READ_NETLIST=str(netlist), READ_SPEF=str(spef), READ_SDC=" ".join(sdc),
                       READ_MACROS=" ".join(masters), READ_RING_MASTER=ring_master)
    with open(log, "w") as output:
        status = subprocess.run(["sta", "-no_splash", "-exit", "scripts/read_time.tcl"], env=environment,
                                stdout=output, stderr=subprocess.STDOUT).returncode

    macros = []
    counted = None
    for line in log.read_text().splitlines():
        if line.startswith("FAIL"):
            print(line)
        elif line.startswith("macro "):
            match = MACRO_LINE.match(line)
            if not match:
                fail(name, f"unparsed line in {log}: {line}")
            instance, delay, pin, edge, slew, load, bits = match.groups()
            macros.append((instance, float(delay), pin, edge, float(slew), float(load), int(bits)))
        elif END_LINE.match(line):
            counted, master = END_LINE.match(line).groups()
            if master != ring_master:
                fail(name, f"measured {master}, not {ring_master}")
    if status != 0 or counted is None:
        fail(name, f"timing stopped with status {status}, see {log}")
    if not macros or int(counted) != len(macros):
        fail(name, f"{len(macros)} macros reported, {counted} counted, see {log}")

    # judge
    rows = []
    for instance, delay, pin, edge, slew, load, bits in macros:
        read = LATE_DERATE * delay + uncertainty
        margin = period - read
        verdict = "PASS" if margin >= 0 else "FAIL"
        print(f"{verdict}  {instance}  delay {delay:.3f} ns ({pin} {edge}, worst of {bits} bits)  "
              f"A_CLK slew {slew:.3f} ns  load {load:.1f} fF  read {read:.3f} ns  margin {margin:+.3f} ns")
        rows.append((instance, f"{delay:.3f}", f"{pin} {edge}", f"{slew:.3f}", f"{load:.1f}", f"{read:.3f}",
                     f"{margin:+.3f}", verdict))

    worst = min(rows, key=lambda row: float(row[6]))
    passed = all(row[7] == "PASS" for row in rows)
    verdict = "PASS" if passed else "FAIL"

    header = ("macro", "delay_ns", "worst bit", "slew_ns", "load_ff", "read_ns", "margin_ns", "verdict")
    widths = [max(len(row[i]) for row in [header, *rows]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [f"{name}: {ring_master} at {CORNER}, adc_clk {period:.3f} ns, "
             f"read = {LATE_DERATE:.2f} x delay + {uncertainty:.3f} ns", "", rule,
             "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    table = args.out / f"{name}.txt"
    table.write_text("\n".join(lines) + "\n")

    print(f"read time {name}: {verdict}, {len(rows)} ring macros, worst margin {worst[6]} ns at {worst[0]} "
          f"against {period:.3f} ns; table {table}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
