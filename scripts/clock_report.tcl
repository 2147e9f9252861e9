# Clock tree figures

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(SRAM_DIR)/lib
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $::env(MACRO_NAMES) {
    read_liberty -corner slow $sram_lib/${macro}_slow_1p08V_125C.lib
    read_liberty -corner fast $sram_lib/${macro}_fast_1p32V_m55C.lib
}
read_db $::env(LAYOUT_DB)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/bandaisan_mtr.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# Take wires from the stage that the layout has reached
switch $::env(PARASITICS) {
    placement { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    extracted { read_spef [file rootname $::env(LAYOUT_DB)].spef }
}

# Return the mean of the early and late arrival of a rising clock at a pin
proc arrival {pin corner clock} {
    with_output_to_variable report [list report_arrival -scene $corner -digits 4 $pin]
    set head "($clock ^) r "
    set at [string first $head $report]
    if {$at < 0} { return "" }
    scan [string range $report [expr {$at + [string length $head]}] end] %f:%f early late
    expr {($early + $late) / 2.0}
}

# Sort the sinks of each clock into registers and SRAM clock pins
foreach clock {clk_core clk_fabric} {
    set registers($clock) {}
    set srams($clock) {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set master [get_property [get_property $pin instance] ref_name]
        if {[string match RM_IHPSG13_* $master]} {
            lappend srams($clock) $pin
        } elseif {![string match *gcp* $master]} {
            lappend registers($clock) $pin
        }
    }
}

# Report arrivals, spread and SRAM lead for each clock and corner
foreach clock {clk_core clk_fabric} {
    foreach corner {slow fast} {
        set times {}
        foreach pin $registers($clock) {
            set time [arrival $pin $corner $clock]
            if {$time ne ""} { lappend times $time }
        }
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        set leads {}
        foreach pin $srams($clock) {
            set lead [expr {[arrival $pin $corner $clock] - $mean}]
            lappend leads $lead
            puts [format "pin %s %s %s %+.3f" $clock $corner [get_full_name $pin] $lead]
        }
        set sink_low [expr {[llength $leads] ? min($low, $mean + [tcl::mathfunc::min {*}$leads]) : $low}]
        puts [format "clock %s %s: %d registers, mean %.3f ns, %+.3f to %+.3f ns about it, insertion %.3f ns, all sinks within %.3f ns" \
            $clock $corner [llength $times] $mean [expr {$low - $mean}] [expr {$high - $mean}] $high [expr {$high - $sink_low}]]
        if {[llength $leads]} {
            puts [format "sram %s %s: %d clock pins from %+.3f to %+.3f ns of the register mean" \
                $clock $corner [llength $leads] [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
        }
    }
}

# Find the slowest edge on the clock nets, from the ports through the tree to the sinks
set clock_nets [get_nets {clk_core clk_fabric clknet_*}]
foreach pin [all_registers -clock_pins] {
    lappend clock_nets {*}[get_nets -of_objects $pin]
}
set worst 0.0
foreach pin [get_pins -of_objects [lsort -unique $clock_nets]] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
}
puts [format "clock nets: slowest transition %.3f ns" $worst]

# Sum the hold buffers against all standard cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
    }
}
puts [format "hold buffers: %d cells, %.0f um2, %.2f%% of %.0f um2 of cells" \
    $hold_count $hold_area [expr {100.0 * $hold_area / $cell_area}] $cell_area]
