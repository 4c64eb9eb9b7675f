#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the layouts of the cells and blocks it places."""

import argparse
import gzip
import os
import re
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file, for the layer map")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells, blocks last")
    parser.add_argument("--empty", nargs="*", default=[], help="cells that may stay without a layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    tech = kdb.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    # LEF paths would count from the DEF's folder
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False
    layout = kdb.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # the cells come in with their LEF views, which the layouts replace
    macros = set()
    for path in args.lef:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as lef:
            macros.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.M))
    used = {layout.cell(index).name for index in top.called_cells()} & macros
    for name in used:
        layout.cell(name).clear()
    merge = kdb.LoadLayoutOptions()
    merge.cell_conflict_resolution = kdb.LoadLayoutOptions.OverwriteCell
    for path in args.gds:
        layout.read(path, merge)
        print(f"read {path}")

    missing = []
    for name in sorted(used):
        cell = layout.cell(name)
        if cell.is_empty() and name not in args.empty:
            missing.append(name)
    for name in args.empty:
        if name in used:
            print(f"{name} streamed as an empty cell, for want of its layout")
    if missing:
        sys.exit(f"no layout for {len(missing)} cells, such as {', '.join(missing[:5])}")

    # no dates in the stream, so that a rebuild gives the same bytes
    writer = kdb.SaveLayoutOptions()
    writer.gds2_write_timestamps = False
    layout.write(args.out, writer)
    print(f"wrote {args.out}: top cell {top.name}, {len(used)} cells placed")


if __name__ == "__main__":
    main()
