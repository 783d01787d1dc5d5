#!/usr/bin/env python3
"""Copy of a netlist whose adc_rst_n bypass mux has its two data arms swapped.

usage: bypass_swapped.py NETLIST_IN NETLIST_OUT
"""

import re
import sys

INSTANCE = r"\u_adc_rst_sync.u_bypass "

text = open(sys.argv[1]).read()
block = re.compile(r"^(\s*\w+\s+" + re.escape(INSTANCE) + r"\s*\()(.*?)(\);)", re.S | re.M)
found = block.search(text)
if not found:
    print(f"FAIL  {INSTANCE.strip()} is not in {sys.argv[1]}")
    sys.exit(1)
pins = found.group(2)
arm0 = re.search(r"\.A0\(([^()]*)\)", pins).group(1)
arm1 = re.search(r"\.A1\(([^()]*)\)", pins).group(1)
pins = pins.replace(f".A0({arm0})", ".A0(@ARM@)").replace(f".A1({arm1})", f".A1({arm0})").replace(".A0(@ARM@)", f".A0({arm1})")
open(sys.argv[2], "w").write(text[:found.start(2)] + pins + text[found.end(2):])
print(f"{INSTANCE.strip()}: A0 {arm1.strip()}, A1 {arm0.strip()}")
