#!/usr/bin/env python3
"""Fails on any TopMetal2 shape in a layout, since the chip grid owns that layer."""

import argparse
import sys
from pathlib import Path

import klayout.db as db

TOP_METAL2 = 134

# Datatypes of the kit's KLayout layer table
DATATYPES = {0: "drawing", 1: "label", 2: "pin", 3: "net", 4: "boundary", 20: "mask", 22: "filler",
             23: "nofill", 24: "slit", 25: "text", 28: "noqrc", 29: "res", 33: "iprobe", 34: "diffprb"}


class CheckError(Exception):
    pass


def check(gds, top_name):
    path = Path(gds)
    if not path.is_file():
        raise CheckError(f"missing layout {gds}")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise CheckError(f"cannot read {gds}: {error}")

    tops = list(layout.top_cells())
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise CheckError(f"no cell {top_name} in {gds}")
    elif len(tops) == 1:
        top = tops[0]
    else:
        raise CheckError(f"{len(tops)} top cells in {gds}, name one with --top")
    box = top.dbbox()
    if box.empty():
        raise CheckError(f"top cell {top.name} of {gds} is empty")

    lines = [f"TopMetal2 (GDS layer {TOP_METAL2}) in {gds}",
             f"top cell {top.name}, {box.width():.2f} x {box.height():.2f} um, "
             f"{layout.cells()} cells, {len(layout.layer_indexes())} layers", ""]
    found = 0
    rows = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != TOP_METAL2:
            continue
        shapes = 0
        first = None
        iterator = top.begin_shapes_rec(index)
        while not iterator.at_end():
            if first is None:
                first = (iterator.shape().dbbox().transformed(iterator.dtrans()), iterator.cell().name)
            shapes += 1
            iterator.next()
        name = DATATYPES.get(info.datatype, "unnamed")
        where = ""
        if first:
            corner = first[0]
            where = f"first in {first[1]} at ({corner.left:.2f}, {corner.bottom:.2f}) to ({corner.right:.2f}, {corner.top:.2f}) um"
        rows.append(f"{info.layer}/{info.datatype:<4} {name:<10} {shapes:>8}  {where}".rstrip())
        found += shapes
    if rows:
        lines += ["layer    name         shapes"] + rows
    else:
        lines.append(f"no layer {TOP_METAL2} in the layout")
    return lines, found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", help="top cell, needed when the file holds several")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        lines, found = check(args.gds, args.top)
        lines.append("")
        if found:
            lines.append(f"MISS {found} shapes on TopMetal2, which must stay empty in the block")
    except CheckError as error:
        lines = [f"FAIL: {error}"]
        found = -1
    lines.append("top-metal2: PASS" if found == 0 else "top-metal2: FAIL")

    report = Path(args.report)
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(0 if found == 0 else 1)


if __name__ == "__main__":
    main()
