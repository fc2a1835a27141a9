#!/usr/bin/env python3
# ============================================================================
# unstitch_tile_scan.py
# Give tile scan inputs their RTL connection again
# ============================================================================

import re
import sys

# The flow puts a segment of top flops ahead of chains 0 and 2 of every tile.
# For the equivalence proof in functional mode those tile pins are joined to
# the top's scan inputs again, as the RTL joins them, because the proof compares
# every input pin of a black box.


def main():
    if len(sys.argv) != 2:
        print("usage: unstitch_tile_scan.py NETLIST", file=sys.stderr)
        return 2
    path = sys.argv[1]
    text = open(path).read()

    pattern = re.compile(
        r"(smx_tile\s+u_tile_(\d+)\s*\(.*?\.scan_in\(\{)([^}]*)(\}\))", re.DOTALL)
    count = 0

    def rewire(match):
        nonlocal count
        tile = int(match.group(2))
        bits = [bit.strip() for bit in match.group(3).split(",")]
        if len(bits) != 4:
            raise SystemExit(f"unstitch_tile_scan: u_tile_{tile} has {len(bits)} scan inputs")
        bits[1] = f"scan_in[{2 * tile + 1}]"
        bits[3] = f"scan_in[{2 * tile}]"
        count += 1
        return match.group(1) + ", ".join(bits) + match.group(4)

    text = pattern.sub(rewire, text)
    if count != 8:
        print(f"unstitch_tile_scan: found {count} tiles, expected 8", file=sys.stderr)
        return 2
    open(path, "w").write(text)
    print(f"unstitch_tile_scan: {count} tiles rewired")
    return 0


if __name__ == "__main__":
    sys.exit(main())
