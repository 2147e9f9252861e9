#!/usr/bin/env python3
# Scan shift through every chain of a stitched layout

import argparse
import os
import re

from check_support import Tally, model_files, router, say, setting, simulate, write_file_list

LABEL = "scan"
BENCH = "tests/gate/scan_shift_tb.sv"
REPORT_LINE = re.compile(r"^chain (\d+) length (\d+) fabric (\d+) last (\S+)$")

parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a layout.")
parser.add_argument("--layout", required=True, help="layout database with the chains stitched")
parser.add_argument("--report", required=True, help="chain report written by the stitching")
parser.add_argument("--edit", help="layout edit applied before the chains are traced")
parser.add_argument("--folder", default="scan", help="folder under the check build for this run's files")
arguments = parser.parse_args()

build = os.path.join(setting("CHECK_BUILD"), arguments.folder)
os.makedirs(build, exist_ok=True)
tally = Tally()
chain_count = int(setting("SCAN_CHAINS"))

# Read the chain lengths that the stitching reported
reported = {}
if not os.path.isfile(arguments.report):
    tally.add(False, "report", f"{arguments.report} does not exist")
else:
    with open(arguments.report) as handle:
        for number, line in enumerate(handle, 1):
            match = REPORT_LINE.match(line.strip())
            if not match:
                tally.add(False, "report", f"line {number} of {arguments.report} is not a chain line: {line.strip()}")
                continue
            reported[int(match.group(1))] = int(match.group(2))
    tally.add(sorted(reported) == list(range(chain_count)), "report",
              f"{len(reported)} chains reported, {chain_count} expected")

# Trace the chains in the layout and write its netlist
order = os.path.join(build, "order.txt")
members = os.path.join(build, "chains.csv")
netlist = os.path.join(build, "netlist.v")
for stale in (order, members, netlist):
    if os.path.exists(stale):
        os.remove(stale)
traced = {}
if not os.path.isfile(arguments.layout):
    tally.add(False, "layout", f"{arguments.layout} does not exist")
else:
    settings = {"LAYOUT_DB": arguments.layout, "LAYOUT_EDIT": arguments.edit or "", "SCAN_ORDER": order,
                "SCAN_MEMBERS": members, "SCAN_NETLIST": netlist}
    if router(LABEL, "scripts/scan_order.tcl", os.path.join(build, "scan_order.log"), settings) \
            and os.path.isfile(order) and os.path.isfile(netlist):
        with open(order) as handle:
            for line in handle:
                chain, length, invert, latches, end = line.split()
                traced[int(chain)] = (int(length), int(invert), int(latches), end)
    else:
        tally.add(False, "layout", f"the chains of {arguments.layout} could not be traced")

# Compare the traced chains with the report
if traced and reported:
    differ = []
    for chain in range(chain_count):
        length, invert, latches, end = traced.get(chain, (0, 0, 0, "none"))
        if end != f"scan_out[{chain}]" or length != reported.get(chain):
            differ.append(f"chain {chain}: {length} flops to {end} traced, {reported.get(chain)} reported")
    for line in differ[:5]:
        say(LABEL, line)
    tally.add(not differ, "layout_order",
              f"{len(traced)} chains traced from scan_in to scan_out, {len(differ)} differ from the report")

    # Shift with the report's lengths and the layout's inversions
    reference = os.path.join(build, "chains.txt")
    with open(reference, "w") as handle:
        for chain in range(chain_count):
            handle.write(f"{chain} {reported.get(chain, 0)} {traced.get(chain, (0, 0))[1]}\n")
    file_list = os.path.join(build, "netlist.f")
    missing = write_file_list(file_list, model_files() + [netlist, BENCH])
    if missing:
        tally.add(False, "shift", f"missing {', '.join(missing)}")
    else:
        simulate(LABEL, tally, "shift", file_list, "scan_shift_tb", [f"+chains={reference}"],
                 os.path.join(build, "shift.log"))

tally.finish()
