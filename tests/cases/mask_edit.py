#!/usr/bin/env python3
"""One shape added to a copy of a GDS"""

import fnmatch
import sys

import klayout.db as kdb


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: mask_edit.py SOURCE TARGET LAYER/DATATYPE CELL (a cell name pattern, or top)")
    source, target, layer, pattern = sys.argv[1:]
    layout = kdb.Layout()
    layout.read(source)
    if pattern == "top":
        cell = layout.top_cell()
    else:
        names = sorted(cell.name for cell in layout.each_cell() if fnmatch.fnmatchcase(cell.name, pattern))
        cell = layout.cell(names[0]) if names else None
    if cell is None:
        sys.exit(f"mask edit: no cell {pattern} in {source}")

    # Add a 1 um square at the cell's lower left corner
    number, datatype = (int(value) for value in layer.split("/"))
    corner = cell.bbox().p1
    cell.shapes(layout.layer(number, datatype)).insert(kdb.Box(corner.x, corner.y, corner.x + 1000, corner.y + 1000))

    # Name the generator in the library name, which the comparison ignores
    options = kdb.SaveLayoutOptions()
    options.gds2_libname = "tests/cases/mask_edit.py"
    layout.write(target, options)
    print(f"mask edit: {target} is {source} with a box on {layer} in {cell.name}")


if __name__ == "__main__":
    main()
