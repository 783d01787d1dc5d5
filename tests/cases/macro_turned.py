#!/usr/bin/env python3
"""Writes a copy of a placed DEF with one ring macro turned by 90 degrees (DEF orientation E) in place,
for the floorplan check's own test: a turned macro must fail it.

usage: macro_turned.py DEF OUT_DEF INSTANCE
"""
import re
import sys

source, target, instance = sys.argv[1:]
text = open(source).read()
pattern = re.compile(r"(- " + re.escape(instance) + r" RM_IHPSG13_1P_\w+ \+ (?:FIXED|FIRM|PLACED) \( \d+ \d+ \) )(\w+)")
text, count = pattern.subn(lambda m: m.group(1) + "E", text)
if count != 1:
    sys.exit(f"{source}: ring macro {instance} found {count} times")
open(target, "w").write(text)
print(f"{target}: {instance} turned to E")
