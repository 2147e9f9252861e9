# Tool commands of the netlist proofs

# eqcheck, netlist against netlist, registers left unpaired (mode replace)
NETLIST_EQUIV = python3 tools/netlist_equiv.py --top $(DESIGN_NAME) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) \
    --clock clk_core --clock clk_fabric --threads $(THREADS)

# eqcheck, a routed netlist against the RTL's reference from synthesis, with synthesis's stages as hints
RTL_EQUIV = $(NETLIST_EQUIV) --golden $(BUILD)/synth/reference/ref.v --golden-boxes $(BUILD)/synth/reference/ref.v.boxes \
    --hints $(BUILD)/synth/stages
