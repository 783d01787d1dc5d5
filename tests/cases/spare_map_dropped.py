#!/usr/bin/env python3
"""A copy of a spare table without the rows of one spare cell that it uses.

usage: spare_map_dropped.py SOURCE_TABLE TARGET_TABLE [INSTANCE]
"""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from spare_table import read_table  # noqa: E402

source, target = sys.argv[1], sys.argv[2]
spares = [row.instance for row in read_table(source) if row.instance.startswith("spare_")]
if not spares:
    sys.exit(f"{source} names no spare cell")
instance = sys.argv[3] if len(sys.argv) > 3 else spares[0]
if instance not in spares:
    sys.exit(f"{source} has no row of {instance}")

kept = []
dropped = 0
header = False
for line in Path(source).read_text().splitlines(keepends=True):
    words = line.split()
    if header and words[-3:-2] == [instance]:
        dropped += 1
        continue
    header = header or words == ["signal", "instance", "pin", "net"]
    kept.append(line)
Path(target).write_text("".join(kept))
print(f"{dropped} rows of {instance} dropped from {source}, written to {target}")
