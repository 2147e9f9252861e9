# Tool commands of the own checks

# Simulator, four-state, with the cells' timing paths and checks off
CHECK_SIMULATOR = poppy sim --timescale 1ns/1ps --threads 4 --cache $(CHECK_BUILD)/cache
CHECK_GATE_OPTIONS = -nospecify

# Router, running a script and ending, and the same with a log kept
CHECK_ROUTER = $(PNR_EXE) -threads 4 -exit
check_router_logged = $(CHECK_ROUTER) -log $(2) $(1)
