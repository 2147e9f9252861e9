#!/usr/bin/env python3
"""Standard-cell area and cells by unit, from the cell usage of a synthesis
that keeps the units' hierarchy."""

import argparse
import csv
import re
import sys

# Units of the report, by module; variants (m$1, m__hash) count with their module
UNITS = [
    ("lane: polyphase filter bank", "pfb_filter"),
    ("lane: FFT", "fft256"),
    ("lane: bin delay", "bin_delay"),
    ("lane: derotator", "derotator"),
    ("lane: accumulator", "accumulator"),
    ("lane: own logic", "lane"),
    ("lane inputs", "lane_input"),
    ("drift tracker", "drift_tracker"),
    ("readout: correction multiplier", "complex_multiply"),
    ("readout: normalization", "vector_normalize"),
    ("readout: cross product", "cross_product"),
    ("readout: divider", "ratio_divider"),
    ("readout: output FIFO", "result_fifo"),
    ("readout: correction ports", "correction_port"),
    ("readout: correction ports", "correction_port$1"),
    ("readout: control and operand registers", "readout"),
    ("measurement control", "measure_ctrl"),
    ("register bank", "reg_bank"),
    ("AHB slave", "ahb_slave"),
    ("filter coefficients", "coef_store"),
    ("frame sync", "frame_sync"),
    ("top: resets, clock gates, glue", "bandaisan_mtr"),
]
MACRO = re.compile(r"^RM_IHPSG13_")
FLOP = re.compile(r"^sg13g2_(s?dfrbp|sdfbbp)")
ROW = re.compile(r"^\s+(\d+)\s+([\d.]+)\s+(\S+)$")
SUBMODULE = re.compile(r"^\s+(\d+)\s+-\s{3}(\S+)$")
VARIANT = re.compile(r"(\$\d+|__\w+)$")
HEAD = re.compile(r"^=== (.+) ===$")


def read_usage(path):
    modules = {}
    current = None
    with open(path) as handle:
        for line in handle:
            head = HEAD.match(line.strip())
            if head:
                current = head.group(1)
                modules[current] = {"cells": 0, "area": 0.0, "flops": 0, "macros": 0, "submodules": {}}
                continue
            submodule = SUBMODULE.match(line.rstrip())
            if current and submodule:
                modules[current]["submodules"][submodule.group(2)] = int(submodule.group(1))
                continue
            row = ROW.match(line.rstrip())
            if current and row:
                count, area, cell = int(row.group(1)), float(row.group(2)), row.group(3)
                entry = modules[current]
                if MACRO.match(cell):
                    entry["macros"] += count
                elif cell.startswith("sg13g2_"):
                    entry["cells"] += count
                    entry["area"] += area
                    if FLOP.match(cell):
                        entry["flops"] += count
    return modules


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("usage", help="log of the unit synthesis")
    parser.add_argument("--csv", help="write the rows here as well")
    args = parser.parse_args()

    print(f"reading {args.usage}", file=sys.stderr)
    modules = read_usage(args.usage)
    total = modules.get("design hierarchy")
    if total is None:
        sys.exit("no 'design hierarchy' section in the cell usage")

    # count the instances of each module from the top down
    top = "bandaisan_mtr"
    instances = {top: 1}
    order = [top]
    for module in order:
        for submodule, count in modules[module]["submodules"].items():
            if submodule not in modules:
                sys.exit(f"submodule {submodule} of {module} has no section")
            if submodule not in instances:
                order.append(submodule)
            instances[submodule] = instances.get(submodule, 0) + count * instances[module]

    labels = {module: label for label, module in UNITS}
    rows = {label: {"cells": 0, "area": 0.0, "flops": 0} for label, _ in UNITS}
    for module, count in instances.items():
        base = VARIANT.sub("", module)
        if base not in labels:
            sys.exit(f"module {module} has no unit")
        row = rows[labels[base]]
        for key in row:
            row[key] += modules[module][key] * count
    unplaced = sorted(set(modules) - set(instances) - {"design hierarchy"})
    if unplaced:
        sys.exit(f"modules outside the hierarchy: {', '.join(unplaced)}")

    cells = sum(row["cells"] for row in rows.values())
    area = sum(row["area"] for row in rows.values())
    flops = sum(row["flops"] for row in rows.values())
    if cells != total["cells"] or abs(area - total["area"]) > 1.0 or flops != total["flops"]:
        sys.exit(f"units add up to {cells} cells, {area:.0f} um2 and {flops} flops, "
                 f"the design to {total['cells']}, {total['area']:.0f} and {total['flops']}")

    out = csv.writer(open(args.csv, "w", newline="")) if args.csv else None
    if out:
        out.writerow(["unit", "cells", "flops", "area_um2", "share_pct"])
    for label, row in rows.items():
        share = 100.0 * row["area"] / area
        print(f"{label:42s} {row['cells']:8d} {row['flops']:7d} {row['area']:12.0f} {share:6.1f}%")
        if out:
            out.writerow([label, row["cells"], row["flops"], f"{row['area']:.0f}", f"{share:.2f}"])
    print(f"{'total':42s} {cells:8d} {flops:7d} {area:12.0f}")
    if out:
        out.writerow(["total", cells, flops, f"{area:.0f}", "100.00"])


if __name__ == "__main__":
    main()
