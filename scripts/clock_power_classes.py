#!/usr/bin/env python3
# ============================================================================
# clock_power_classes.py
# Clock cell power by class from an instance report
# ============================================================================
#
# Reads the layout tool's report_power -instances log of the clock cells and
# sums internal, switching and total power by class: upper tree buffers,
# leaf buffers, port clock delays, clock gates and load cells.
#
# Exit status: 0 when the table was written, 2 when the log can't be read or
# holds no instance line.

import argparse
import re
import sys
from collections import defaultdict

CANNOT_RUN = 2

LINE = re.compile(r"^\s*([-\d.e+]+)\s+([-\d.e+]+)\s+([-\d.e+]+)\s+([-\d.e+]+)\s+(\S+)\s*$")
CLASSES = ["upper tree", "leaf buffers", "port clock delays", "clock gates", "load cells"]


def cell_class(name):
    if name.startswith("clkbuf_leaf"):
        return "leaf buffers"
    if name.startswith("clkbuf_"):
        return "upper tree"
    if name.startswith("eco_clock_delay"):
        return "port clock delays"
    if name.startswith("clkload"):
        return "load cells"
    return "clock gates"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log")
    args = parser.parse_args()
    try:
        with open(args.log) as handle:
            text = handle.read()
    except OSError as error:
        print(f"clock_power_classes: cannot run: {error}", file=sys.stderr)
        return CANNOT_RUN

    sums = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for line in text.splitlines():
        match = LINE.match(line)
        if not match:
            continue
        internal, switching, _, total = (float(value) for value in match.groups()[:4])
        entry = sums[cell_class(match.group(5))]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += total
    if not sums:
        print(f"clock_power_classes: cannot run: no instance line in {args.log}", file=sys.stderr)
        return CANNOT_RUN

    print(f"{'class':<20}{'cells':>8}{'internal mW':>14}{'switching mW':>14}{'total mW':>11}")
    overall = [0, 0.0, 0.0, 0.0]
    for name in CLASSES:
        count, internal, switching, total = sums.get(name, [0, 0.0, 0.0, 0.0])
        overall = [overall[0] + count, overall[1] + internal, overall[2] + switching, overall[3] + total]
        print(f"{name:<20}{count:>8,}{internal * 1e3:>14.3f}{switching * 1e3:>14.3f}{total * 1e3:>11.3f}")
    print(f"{'all':<20}{overall[0]:>8,}{overall[1] * 1e3:>14.3f}{overall[2] * 1e3:>14.3f}{overall[3] * 1e3:>11.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
