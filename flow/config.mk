# Bandaisan-MTR layout settings

export DESIGN_NAME = bandaisan_mtr
export DESIGN_NICKNAME = bandaisan_mtr
export PLATFORM = ihp-sg13g2
export PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/..)
FLOW_DIR = $(PROJECT_DIR)/flow

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/netlist/bandaisan_mtr.v
export SDC_FILE = $(PROJECT_DIR)/constraints/bandaisan_mtr.sdc
export CONSTRAINT_MODE = layout

# Corners, with every macro's views
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export MACRO_NAMES = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist \
    RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(MACRO_NAMES),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(MACRO_NAMES),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(MACRO_NAMES),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export ADDITIONAL_GDS = $(foreach macro,$(MACRO_NAMES),$(SRAM_DIR)/gds/$(macro).gds)
export CORNERS = slow fast

# Floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export FLOORPLAN_UTILIZATION = 0.62
export FLOORPLAN_ASPECT = 4
export FLOORPLAN_MARGIN = 9.6 11.34
# Release 1.1's outline, kept so that the block still fits the chip's floorplan as handed off
export FLOORPLAN_DIE = 5506.08 1379.70
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl

# Scan flops, swapped right after the floorplan
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export SCAN_FLOP_MAP = sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2 \
    sg13g2_dfrbp_1:sg13g2_sdfrbp_1 sg13g2_dfrbp_2:sg13g2_sdfrbp_2
# The clock gate of the RTL's clock_gate wrapper, which the clock trims walk through
export SCAN_CLOCK_GATE = sg13g2_slgcp_1
# Synchronizer stages keep a scan flop even where they follow a flop
export SCAN_FOLLOWER_EXCLUDE = *stage1* *stage2*

# Macro rows, west to east, each macro with the side its pins face
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_ROW_SOUTH = u_lane0/u_pfb/u_tap1:N u_lane0/u_pfb/u_tap2:N u_lane0/u_pfb/u_tap3:N gap \
    u_coef/u_ram:N gap \
    u_lane1/u_pfb/u_tap3:N u_lane1/u_pfb/u_tap2:N u_lane1/u_pfb/u_tap1:N
export MACRO_ROW_MIDDLE = u_lane0/u_fft/u_delay64:S u_lane0/u_fft/u_delay128:S u_lane0/u_fft/u_delay256:S gap \
    u_tracker/u_state_ram:N gap \
    u_lane1/u_fft/u_delay256:S u_lane1/u_fft/u_delay128:S u_lane1/u_fft/u_delay64:S
export MACRO_ROW_NORTH = u_lane0/u_accumulator/u_sum_i:S u_lane0/u_accumulator/u_sum_q:S u_readout/u_corr0:S gap \
    u_readout/u_corr1:S u_lane1/u_accumulator/u_sum_q:S u_lane1/u_accumulator/u_sum_i:S
export MACRO_GAP = 40
# Neighbours of two kinds in a group stand this far apart: abutted, the wells
# at their edges break the kit's nBuLay and NWell spacing rules (NBL.b 1.5 um,
# NBL.c 3.2 um, NW.b1 1.8 um), which sign-off's DRC found between an
# accumulator and a correction SRAM
export MACRO_MIXED_GAP = 4.8
export MACRO_HALO = 10
export MACRO_CHANNEL_SPLIT = 0.4
export MACRO_PLACE_HALO = 0 0

# Power grid
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Pins
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2 Metal4

# Placement, with the chains stitched after the first global placement
export PLACE_DENSITY = 0.70
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/gap_density.tcl
export GAP_DENSITY = 40
export GAP_DENSITY_MARGIN = 40
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS = 16
export SCAN_COLUMN_WIDTH = 40
# Segments searched ahead in the serpentine order for the scan flop nearest
# the end of the last segment
export SCAN_ORDER_WINDOW = 32
export SCAN_LOCKUP_CELL = sg13g2_dllrq_1
export SCAN_TAIL_EXCLUDE = *stage1*
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place.tcl
# SRAM pins of one polarity this close along a macro edge share a tie cell
export TIE_PAIR_REACH = 6
export PLACED_UTILIZATION_CEILING = 0.70

