# ============================================================================
# gds_merge.py
# Block GDS from its routed DEF and the cell layouts
# ============================================================================

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--allow-empty", action="append", default=[])
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    # The reader takes relative LEF paths from the DEF's folder.
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # A hardened block's GDS holds its own copies of the standard cells;
    # the first layout of each cell is kept, so that shapes are not doubled.
    cells = db.Layout()
    reading = db.LoadLayoutOptions()
    reading.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for path in args.gds:
        cells.read(path, reading)

    # Cells from the DEF are empty stand-ins; each takes the layout of its
    # namesake in the cell libraries. Vias are drawn by the reader itself.
    missing = []
    for index in list(top.each_child_cell()):
        cell = layout.cell(index)
        if cell.name.startswith("VIA_"):
            continue
        source = cells.cell(cell.name)
        if source is None:
            # A macro that the kit ships without layout stays an empty
            # cell, and the sign-off decks take it as a black box.
            if any(re.fullmatch(pattern, cell.name) for pattern in args.allow_empty):
                print(f"no layout for {cell.name}, left empty")
                continue
            missing.append(cell.name)
            continue
        cell.clear()
        cell.copy_tree(source)

    if missing:
        sys.exit("no layout for cells: " + " ".join(sorted(missing)))

    # Zero time stamps, so that a rebuild from the same inputs is identical
    # and the top's sign-off still matches the tile's GDS.
    saving = db.SaveLayoutOptions()
    saving.format = "GDS2"
    saving.gds2_write_timestamps = False
    layout.write(args.output, saving)


if __name__ == "__main__":
    main()
