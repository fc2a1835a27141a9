#!/usr/bin/env python3
# ============================================================================
# cell_classes.py
# Placed cells and their area by class, per level and over all levels
# ============================================================================
#
# Reads the final DEF of each level and the cell LEFs, and sorts every
# standard cell into one class:
#
#   flops          a register (SDFH, DFF) or a lockup latch (DLL, DHL)
#   clock gates    an ICG cell
#   clock buffers  a cell of the clock tree (clkbuf_*, clkload*) or of the
#                  port skew repair (eco_clock_delay*)
#   hold cells     a cell of hold repair (hold*)
#   inverters      any other INV cell
#   logic          every other standard cell, repair buffers included
#
# Tap, filler and decap cells are left out and counted apart; macros (tiles,
# RAMs) are counted apart. A level's count is multiplied by the number of
# its instances for the sum over all levels: --level NAME DEF COUNT.
#
# Exit status: 0 when the table was written, 2 when an input can't be read
# or a cell can't be classed.

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

from gating_share import CannotRun, def_components, def_sections

CANNOT_RUN = 2

CLASSES = ["logic", "inverters", "flops", "clock gates", "clock buffers", "hold cells"]

STANDARD_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(SL|L|R)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLOP = re.compile(r"^(SDF|DFF|DLL|DHL)")
CLOCK_BUFFER = re.compile(r"^(clkbuf_|clkload|eco_clock_delay)")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise CannotRun(str(error))
        for macro, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.MULTILINE | re.DOTALL):
            match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if match:
                sizes[macro] = float(match.group(1)) * float(match.group(2))
    return sizes


def cell_class(instance, master):
    match = STANDARD_CELL.match(master)
    if not match:
        return "macros"
    base = match.group(1)
    if PHYSICAL.match(base):
        return "physical"
    if FLOP.match(base):
        return "flops"
    if base.startswith("ICG"):
        return "clock gates"
    name = instance.split("/")[-1].lstrip("\\")
    if CLOCK_BUFFER.match(name):
        return "clock buffers"
    if name.startswith("hold"):
        return "hold cells"
    if base.startswith("INV"):
        return "inverters"
    return "logic"


def level_counts(def_path, sizes):
    components = def_components(def_sections(def_path))
    counts = Counter()
    areas = Counter()
    for instance, master in components.items():
        group = cell_class(instance, master)
        counts[group] += 1
        if group in CLASSES:
            if master not in sizes:
                raise CannotRun(f"no LEF size for {master}")
            areas[group] += sizes[master]
    return counts, areas


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", nargs=3, action="append", metavar=("NAME", "DEF", "COUNT"),
                        required=True)
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    try:
        sizes = lef_sizes(args.lef)
        rows = []
        for name, def_path, count in args.level:
            counts, areas = level_counts(def_path, sizes)
            rows.append((name, int(count), counts, areas))
    except CannotRun as error:
        print(f"cell_classes: cannot run: {error}", file=sys.stderr)
        return CANNOT_RUN

    total_counts = Counter()
    total_areas = Counter()
    header = f"{'class':<16}" + "".join(f"{name:>12}{'um2':>11}" for name, _, _, _ in rows) \
        + f"{'all levels':>12}{'um2':>11}"
    print(header)
    for group in CLASSES + ["total"]:
        line = f"{group:<16}"
        for name, count, counts, areas in rows:
            if group == "total":
                number = sum(counts[item] for item in CLASSES)
                area = sum(areas[item] for item in CLASSES)
            else:
                number = counts[group]
                area = areas[group]
                total_counts[group] += count * number
                total_areas[group] += count * area
            line += f"{number:>12,}{area:>11,.1f}"
        if group == "total":
            line += f"{sum(total_counts.values()):>12,}{sum(total_areas.values()):>11,.1f}"
        else:
            line += f"{total_counts[group]:>12,}{total_areas[group]:>11,.1f}"
        print(line)
    for name, count, counts, _ in rows:
        print(f"{name}: {count} instance(s); macros {counts['macros']}, "
              f"tap, filler and decap cells {counts['physical']:,}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
