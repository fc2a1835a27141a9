#!/usr/bin/env python3
# ============================================================================
# vt_mix.py
# Share of standard cells per threshold flavour, per level
# ============================================================================

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

from gating_share import CannotRun, def_components, def_sections, read_verilog, root_module

PASS = 0
MISSED = 1
CANNOT_RUN = 2

SLVT_LIMIT = 0.35

STANDARD_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(SL|L|R)$")
KIT_CELL = re.compile(r"_ASAP7_")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOURS = [("SL", "SLVT"), ("L", "LVT"), ("R", "RVT")]


# ----------------------------------------------------------------------------
# Cell counts
# ----------------------------------------------------------------------------
def verilog_cells(modules, top, blackboxes):
    counts = {}

    def count(name):
        if name in counts:
            return counts[name]
        total = Counter()
        for cell, _, _ in modules[name].instances:
            if cell in modules and cell not in blackboxes:
                total.update(count(cell))
            else:
                total[cell] += 1
        counts[name] = total
        return total

    return count(top)


def classify(cells):
    flavours = Counter()
    physical = Counter()
    macros = Counter()
    for cell, number in cells.items():
        match = STANDARD_CELL.match(cell)
        if match:
            if PHYSICAL.match(match.group(1)):
                physical[match.group(1)] += number
            else:
                flavours[match.group(2)] += number
        elif KIT_CELL.search(cell):
            raise CannotRun(f"kit cell {cell} has no known threshold suffix")
        else:
            macros[cell] += number
    return flavours, physical, macros


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Share of standard cells per threshold flavour, per level")
    parser.add_argument("netlists", nargs="+", help="Verilog netlist (.v) or DEF (.def), one per level")
    parser.add_argument("--top", help="top module, where a netlist holds more than one candidate")
    parser.add_argument("--blackbox", action="append", default=[], metavar="MODULE",
                        help="count a defined module as a macro of the level above")
    args = parser.parse_args()

    rows = []
    verdict = PASS
    for netlist in args.netlists:
        try:
            if netlist.endswith(".def"):
                level = Path(netlist).stem
                cells = Counter(def_components(def_sections(netlist)).values())
            else:
                modules = read_verilog(netlist)
                level = root_module(modules, args.top, netlist)
                cells = verilog_cells(modules, level, set(args.blackbox))
            flavours, physical, macros = classify(cells)
        except CannotRun as error:
            print(f"vt_mix: cannot run: {error}", file=sys.stderr)
            return CANNOT_RUN

        total = sum(flavours.values())
        if total == 0:
            print(f"vt_mix: cannot run: {netlist} holds no standard cell", file=sys.stderr)
            return CANNOT_RUN
        slvt = flavours["SL"] / total
        result = "pass" if slvt <= SLVT_LIMIT else "FAIL"
        if result == "FAIL":
            verdict = MISSED
        rows.append((level, netlist, total, flavours, physical, macros, result))

    print(f"{'Level':<12} {'Cells':>8} {'SLVT':>16} {'LVT':>16} {'RVT':>16} {'Limit':>7}  Result")
    for level, netlist, total, flavours, physical, macros, result in rows:
        shares = [f"{flavours[suffix]:>7} {flavours[suffix] / total:>7.2%}" for suffix, _ in FLAVOURS]
        print(f"{level:<12} {total:>8} {shares[0]:>16} {shares[1]:>16} {shares[2]:>16} {'<= ' + format(SLVT_LIMIT, '.0%'):>7}  {result}")

    for level, netlist, total, flavours, physical, macros, result in rows:
        print(f"\n{level} ({netlist})")
        print("  physical cells, not counted: " + (", ".join(f"{name} x{count}" for name, count in sorted(physical.items())) or "none"))
        print("  macros, not counted: " + (", ".join(f"{name} x{count}" for name, count in sorted(macros.items())) or "none"))
    return verdict


if __name__ == "__main__":
    sys.exit(main())
