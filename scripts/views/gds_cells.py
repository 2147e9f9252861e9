#!/usr/bin/env python3
"""Macro cells in a merged GDS"""

import argparse
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("top")
    parser.add_argument("macros", nargs="+")
    args = parser.parse_args()

    layout = kdb.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds_cells: {args.gds} has no cell {args.top}")
    placed = {}
    for instance in top.each_inst():
        placed[instance.cell.name] = placed.get(instance.cell.name, 0) + instance.size()

    # Count the shapes of each macro and of the cells below it, once a cell, on every layer
    failed = 0
    for name in args.macros:
        cell = layout.cell(name)
        shapes = 0
        if cell is not None:
            for index in [cell.cell_index(), *cell.called_cells()]:
                shapes += sum(layout.cell(index).shapes(layer).size() for layer in layout.layer_indexes())
        count = placed.get(name, 0)
        good = cell is not None and shapes > 0 and count > 0 and not cell.bbox().empty()
        failed += not good
        size = f"{cell.dbbox().width():.2f} x {cell.dbbox().height():.2f} um" if cell is not None else "missing"
        print(f"gds_cells: {'PASS' if good else 'FAIL'} {name}: {count} placed, {shapes} shapes, {size}")
    if failed:
        sys.exit(f"gds_cells: {failed} of {len(args.macros)} macro cells are empty, missing or unplaced")


if __name__ == "__main__":
    main()
