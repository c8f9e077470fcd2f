#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True, help="the block's abstract, whose outline the stream must fill")
    parser.add_argument("--design", required=True)
    parser.add_argument("--allow-empty", nargs="*", default=[], help="cells for which the kit ships no layout")
    args = parser.parse_args()
    label = f"handoff: {args.design} gds:"
    failures = 0

    def judge(ok, item, message):
        nonlocal failures
        print(f"{label} {'PASS' if ok else 'FAIL'} {item}: {message}")
        failures += not ok

    def stop(message):
        print(f"{label} FAIL, {message}")
        sys.exit(1)

    # OUTLINE
    try:
        with open(args.lef) as file:
            lef = file.read()
    except OSError as error:
        stop(f"cannot read {args.lef}: {error}")
    macro = re.search(rf"^MACRO {re.escape(args.design)}\n(.*?)^END {re.escape(args.design)}\n", lef, re.M | re.S)
    if not macro:
        stop(f"no macro {args.design} in {args.lef}")
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", macro.group(1), re.M)
    if not size:
        stop(f"no SIZE for {args.design} in {args.lef}")
    origin = re.search(r"^\s*ORIGIN (-?[\d.]+) (-?[\d.]+) ;", macro.group(1), re.M)
    left, bottom = (-float(origin.group(1)), -float(origin.group(2))) if origin else (0.0, 0.0)
    outline = db.DBox(left, bottom, left + float(size.group(1)), bottom + float(size.group(2)))

    # STREAM
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        stop(f"cannot read {args.gds}: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    judge(tops == [args.design], "top", f"top cells {', '.join(tops) or 'none'}")
    if args.design not in tops:
        stop(f"no top cell {args.design}")
    box = layout.cell(args.design).dbbox()
    tolerance = layout.dbu
    fits = all(abs(a - b) <= tolerance for a, b in zip(
        (box.left, box.bottom, box.right, box.top), (outline.left, outline.bottom, outline.right, outline.top)))
    judge(fits, "outline", f"stream {box} against the LEF's {outline} um")

    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name not in args.allow_empty)
    judge(not empty, "cells", f"{layout.cells()} cells, {len(empty)} empty beyond {', '.join(args.allow_empty) or 'none'}"
          + (f": {', '.join(empty[:10])}" if empty else ""))

    if failures:
        stop(f"{failures} items")
    print(f"{label} PASS")


if __name__ == "__main__":
    main()
