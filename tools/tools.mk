# Tool commands

# Synthesis, with the reference and job for the equivalence check
SYNTHESIZE = gatesyn tools/synth.tcl
SYNTHESIZE_UNITS = gatesyn tools/synth_units.tcl
EQUIV_REFERENCE = gatesyn ref --top $(DESIGN_NAME) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) --findings $(BUILD)/synth/findings.txt -o $(BUILD)/synth/reference/ref.v
EQUIV_CHECK = eqcheck --config

# Place and route, which takes OpenROAD's commands and the stock flow's scripts
PNR_EXE = /usr/local/bin/laypnr

# Clock tree: balanced without regard to the data paths, since laypnr would
# otherwise spend skew on the SRAM read paths, and with the SRAM pin latencies
# of the pre-tree hook built as skew
export CTS_ARGS = -sink_clustering_size $(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
    -no_timing -latency_as_skew

# Repair after global routing (flow/global_route.tcl): hold padding only where
# an end misses the margin, and setup repair only on failing paths, since
# laypnr otherwise sizes all cells together before detailed routing, also on
# paths that meet setup
export GLOBAL_ROUTE_REPAIR_ARGS = -hold_missed_only -few_cells
