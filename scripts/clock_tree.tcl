# Clock tree figures

source [file join [file dirname [info script]] .. flow lookup.tcl]

set passed 0
set failed 0
proc result {ok name detail} {
    global passed failed
    if {$ok} { incr passed } else { incr failed }
    puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

# Read one corner, the slow one unless CLOCK_CORNER names fast, and the
# layout and its constraints
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "slow"}]
set layout $::env(LAYOUT_DB)
if {![file isfile $layout]} {
    result 0 layout "no layout with a clock tree at '$layout'"
    puts "$passed passed, $failed failed"
    exit 1
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
if {$corner eq "fast"} {
    read_liberty $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    set macro_libs $::env(ADDITIONAL_FAST_LIBS)
} else {
    read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    set macro_libs $::env(ADDITIONAL_SLOW_LIBS)
}
foreach lib $macro_libs {
    read_liberty $lib
}
puts "clock tree: $corner corner"
puts "clock tree: reading $layout"
read_db $layout
if {[info exists ::env(LAYOUT_EDIT)] && $::env(LAYOUT_EDIT) ne ""} {
    puts "clock tree: applying $::env(LAYOUT_EDIT)"
    source $::env(LAYOUT_EDIT)
}
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# Extract with each via's resistance from the technology LEF, as sign-off does
source [file join [file dirname [info script]] .. flow lef_vias.tcl]
set_lef_via_resistance $platform/lef/sg13g2_tech.lef

# Take the arrivals without the early and late derates, as the tree itself gives them
unset_timing_derate

# Extract a routed layout, estimate a placed one
set block [ord::get_db_block]
set routed [expr {[[[$block findBTerm clk_core] getNet] getWire] ne "NULL"}]
if {$routed} {
    puts "clock tree: routed layout, extracting"
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} else {
    puts "clock tree: no routing, estimating from placement"
    estimate_parasitics -placement
}

# Walk each clock from its port through buffers, inverters and clock gates
# to the register and SRAM clock pins, keeping each pin's inversions
proc walk_clock {port} {
    set block [ord::get_db_block]
    set nets {}
    set sinks {}
    set tree_cells 0
    set others 0
    set pending [list [[$block findBTerm $port] getNet] 0]
    while {[llength $pending]} {
        set pending [lassign $pending net inversions]
        if {[dict exists $nets [$net getName]]} continue
        dict set nets [$net getName] $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set name "[$inst getName]/[[$iterm getMTerm] getName]"
            if {[get_property [get_pins $name] is_register_clock]} {
                dict set sinks $name [list [expr {[$master isBlock] ? "sram" : "register"}] $inversions]
                continue
            }
            set outputs {}
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend outputs [$output getNet] }
            }
            if {[llength $outputs] != 1} {
                incr others
                continue
            }
            incr tree_cells
            set step [string match sg13g2_inv* [$master getName]]
            lappend pending [lindex $outputs 0] [expr {$inversions + $step}]
        }
    }
    list $nets $sinks $tree_cells $others
}

# Latency of the edge that clocks a sink, counted from the source edge
proc latency {pin inversions period} {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    expr {$inversions % 2 ? $arrival - $period / 2.0 : $arrival}
}

set insertion_limit 3.0
set skew_limit 0.6
set register_limit 0.15
set sram_lead_low 0.2
set sram_lead_high 0.3
set list_srams [expr {[info exists ::env(CLOCK_LIST_SRAMS)] && $::env(CLOCK_LIST_SRAMS)}]
set transition_limit 0.5

