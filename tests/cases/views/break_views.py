#!/usr/bin/env python3
# ============================================================================
# break_views.py
# Built views with one fault, for the view check
# ============================================================================

import argparse
import re
import shutil
import sys
from pathlib import Path

LATE_PS = 200.0


def pin_group(text, pin):
    """Start and end of the group of one pin in a Liberty file."""
    start = text.index(f'pin("{pin}")')
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return start, index + 1
    raise ValueError(f"unterminated group of {pin}")


def delay_later(text, pin, amount):
    start, end = pin_group(text, pin)

    def shift(match):
        return '"' + ",".join(f"{float(value) + amount:.2f}" for value in match.group(1).split(",")) + '"'

    pieces = re.split(r"(cell_(?:rise|fall)\(\w+\) \{[^}]*\})", text[start:end])
    for index in range(1, len(pieces), 2):
        pieces[index] = re.sub(r'"([-\d.,]+)"', shift, pieces[index])
    return text[:start] + "".join(pieces) + text[end:]


def main():
    parser = argparse.ArgumentParser(description="Copy the views as links and break one of them.")
    parser.add_argument("fault", choices=["missing", "swapped", "late"])
    parser.add_argument("views")
    parser.add_argument("output")
    args = parser.parse_args()

    views = Path(args.views).resolve()
    output = Path(args.output)
    shutil.rmtree(output, ignore_errors=True)
    for level in ("smx_tile", "smx_top"):
        (output / level).mkdir(parents=True)
        for path in sorted((views / level).iterdir()):
            if path.is_file():
                (output / level / path.name).symlink_to(path)

    top = output / "smx_top"
    if args.fault == "missing":
        # The top's abstract is not written.
        (top / "smx_top.lef").unlink()
    elif args.fault == "swapped":
        # The fast view is written with the slow corner loaded.
        text = (views / "smx_top" / "smx_top_ss.lib").read_text().replace("smx_top_ss", "smx_top_ff")
        (top / "smx_top_ff.lib").unlink()
        (top / "smx_top_ff.lib").write_text(text)
    else:
        # a_valid leaves its register 200 ps later, as with a long unbuffered route.
        text = (views / "smx_top" / "smx_top_ss.lib").read_text()
        (top / "smx_top_ss.lib").unlink()
        (top / "smx_top_ss.lib").write_text(delay_later(text, "a_valid", LATE_PS))
    print(f"{args.fault}: views in {output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
