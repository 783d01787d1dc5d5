"""Streams a routed DEF to GDS, with the layouts of the kit's cells and SRAMs in place of their LEF views."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--layer-map", required=True)
    parser.add_argument("--cells", action="append", required=True, help="GDS of the cells and macros")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Every LEF is named with its full path, because the reader would otherwise look for them
    # beside the DEF and leave the vias out with only a warning.
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = args.layer_map
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.macro_layout_files = args.cells
    config.macro_resolution_mode = 2
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # A cell without a layout of its own would stream as an empty box.
    empty = sorted(layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty())
    if empty:
        print("stream_gds: no layout for " + ", ".join(empty), file=sys.stderr)
        return 1

    layout.write(args.out)
    print(f"stream_gds: {top.name}, {layout.cells()} cells, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
