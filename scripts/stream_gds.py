#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# stream_gds.py    merge a routed DEF with the cell layouts
# ----------------------------------------------------------------------------
"""Usage: stream_gds.py --def LAYOUT.def --tech KIT.lyt --lef TECH.lef CELLS.lef...
                     --gds CELLS.gds... --out LAYOUT.gds [--allow-empty REGEX]

The DEF is read with the layer map of the kit's KLayout technology, with
every macro left as an empty cell, and each cell library's GDS is then read
into the same layout, which fills those cells. A used cell that stays empty
fails the run unless its name matches --allow-empty (a macro with no layout).
Cells that the design does not use are dropped. Exit 0 on success.
"""

import argparse
import os
import re
import sys

import klayout.db as db

# Macros are never drawn from their LEF: their layout comes from the GDS
NO_LEF_GEOMETRY = 2


def main():
    parser = argparse.ArgumentParser(description="Merge a routed DEF with the cell layouts.")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--allow-empty", default="")
    args = parser.parse_args()

    # LEF paths are given whole, since the technology's own count from the
    # DEF's folder and would lose the vias without an error
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.macro_resolution_mode = NO_LEF_GEOMETRY
    config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.layout, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit("stream_gds: the DEF gives %d top cells" % len(tops))
    top = tops[0]

    # A cell that an earlier GDS has filled keeps that layout: a hardened
    # block's GDS holds the same standard cells as the kit's, which would
    # otherwise be drawn twice. Cells that the DEF left empty are filled.
    gds_options = db.LoadLayoutOptions()
    gds_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for path in args.gds:
        layout.read(path, gds_options)

    # Only the design's own tree stays
    used = set(top.called_cells()) | {top.cell_index()}
    for cell in list(layout.each_cell()):
        if cell.cell_index() not in used:
            layout.delete_cell(cell.cell_index())

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty():
            if allowed and allowed.fullmatch(cell.name):
                print("stream_gds: %s has no layout (allowed)" % cell.name)
            else:
                empty.append(cell.name)
    if empty:
        sys.exit("stream_gds: cells without layout: %s" % ", ".join(sorted(empty)[:10]))

    layout.write(args.out)
    print("stream_gds: %s, %d cells under %s" % (args.out, len(top.called_cells()), top.name))
    return 0


if __name__ == "__main__":
    sys.exit(main())
