# Pin regions

source [file join [file dirname [info script]] lookup.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc edges {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }
}

proc span {low high} {
    format "%.2f-%.2f" $low $high
}

# Sample buses in the end gaps of the south row, beside the outer taps
lassign [edges [find_macro u_lane0/u_pfb/u_tap1]] west_tap_left
lassign [edges [find_macro u_lane1/u_pfb/u_tap1]] - - east_tap_right
set die_right [expr {double([$die xMax]) / $dbu}]
set die_top [expr {double([$die yMax]) / $dbu}]
set_io_pin_constraint -pin_names [get_ports {smp0_*}] -region bottom:[span 0 $west_tap_left]
set_io_pin_constraint -pin_names [get_ports {smp1_*}] -region bottom:[span $east_tap_right $die_right]

# Core clock and reset in the gap west of the coefficient store
lassign [edges [find_macro u_lane0/u_pfb/u_tap3]] - - inner_tap_right
lassign [edges [find_macro u_coef/u_ram]] coef_left
set_io_pin_constraint -pin_names [get_ports {clk_core rst_core_n}] -region bottom:[span $inner_tap_right $coef_left]

# Result stream in the centre gap of the north row
lassign [edges [find_macro u_readout/u_corr0]] - - corr0_right
lassign [edges [find_macro u_readout/u_corr1]] corr1_left
set_io_pin_constraint -pin_names [get_ports {res_*}] -region top:[span $corr0_right $corr1_left]

# Bus, interrupt and fabric clock beside the upper channel, test pins beside the lower one
lassign [edges [find_macro u_lane0/u_fft/u_delay64]] - middle_bottom - middle_top
lassign [edges [find_macro u_lane0/u_accumulator/u_sum_i]] - north_bottom
lassign [edges [find_macro u_lane0/u_pfb/u_tap1]] - - - south_top
set_io_pin_constraint -pin_names [get_ports {ahb_* irq clk_fabric rst_fabric_n}] -region left:[span $middle_top $north_bottom]
set_io_pin_constraint -pin_names [get_ports {scan_* test_mode}] -region left:[span $south_top $middle_bottom]
