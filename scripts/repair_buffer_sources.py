#!/usr/bin/env python3
"""Timing-repair buffers by the net that carries them: a port, the unit of the
register that drives the net, or, for a net that logic drives, the unit of the
nearest register."""

import argparse
import collections
import re
import sys

REPAIR_CELL = re.compile(r"^(remap|load_slew|fanout|max_cap|max_length|split|wire|input|output)\d")
CELL = re.compile(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)')
AREA = re.compile(r"^\s*area\s*:\s*([\d.]+)")
GRID = 50.0


def read_areas(liberty):
    areas = {}
    cell = None
    with open(liberty) as handle:
        for line in handle:
            match = CELL.match(line)
            if match:
                cell = match.group(1)
            match = AREA.match(line)
            if match and cell and cell not in areas:
                areas[cell] = float(match.group(1))
    return areas


def unit_of(name):
    return ".".join(name.replace("\\", "").split(".")[:2])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("buffers", help="buffer list of scripts/repair_buffers.tcl")
    parser.add_argument("registers", help="register list of scripts/repair_buffers.tcl")
    parser.add_argument("liberty", help="Liberty file that gives the cell areas")
    parser.add_argument("--rows", type=int, default=20)
    args = parser.parse_args()

    areas = read_areas(args.liberty)
    grid = collections.defaultdict(list)
    with open(args.registers) as handle:
        for line in handle:
            name, x, y = line.rstrip("\n").split("\t")
            grid[(int(float(x) // GRID), int(float(y) // GRID))].append((float(x), float(y), unit_of(name)))

    def nearest(x, y):
        column, row = int(x // GRID), int(y // GRID)
        for reach in range(0, 20):
            best = None
            for i in range(column - reach, column + reach + 1):
                for j in range(row - reach, row + reach + 1):
                    for rx, ry, unit in grid.get((i, j), []):
                        distance = abs(rx - x) + abs(ry - y)
                        if best is None or distance < best[0]:
                            best = (distance, unit)
            if best:
                return best[1]
        return "no register near"

    cells = collections.Counter()
    area = collections.Counter()
    total = 0
    with open(args.buffers) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 9:
                sys.exit(f"short line in {args.buffers}: {line.strip()}")
            x, y, kind, source, master = float(fields[1]), float(fields[2]), fields[3], fields[4], fields[8]
            if master not in areas:
                sys.exit(f"no area for {master}")
            if kind == "port":
                key = "port " + re.sub(r"\[\d+\]", "", source)
            elif kind != "cell":
                key = "undriven"
            elif REPAIR_CELL.match(source):
                key = "behind another repair cell"
            elif source.startswith("_"):
                key = "logic near " + nearest(x, y)
            else:
                key = "register of " + unit_of(source)
            cells[key] += 1
            area[key] += areas[master]
            total += 1
    print(f"{total} buffers, {sum(area.values()):.0f} um2")
    for key, value in area.most_common(args.rows):
        print(f"{cells[key]:7d} {value:10.0f}  {key}")


if __name__ == "__main__":
    main()
