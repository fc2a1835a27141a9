# ============================================================================
# gds_merge.py
# Block GDS from its routed DEF and the cell layouts
# ============================================================================

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    cells = db.Layout()
    for path in args.gds:
        cells.read(path)

    # Cells from the DEF are empty stand-ins; each takes the layout of its
    # namesake in the cell libraries. Vias are drawn by the reader itself.
    missing = []
    for index in list(top.each_child_cell()):
        cell = layout.cell(index)
        if cell.name.startswith("VIA_"):
            continue
        source = cells.cell(cell.name)
        if source is None:
            missing.append(cell.name)
            continue
        cell.clear()
        cell.copy_tree(source)

    if missing:
        sys.exit("no layout for cells: " + " ".join(sorted(missing)))

    layout.write(args.output)


if __name__ == "__main__":
    main()
