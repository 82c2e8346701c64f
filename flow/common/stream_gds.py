#!/usr/bin/env python3
"""GDS stream"""
import argparse
import os
import re
import sys

import klayout.db as db


def lef_outlines(paths):
    """Width and height of every LEF macro, in um."""
    outlines = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    outlines[name] = (float(words[1]), float(words[3].rstrip(";")))
    return outlines


def def_masters(path):
    """Names of the cells that the DEF places."""
    masters = set()
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                words = line.split()
                if len(words) >= 3 and words[0] == "-":
                    masters.add(words[2])
    return masters


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the layouts of its cells and blocks.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file, for its layer map")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[], help="cell layouts, the kit's before a block's")
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout, as a regular expression")
    args = parser.parse_args()

    # Read the DEF by the technology's layer map, with empty cells for the LEF macros
    # The LEF files are named in full, because the reader counts a relative path from the DEF's folder.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.macro_resolution_mode = 2
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    print(f"stream_gds: read {args.def_file}, top cell {top.name}")

    # Fail on a placed cell that no LEF describes
    # The reader would flip such a cell about its own origin instead of its outline, and only warn.
    outlines = lef_outlines(args.lef)
    unknown = sorted(def_masters(args.def_file) - set(outlines))
    if unknown:
        sys.exit(f"stream_gds: no LEF macro for {len(unknown)} cells: {', '.join(unknown[:20])}")

    # Fill the empty cells from each GDS in turn
    # The lane's GDS holds the kit's cells too. A cell that is already filled keeps its layout,
    # so that those cells are not drawn twice.
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    for gds in args.gds:
        layout.read(gds, merge)
        print(f"stream_gds: read {gds}")

    # Fail on a placed cell with no layout, unless it may be empty
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
            empty.append(cell.name)
    if empty:
        sys.exit(f"stream_gds: no layout for {len(empty)} cells: {', '.join(sorted(empty)[:20])}")

    # Keep the design's top cell alone
    for cell in [layout.cell(index) for index in layout.each_top_cell()]:
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()
    layout.write(args.out)
    print(f"stream_gds: wrote {args.out}, {len(list(top.each_child_cell()))} cells placed under {top.name}")


if __name__ == "__main__":
    main()
