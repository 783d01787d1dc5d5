#!/usr/bin/env python3
"""Picture of a trial global route's congestion: each gcell coloured by the highest use of its signal
layers (Metal2 to Metal5), macros in grey, gcells over capacity in red.

usage: congestion_image.py GCELLS_CSV PLACED_DEF OUT_PNG MACRO_LEF...
"""
import csv
import re
import struct
import sys
import zlib

SCALE = 0.5  # pixels per um


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def colour(use):
    """white at 0, through yellow and orange to dark red at 100%, bright red above"""
    if use > 1.0:
        return (230, 0, 0)
    stops = [(0.0, (255, 255, 255)), (0.5, (255, 240, 150)), (0.8, (255, 160, 40)), (1.0, (150, 30, 0))]
    for (u0, c0), (u1, c1) in zip(stops, stops[1:]):
        if use <= u1:
            t = (use - u0) / (u1 - u0)
            return tuple(int(a + t * (b - a)) for a, b in zip(c0, c1))
    return stops[-1][1]


def macro_sizes(lef_paths):
    """{master: (width, height)} in um from the macros' LEF files"""
    sizes = {}
    for path in lef_paths:
        master = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[master] = (float(words[1]), float(words[3]))
                master = None
    return sizes


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    gcells_path, def_path, out_path = sys.argv[1:4]
    sizes = macro_sizes(sys.argv[4:])
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    width = int(die[2] * SCALE) + 1
    height = int(die[3] * SCALE) + 1
    pixels = [[(235, 235, 235)] * width for _ in range(height)]

    def fill(x0, y0, x1, y1, rgb):
        for py in range(max(0, int(y0 * SCALE)), min(height, int(y1 * SCALE) + 1)):
            row = pixels[height - 1 - py]
            for px in range(max(0, int(x0 * SCALE)), min(width, int(x1 * SCALE) + 1)):
                row[px] = rgb

    cells = 0
    for row in csv.DictReader(open(gcells_path)):
        uses = []
        for layer in ("Metal2", "Metal3", "Metal4", "Metal5"):
            capacity = float(row[f"{layer}_capacity"])
            usage = float(row[f"{layer}_usage"])
            if capacity > 0:
                uses.append(usage / capacity)
        fill(float(row["x0_um"]), float(row["y0_um"]), float(row["x1_um"]), float(row["y1_um"]),
             colour(max(uses) if uses else 0.0))
        cells += 1
    if not cells:
        sys.exit(f"{gcells_path}: no gcells")

    # macros from the DEF's components, each drawn at its master's size; they are flipped, never turned
    macros = 0
    for name, master, x, y in re.findall(r"- (\S+) (RM_IHPSG13_\w+) \+ (?:FIXED|PLACED|FIRM) \( (\d+) (\d+) \)", text):
        if master not in sizes:
            sys.exit(f"{def_path}: macro {name} is a {master}, which no LEF given describes")
        w, h = sizes[master]
        x0, y0 = int(x) / units, int(y) / units
        fill(x0, y0, x0 + w, y0 + h, (120, 120, 120))
        macros += 1
    if not macros:
        sys.exit(f"{def_path}: no macro")
    write_png(out_path, width, height, [[c for rgb in row for c in rgb] for row in pixels])
    print(f"congestion image: {cells} gcells, {macros} macros, {width} x {height} pixels, written to {out_path}")


if __name__ == "__main__":
    main()
