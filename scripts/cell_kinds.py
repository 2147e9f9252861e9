#!/usr/bin/env python3
"""Cells that the layout stages add to the synthesized netlist, by kind."""

import argparse
import re
import sys

# Kinds of added cells, by the name that the adding step gives them
ADDED_KINDS = [
    ("clock tree", re.compile(r"^(clkbuf|clkload|clkinv|delaybuf|cts)")),
    ("SRAM clock trim", re.compile(r"^sram_clock_trim")),
    ("design repair: port buffers", re.compile(r"^(input|output)\d")),
    ("design repair: fanout, slew and capacitance", re.compile(r"^(fanout|load_slew|max_cap|max_length|split|wire)\d")),
    ("timing repair: rebuffering", re.compile(r"^rebuffer\d")),
    ("timing repair: gate remapping", re.compile(r"^remap\d")),
    ("hold repair", re.compile(r"^hold\d")),
    ("scan: lockup latches and output gates", re.compile(r"^scan_(lockup|out_gate)")),
    ("tie cells", re.compile(r"(tie|TIE)")),
    ("antenna diodes", re.compile(r"^ANTENNA")),
    ("fill", re.compile(r"^FILLER")),
]
SCAN_SWAP = re.compile(r"^sg13g2_dfrbpq?_\d$")


def read_list(path):
    cells = {}
    with open(path) as handle:
        for line in handle:
            name, cell, width, height = line.split()
            cells[name] = (cell, float(width) * float(height))
    return cells


def kind_of(name, cell):
    # Cells that repair puts inside a kept module carry its path in front
    name = name.rsplit("/", 1)[-1]
    for kind, pattern in ADDED_KINDS:
        if pattern.search(name):
            return kind
    if cell.startswith(("sg13g2_tiehi", "sg13g2_tielo")):
        return "tie cells"
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--synth", required=True, help="instance list of the synthesized netlist")
    parser.add_argument("--stage", action="append", default=[], metavar="NAME=LIST",
                        help="instance list of each stage, in flow order")
    args = parser.parse_args()

    synth = read_list(args.synth)
    stages = [(entry.split("=", 1)[0], read_list(entry.split("=", 1)[1])) for entry in args.stage]
    if not stages:
        sys.exit("cell kinds: no stage given")
    final_name, final = stages[-1]
    print(f"cell kinds: {len(synth)} synthesized, {len(final)} in {final_name}")

    # First stage at which each added cell appears
    first_seen = {}
    for stage, cells in stages:
        for name in cells:
            if name not in synth and name not in first_seen:
                first_seen[name] = stage

    # Added cells in the final layout, by kind and stage
    table = {}
    for name, (cell, area) in final.items():
        if name in synth:
            continue
        key = (kind_of(name, cell), first_seen.get(name, final_name))
        count, total = table.get(key, (0, 0.0))
        table[key] = (count + 1, total + area)

    # Synthesized cells that changed size or became scan flops
    resized = [0, 0.0, 0.0]
    swapped = [0, 0.0, 0.0]
    removed = 0
    for name, (cell, area) in synth.items():
        if name not in final:
            removed += 1
            continue
        new_cell, new_area = final[name]
        if new_cell == cell:
            continue
        bucket = swapped if SCAN_SWAP.match(cell) and new_cell.startswith("sg13g2_sdfrbp") else resized
        bucket[0] += 1
        bucket[1] += area
        bucket[2] += new_area

    print(f"{'kind':46s} {'stage':10s} {'cells':>8s} {'area um2':>12s}")
    placed = 0
    placed_area = 0.0
    for (kind, stage), (count, area) in sorted(table.items(), key=lambda item: (item[0][1], item[0][0])):
        print(f"{kind:46s} {stage:10s} {count:8d} {area:12.0f}")
        if kind != "fill":
            placed += count
            placed_area += area
    print(f"{'added, fill left out':46s} {'':10s} {placed:8d} {placed_area:12.0f}")
    print(f"{'scan flops swapped in':46s} {'floorplan':10s} {swapped[0]:8d} {swapped[2] - swapped[1]:+12.0f}")
    print(f"{'resized by repair':46s} {'':10s} {resized[0]:8d} {resized[2] - resized[1]:+12.0f}")
    print(f"{'removed by repair':46s} {'':10s} {removed:8d}")
    if any(kind == "other" for kind, _ in table):
        sys.exit("cell kinds: some added cells have no kind")


if __name__ == "__main__":
    main()
