# Bandaisan-MTR sign-off configuration

include = "signoff/bandaisan_mtr.limits.toml"
design = "design.json"

# The routed block is large, so every tool gets twice its usual time
patience = 2

# The final layout by default; -D layout=PATH judges an earlier stage's
[vars]
layout = "build/gds/results/ihp-sg13g2/bandaisan_mtr/base/6_final"

[files]
synth = "build/synth/netlist/bandaisan_mtr.v"
def = "$layout.def"
gds = "$layout.gds"

# Leave out the kit's extra rules, which run on one core, as it allows over 10,000 cells
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/bandaisan_mtr.sdc"]
vars = { CONSTRAINT_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/bandaisan_mtr.sdc"]
vars = { CONSTRAINT_MODE = "shift" }

# Clock, reset and test pins, which the specification gives no budget
[[timing.port]]
name = "clk_*"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "rst_*"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 2.0]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "test_mode"
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"

# Functional pins while shifting keep their functional budgets
[[timing.port]]
name = "smp*"
modes = ["shift"]
input_ns = [0.0, 3.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 10.0]
load_ff = 20

# Release 1.1: routed standard-cell area 10% below release 1.0's 2,474,076 um2
[[goal]]
figure = "cell_area_um2"
max = 2226668

# Release 1.1: the outline derived from its synthesis at 62%, 5506.08 by 1379.70 um
[[goal]]
figure = "die_area_um2"
max = 7596800

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped to scan flops after the floorplan, but for plain shift-register followers that shift behind the flop that drives their data pin, and stitched into chains after the first global placement; the RTL ties the scan outputs low"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave answers IDLE and BUSY alike, so only HTRANS[1] is read"

[[allow]]
what = "latch"
names = ["scan_lockup_0"]
reason = "lockup latch where chain 0 passes from the fabric clock to the core clock"

[[allow]]
what = "constant_output"
names = ["res_tdata[2]", "res_tdata[3]", "res_tdata[4]", "res_tdata[5]"]
reason = "bits 5:2 are zero in both the header beat and the ratio beat of the result format"

# Core reset in the fabric domain: the core-down flag
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_ahb.core_up_stage1", "u_ahb.core_up_sync"]
reason = "the core reset clears these two flops at once and is released through them. The slave reads the flag two fabric flops later, and the core refuses after its reset any request raised before then (u_ahb.x_down_seen)"

# Register crossing
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.x_req"]
reason = "four-phase request into the core domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.x_down_seen"]
reason = "level from the slave that it has seen the core reset and holds no request, into the core domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.x_ack"]
reason = "four-phase acknowledge back to the fabric domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.irq_core"]
reason = "level interrupt into the fabric domain"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.x_addr", "u_ahb.x_write", "u_ahb.x_wdata"]
reason = "held while the request is high, and captured once when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_regs.x_rdata"]
reason = "held while the acknowledge is high, and read when the synchronized acknowledge rises"

# Resets in test mode, listed first for that mode
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_fabric_n"]
modes = ["shift"]
reason = "test_mode bypasses both reset synchronizers, so that the reset pins hold the flops out of reset while shifting"

# Resets in functional operation
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "two-flop synchronizer of both edges in the core domain"

[[crossing]]
scheme = "reset"
from = ["rst_fabric_n"]
modes = ["func"]
reason = "asserted at once and released through a two-flop synchronizer in the fabric domain"

# Pin order of the hand-off views, held to the one that make builds from the final layout
[[rebuilt]]
committed = "views/bandaisan_mtr_pins.csv"
built = "build/views/base/bandaisan_mtr_pins.csv"
