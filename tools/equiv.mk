# Tool commands of the netlist proofs

# eqcheck, netlist against netlist, with the registers paired by name
NETLIST_EQUIV = python3 tools/netlist_equiv.py --top $(DESIGN_NAME) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) \
    --clock clk_core --clock clk_fabric --threads $(THREADS)
