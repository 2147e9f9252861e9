# Bandaisan-MTR constraints

# Select the mode: func, shift, or layout (functional clocks with the test
# inputs left free, so that placement and repair also see the shift paths).
if {[info exists ::env(CONSTRAINT_MODE)]} {
    set mode $::env(CONSTRAINT_MODE)
} else {
    set mode func
}
if {$mode eq "shift"} {
    set core_period 40.0
    set fabric_period 40.0
} else {
    set core_period 8.0
    set fabric_period 20.0
}

# Core clock
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 0.24 [get_clocks clk_core]
set_clock_uncertainty -hold 0.04 [get_clocks clk_core]

# Fabric clock
create_clock -name clk_fabric -period $fabric_period [get_ports clk_fabric]
set_clock_uncertainty -setup 0.6 [get_clocks clk_fabric]
set_clock_uncertainty -hold 0.04 [get_clocks clk_fabric]

# Clock crossing
# In functional operation the clocks are asynchronous. The fabric-to-core
# request passes a two-flop synchronizer while the address and data beside it
# are held, so the paths into the core domain are bounded to one core period
# and carry no hold check. The acknowledge, the interrupt and the held read
# data return the same way.
if {$mode ne "shift"} {
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
    set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]
    set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
}

# While shifting, both clock ports take the tester's clock with their rising
# edges together, and chain 0 passes from the fabric domain to the core domain
# through its lockup latch into a scan input. That path is synchronous and is
# timed like any other. The crossing's capture registers take their scan
# input too, so nothing crosses through their data pins, whose checks the
# library keeps regardless of the scan select. Only those pins keep the bound.
if {$mode eq "shift"} {
    set core_captures [get_pins {u_regs.addr*/D u_regs.write*/D u_regs.wdata*/D u_regs.u_req_sync.stage1*/D u_regs.u_down_seen_sync.stage1*/D}]
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_fabric] -to $core_captures
    set_false_path -hold -from [get_clocks clk_fabric] -to $core_captures
    set fabric_captures [get_pins {u_ahb.ahb_hrdata*/D u_ahb.u_ack_sync.stage1*/D u_ahb.u_irq_sync.stage1*/D}]
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to $fabric_captures
    set_false_path -hold -from [get_clocks clk_core] -to $fabric_captures
}

# Test mode
if {$mode eq "func"} {
    # Scan and the reset bypass are off in functional operation.
    set_case_analysis 0 [get_ports scan_en]
    # Functional operation keeps the reset synchronizers in the path.
    set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
    # Every scan flop shifts and every clock gate is open while shifting.
    set_case_analysis 1 [get_ports scan_en]
    # The reset synchronizers are bypassed, so the reset pins hold the flops out of reset.
    set_case_analysis 1 [get_ports test_mode]
}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Design rules
set_max_transition 1.0 [current_design]
set_max_transition 0.5 -clock_path [all_clocks]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set fabric_edge [at_mean_arrival clk_fabric]

# Resets
# Both resets are asynchronous at the pins. Each is timed from its own clock
# so that every path has an endpoint, and its paths into the synchronizers,
# and through the bypass in test mode, are bounded to one core period with no
# hold check.
set_input_delay {*}$core_edge 0.0 [get_ports rst_core_n]
set_input_delay {*}$fabric_edge 0.0 [get_ports rst_fabric_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_fabric_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_fabric_n}]

# Sample buses
set_input_delay {*}$core_edge -max 3.0 [get_ports {smp0_* smp1_*}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {smp0_* smp1_*}]

# Result stream
set_input_delay {*}$core_edge -max 3.2 [get_ports res_tready]
set_input_delay {*}$core_edge -min 0.0 [get_ports res_tready]
set_output_delay {*}$core_edge -max 3.2 [get_ports {res_tdata[*] res_tvalid res_tlast}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {res_tdata[*] res_tvalid res_tlast}]

# Configuration bus and interrupt
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$fabric_edge -max 9.0 $ahb_inputs
set_input_delay {*}$fabric_edge -min 0.0 $ahb_inputs
set_output_delay {*}$fabric_edge -max 10.0 [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp irq}]
set_output_delay {*}$fabric_edge -min 0.0 [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp irq}]

# Scan ports
# Chain 0 starts in the fabric domain and ends in the core domain, and every
# other chain lies in the core domain. The tester takes a quarter of the core
# period on each side of every scan port, chain 0's input included, so each
# port has one budget in each mode: 2.0 ns functional, 10.0 ns shifting.
set scan_budget [expr {0.25 * $core_period}]
set_input_delay {*}$fabric_edge -max $scan_budget [get_ports {scan_in[0]}]
set_input_delay {*}$fabric_edge -min 0.0 [get_ports {scan_in[0]}]
set core_scan_inputs {}
for {set chain 1} {$chain < 16} {incr chain} {
    lappend core_scan_inputs "scan_in\[$chain\]"
}
set_input_delay {*}$core_edge -max $scan_budget [get_ports $core_scan_inputs]
set_input_delay {*}$core_edge -min 0.0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_edge -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {scan_out[*]}]
set_input_delay {*}$core_edge -max $scan_budget [get_ports {scan_en test_mode}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {scan_en test_mode}]

# Layout leaves scan_en and test_mode free, and would time them to one core
# period. They change only between shift sequences, which the tester runs at
# 40 ns, and both sign-off modes hold them constant, so layout gives their
# paths the shift period of five core cycles. Without this, placement repair
# built more than 3,000 buffers into the scan enable tree.
if {$mode eq "layout"} {
    set_multicycle_path 5 -setup -from [get_ports {scan_en test_mode}]
    set_multicycle_path 4 -hold -from [get_ports {scan_en test_mode}]
}
