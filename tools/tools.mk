# Tool commands

# Synthesis, with the reference and job for the equivalence check
SYNTHESIZE = gatesyn tools/synth.tcl
EQUIV_REFERENCE = gatesyn ref --top $(DESIGN_NAME) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) --findings $(BUILD)/synth/findings.txt -o $(BUILD)/synth/reference/ref.v
EQUIV_CHECK = eqcheck --config

# Place and route, which takes OpenROAD's commands and the stock flow's scripts
PNR_EXE = /usr/local/bin/laypnr