# Clock tree, with the SRAM clock pins built ahead of the registers and
# timing repaired once the port budgets follow the tree
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 100
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export SRAM_CLOCK_LEAD = 0.27
export SRAM_CLOCK_TRIM_AIM = 0.23
export SRAM_CLOCK_TRIM_FLOOR = 0.25
# Cells tried on each SRAM clock leaf behind the tree and on the routed
# wires: the delay cells reach leads that the slowest buffer leaves too large
export SRAM_CLOCK_TRIM_CELLS = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 \
    sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
export SRAM_CLOCK_WINDOW = 0.2 0.3
export SRAM_CLOCK_RETRIM_MARGIN = 0.02
# Lead past the window's high edge that a leaf's delay cells can take back (ns)
export SRAM_CLOCK_RETRIM_REACH = 0.1
export SRAM_CLOCK_RETRIM_CELLS = sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export SRAM_CLOCK_RETRIM_FEEDER_CELLS = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export SKIP_CTS_REPAIR_TIMING = 1
export CLOCK_ROUTING_LAYERS = Metal4-Metal5
# Tree cells moved across the middle macro row: stretches closer than this
# count as one (the 4.8 um between macros of two kinds), and the cell lands
# this far from the row, past the 10 um halo
export CLOCK_ROW_JOIN = 20
export CLOCK_ROW_CLEARANCE = 10.5
# Sizes tried on a twin or a cell of its kind, the delay cells tried before
# it, smallest first, and the miss from the arrival before the split (ns)
# past which another delay cell is tried
export CLOCK_ROW_INVERTERS = sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16
export CLOCK_ROW_BUFFERS = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CLOCK_ROW_DELAYS = sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
export CLOCK_ROW_TOLERANCE = 0.02
# Levels searched up the tree for a driver on the loads' side, and delay
# cells at most before one cell
export CLOCK_ROW_DEPTH = 1
export CLOCK_ROW_MAX_DELAYS = 3
# The routed trim of register branches acts on a branch with a register
# this far from the mean (ns), 0.01 inside the plan's 0.15, for the reroute
export REGISTER_CLOCK_RETRIM_LIMIT = 0.14
# Cells up such a branch, through its clock gate, tried when no size of its top
# cell brings it inside
export REGISTER_CLOCK_RETRIM_LEVELS = 3
# Cells tried on a buffer at the top of such a branch: the slowest delay cell
# as well, for an early branch that already has the smallest buffer
export REGISTER_CLOCK_RETRIM_BUFFERS = sg13g2_dlygate4sd1_1 sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export TIMING_SDC = $(SDC_FILE)
# Hold slack kept by the repair behind the tree and after global routing.
# A plain follower's data pin takes its driver's Q with no scan multiplexer
# between, and most such pins meet hold by 0.05 to 0.1 ns: at 0.1 the tree
# stage padded 5,478 of them. The ECO stage repairs hold again on the
# extracted routed layout with its own margin.
export HOLD_SLACK_MARGIN = 0.05
# A follower with less hold slack than this behind the tree becomes a scan
# flop again, with its scan input on its data net (ns)
export SCAN_FOLLOWER_HOLD_FLOOR = 0.05

# Routing layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl

# Fill without decap cells, which break the Metal1 spacing rule
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# Hold repair on the extracted routed layout, in the base's ECO stage and
# the revision's, padding only the ends that miss the margin. Near the worst
# hold ends an ECO round reads up to 0.043 ns (base) and 0.048 ns (revision)
# more slack than sign-off (make hold-agreement-base and make hold-agreement
# against sign-off's timing of build r11_25); the margin of 0.06 ns covers
# that with at least 0.012 ns to spare.
export ECO_HOLD_MARGIN = 0.06
# Rounds of clock trim, repair and routing at most in the base's ECO stage
export ECO_CLOCK_ROUNDS = 3
