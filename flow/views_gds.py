#!/usr/bin/env python3
"""Load the hand-off GDS in KLayout and hold its top cell to the abstract's outline."""

import os
import re
import sys

import klayout.db as db


def main():
    views, top = sys.argv[1], sys.argv[2]
    gds = os.path.join(views, f"{top}.gds")
    lef = os.path.join(views, f"{top}.lef")
    for path in (gds, lef):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            print(f"VIEWS CHECK gds FAIL: {path} is missing or empty")
            return 1

    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(lef).read(), re.M)
    if not size:
        print(f"VIEWS CHECK gds FAIL: no SIZE in {lef}")
        return 1
    width, height = float(size.group(1)), float(size.group(2))

    layout = db.Layout()
    layout.read(gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top]:
        print(f"VIEWS CHECK gds FAIL: top cells {tops}, expected {top}")
        return 1
    cell = layout.top_cell()
    box = cell.dbbox()

    # The outline of the die sits inside the abstract's box; fill and rails reach its edge.
    tolerance = 0.01
    if box.left < -tolerance or box.bottom < -tolerance or box.right > width + tolerance or box.top > height + tolerance:
        print(f"VIEWS CHECK gds FAIL: {top} spans {box}, outside the abstract's {width} x {height} um")
        return 1

    empty = sorted(child.name for child in layout.each_cell() if child.is_empty() and child.cell_index() != cell.cell_index())
    layers = len(layout.layer_indexes())
    print(f"VIEWS CHECK gds PASS: {top} {box.width():.3f} x {box.height():.3f} um within the abstract's "
          f"{width} x {height}, {layout.cells()} cells, {layers} layers, empty cells {','.join(empty) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