foreach clock {clk_core clk_fabric} {
    set period [get_property [get_clocks $clock] period]
    lassign [walk_clock $clock] nets sinks tree_cells others
    puts "clock tree: $clock reaches [dict size $sinks] sinks through $tree_cells tree cells\
        on [dict size $nets] nets, $others other loads"

    # Collect latencies of registers and SRAM pins
    set registers {}
    set srams {}
    dict for {pin entry} $sinks {
        lassign $entry kind inversions
        set value [latency $pin $inversions $period]
        if {$kind eq "sram"} { dict set srams $pin $value } else { dict set registers $pin $value }
    }
    if {[dict size $registers] == 0} {
        result 0 "${clock}_sinks" "no register clock pin reached"
        continue
    }
    set all [concat [dict values $registers] [dict values $srams]]
    set latest [tcl::mathfunc::max {*}$all]
    set earliest [tcl::mathfunc::min {*}$all]
    set sum 0.0
    foreach value [dict values $registers] { set sum [expr {$sum + $value}] }
    set mean [expr {$sum / [dict size $registers]}]

    # Insertion delay and skew over every sink
    result [expr {$latest <= $insertion_limit}] "${clock}_insertion" \
        [format "%.3f ns latest, %.3f ns earliest, limit %.1f ns" $latest $earliest $insertion_limit]
    result [expr {$latest - $earliest <= $skew_limit}] "${clock}_skew" \
        [format "%.3f ns over %d registers and %d SRAM pins, limit %.2f ns" [expr {$latest - $earliest}] \
            [dict size $registers] [dict size $srams] $skew_limit]

    # Registers around their mean
    set spread_low [expr {[tcl::mathfunc::min {*}[dict values $registers]] - $mean}]
    set spread_high [expr {[tcl::mathfunc::max {*}[dict values $registers]] - $mean}]
    set outliers 0
    dict for {pin value} $registers {
        if {abs($value - $mean) > $register_limit} {
            incr outliers
            if {$outliers <= 5} { puts [format "     %s arrives %+.3f ns from the mean" $pin [expr {$value - $mean}]] }
        }
    }
    result [expr {$outliers == 0}] "${clock}_registers" \
        [format "mean %.3f ns, %+.3f to %+.3f ns, %d beyond %.2f ns" $mean $spread_low $spread_high $outliers $register_limit]

    # SRAM clock pins ahead of the registers
    if {[dict size $srams]} {
        set misses 0
        set leads {}
        dict for {pin value} $srams {
            set lead [expr {$mean - $value}]
            lappend leads $lead
            if {$list_srams} { puts [format "     sram %s leads by %.3f ns" $pin $lead] }
            if {$lead < $sram_lead_low || $lead > $sram_lead_high} {
                incr misses
                if {$misses <= 5 && !$list_srams} { puts [format "     %s leads by %.3f ns" $pin $lead] }
            }
        }
        # The SRAM window was derived at the slow corner, so the fast corner's leads are only listed
        if {$corner ne "slow"} {
            puts [format "info %-22s %.3f to %.3f ns ahead of the mean at %d pins (window judged at the slow corner)" \
                "${clock}_sram_lead" [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] [llength $leads]]
        } else {
            result [expr {$misses == 0}] "${clock}_sram_lead" \
                [format "%.3f to %.3f ns ahead of the mean at %d pins, %d outside %.1f to %.1f ns" \
                    [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] [llength $leads] $misses \
                    $sram_lead_low $sram_lead_high]
        }
    }

    # Transition at every pin of the clock nets
    set worst 0.0
    set worst_pin ""
    set slow_pins 0
    dict for {name net} $nets {
        foreach iterm [$net getITerms] {
            set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            set slew [get_property [get_pins $pin] slew_max]
            if {$slew > $transition_limit} { incr slow_pins }
            if {$slew > $worst} {
                set worst $slew
                set worst_pin $pin
            }
        }
    }
    result [expr {$slow_pins == 0}] "${clock}_transition" \
        [format "%.3f ns worst at %s, %d pins over %.1f ns" $worst $worst_pin $slow_pins $transition_limit]
}

# Area of the cells that hold repair added, against all standard cells
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set cell_area 0.0
set hold_area 0.0
set named 0
set delay_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match $::env(HOLD_CELL_NAMES) [$inst getName]]} {
        incr named
    } elseif {[string match $::env(HOLD_CELL_MASTERS) [$master getName]]} {
        incr delay_cells
    } else {
        continue
    }
    set hold_area [expr {$hold_area + $area}]
}
set share [expr {$cell_area > 0 ? 100.0 * $hold_area / $cell_area : 100.0}]
result [expr {$cell_area > 0 && $share < 2.0}] hold_buffers \
    [format "%d named as hold repair names them and %d other delay cells, %.0f um2, %.2f%% of %.0f um2, limit 2%%" \
        $named $delay_cells $hold_area $share $cell_area]

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
