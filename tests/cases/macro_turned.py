#!/usr/bin/env python3
"""Writes a copy of a placed DEF with ring bank 0 turned by 90 degrees (DEF orientation E) in place,
for the floorplan check's own test: a turned bank must fail it.

usage: macro_turned.py DEF OUT_DEF
"""
import re
import sys

source, target = sys.argv[1:]
text = open(source).read()
pattern = re.compile(r"(- u_ring\.u_bank0\.u_sram RM_IHPSG13_1P_512x32_c2_bm_bist \+ (?:FIXED|FIRM|PLACED) \( \d+ \d+ \) )(\w+)")
text, count = pattern.subn(lambda m: m.group(1) + "E", text)
if count != 1:
    sys.exit(f"{source}: ring bank 0 found {count} times")
open(target, "w").write(text)
print(f"{target}: ring bank 0 turned to E")
