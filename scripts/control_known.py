#!/usr/bin/env python3
# Control outputs known after reset

import argparse
import json
import os

from check_support import Tally, model_files, router, say, setting, simulate, write_file_list

LABEL = "control"
BENCH = "tests/gate/control_known_tb.sv"

parser = argparse.ArgumentParser(description="Simulate the top from unknown state and watch its control outputs.")
parser.add_argument("--netlist", help="netlist (.v) or layout database (.odb) to simulate after the RTL")
parser.add_argument("--edit", help="layout edit applied before the netlist is written")
parser.add_argument("--skip-rtl", action="store_true", help="simulate the netlist alone")
parser.add_argument("--folder", default="control", help="folder under the check build for this run's files")
arguments = parser.parse_args()

build = os.path.join(setting("CHECK_BUILD"), arguments.folder)
os.makedirs(build, exist_ok=True)
tally = Tally()

# Simulate the RTL with the cell and SRAM models
if not arguments.skip_rtl:
    with open("design.json") as handle:
        rtl = json.load(handle)["files"]
    file_list = os.path.join(build, "rtl.f")
    missing = write_file_list(file_list, model_files() + rtl + [BENCH])
    if missing:
        tally.add(False, "rtl", f"missing {', '.join(missing)}")
    else:
        simulate(LABEL, tally, "rtl", file_list, "control_known_tb", [], os.path.join(build, "rtl.log"))

# Write the netlist from a database or through an edit, then simulate it
if arguments.netlist:
    netlist = arguments.netlist
    if not os.path.isfile(netlist):
        tally.add(False, "netlist", f"{netlist} does not exist")
        netlist = None
    elif netlist.endswith(".odb") or arguments.edit:
        written = os.path.join(build, "netlist.v")
        if os.path.exists(written):
            os.remove(written)
        settings = {"NETLIST_SOURCE": netlist, "NETLIST_OUT": written, "NETLIST_EDIT": arguments.edit or ""}
        if not router(LABEL, "scripts/write_netlist.tcl", os.path.join(build, "write_netlist.log"), settings) \
                or not os.path.isfile(written):
            tally.add(False, "netlist", f"no netlist written from {netlist}")
            netlist = None
        else:
            netlist = written
    if netlist:
        say(LABEL, f"netlist {netlist}")
        file_list = os.path.join(build, "netlist.f")
        missing = write_file_list(file_list, model_files() + [netlist, BENCH])
        if missing:
            tally.add(False, "netlist", f"missing {', '.join(missing)}")
        else:
            simulate(LABEL, tally, "netlist", file_list, "control_known_tb", [], os.path.join(build, "netlist.log"))

tally.finish()
