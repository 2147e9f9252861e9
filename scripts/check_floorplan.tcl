# Floorplan and scan target check

source [file join [file dirname [info script]] .. flow lookup.tcl]

set passed 0
set failed 0
proc result {ok name detail} {
    global passed failed
    if {$ok} { incr passed } else { incr failed }
    puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

# Load the layout, then apply an edit if one is given
set layout $::env(CHECK_LAYOUT)
puts "check: reading $layout"
if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
    read_def $layout
}
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
    puts "check: applying $::env(CHECK_EDIT)"
    source $::env(CHECK_EDIT)
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]
set centre [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]

# Outline and utilization
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set aspect [expr {$die_width / $die_height}]
result [expr {abs($aspect - $::env(FLOORPLAN_ASPECT)) < 0.01 * $::env(FLOORPLAN_ASPECT)}] outline \
    [format "%.1f x %.1f um, aspect %.3f" $die_width $die_height $aspect]
set target $::env(FLOORPLAN_UTILIZATION)
set row_limited [expr {$utilization < $target - 0.01}]
result [expr {$utilization <= $::env(PLACED_UTILIZATION_CEILING)}] utilization \
    [format "%.1f%% of the core, %.0f%% planned, cells %.0f um2%s" [expr {100 * $utilization}] [expr {100 * $target}] $cell_area \
        [expr {$row_limited ? ", below plan because the south row sets the width" : ""}]]

# Macro rows, orientations and mirroring
set gap $::env(MACRO_GAP)
proc box {inst} {
    set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set bbox [$inst getBBox]
    list [expr {[$bbox xMin] / $dbu}] [expr {[$bbox yMin] / $dbu}] [expr {[$bbox xMax] / $dbu}] [expr {[$bbox yMax] / $dbu}]
}
proc pin_side {inst} {
    set low 0
    set high 0
    lassign [box $inst] - bottom - top
    set middle [expr {($bottom + $top) / 2}]
    set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set y [expr {[[$iterm getBBox] yMin] / $dbu}]
        if {$y < $middle} { incr low } else { incr high }
    }
    expr {$low > $high ? "S" : "N"}
}
set orient_ok 1
set face_ok 1
set mirror_ok 1
set gap_ok 1
set planned {}
foreach row {SOUTH MIDDLE NORTH} {
    set previous_right [expr {[$core xMin] / $dbu}]
    set after_gap 1
    foreach entry [concat $::env(MACRO_ROW_$row) gap] {
        if {$entry eq "gap"} {
            set after_gap 1
            continue
        }
        lassign [split $entry :] path facing
        set inst [find_macro $path]
        lappend planned $inst
        lassign [box $inst] left bottom right top
        if {[$inst getOrient] ni {R0 MX MY R180}} {
            set orient_ok 0
            puts "     $path is turned [$inst getOrient]"
        }
        if {[pin_side $inst] ne $facing} {
            set face_ok 0
            puts "     $path faces [pin_side $inst], planned $facing"
        }
        if {$after_gap && $left - $previous_right < $gap - 0.02} {
            set gap_ok 0
            puts [format "     %s leaves a gap of %.2f um on its west side" $path [expr {$left - $previous_right}]]
        }
        if {[string match u_lane0/* $path]} {
            set twin [find_macro [string map {u_lane0/ u_lane1/} $path]]
            lassign [box $twin] twin_left - twin_right
            if {abs(($left + $right) / 2 + ($twin_left + $twin_right) / 2 - 2 * $centre) > 1.0} {
                set mirror_ok 0
                puts "     $path and its lane 1 twin do not mirror about the centre"
            }
        }
        set previous_right $right
        set after_gap 0
    }
    set east_gap [expr {[$core xMax] / $dbu - $previous_right}]
    if {$east_gap < $gap - 0.02} {
        set gap_ok 0
        puts [format "     row %s leaves %.2f um at its east end" $row $east_gap]
    }
}
set macros 0
foreach inst [$block getInsts] { if {[$inst isBlock]} { incr macros } }
result [expr {$macros == [llength $planned]}] macro_count "$macros placed, [llength $planned] planned"
result $orient_ok macro_orientation "R0, MX, MY and R180 only"
result $face_ok macro_pins "pin edges face their channels"
result $mirror_ok lane_mirror "lane 1 mirrors lane 0 about x = [format %.1f $centre] um"
result $gap_ok macro_gaps "at least $gap um at the row ends and beside the centre"

# Keep-outs round the macros
set halo $::env(MACRO_HALO)
set intruders 0
set macro_boxes [lmap inst $planned { box $inst }]
foreach inst [$block getInsts] {
    if {[$inst isBlock] || ![$inst isPlaced]} continue
    lassign [box $inst] left bottom right top
    foreach macro_box $macro_boxes {
        lassign $macro_box macro_left macro_bottom macro_right macro_top
        if {$right > $macro_left - $halo + 0.01 && $left < $macro_right + $halo - 0.01 &&
            $top > $macro_bottom - $halo + 0.01 && $bottom < $macro_top + $halo - 0.01} {
            incr intruders
            if {$intruders <= 5} { puts "     [$inst getName] lies inside a macro keep-out" }
        }
    }
}
result [expr {$intruders == 0}] keep_outs "$intruders cells within $halo um of a macro"

# Pin sides
proc pin_place {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set die [[ord::get_db_block] getDieArea]
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            set x [expr {([$shape xMin] + [$shape xMax]) / 2.0 / $dbu}]
            set y [expr {([$shape yMin] + [$shape yMax]) / 2.0 / $dbu}]
            set side [expr {[$shape yMin] <= [$die yMin] ? "bottom" : [$shape yMax] >= [$die yMax] ? "top" :
                [$shape xMin] <= [$die xMin] ? "left" : [$shape xMax] >= [$die xMax] ? "right" : "inside"}]
            return [list $side $x $y [[$shape getTechLayer] getName]]
        }
    }
    return {unplaced 0 0 none}
}
lassign [box [find_macro u_lane0/u_pfb/u_tap3]] - - inner_tap_right
lassign [box [find_macro u_coef/u_ram]] coef_left
lassign [box [find_macro u_readout/u_corr0]] - - corr0_right
lassign [box [find_macro u_readout/u_corr1]] corr1_left
set rules [list \
    {smp0_*} bottom 0 $centre \
    {smp1_*} bottom $centre $die_width \
    {clk_core rst_core_n} bottom $inner_tap_right $coef_left \
    {res_*} top $corr0_right $corr1_left \
    {ahb_* irq clk_fabric rst_fabric_n scan_* test_mode} left 0 $die_height]
set misplaced 0
set layer_misses 0
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lassign [pin_place $name] side x y layer
    if {$layer ni $signal_layers} { incr layer_misses }
    foreach {patterns want low high} $rules {
        set hit 0
        foreach pattern $patterns { if {[string match $pattern $name]} { set hit 1 } }
        if {!$hit} continue
        set along [expr {$want in {left right} ? $y : $x}]
        if {$side ne $want || $along < $low || $along > $high} {
            incr misplaced
            if {$misplaced <= 5} { puts [format "     %s lies %s at %.1f, planned %s %.1f to %.1f" $name $side $along $want $low $high] }
        }
        break
    }
}
result [expr {$misplaced == 0}] pin_sides "$misplaced pins off their planned edge and span"

# Routing layers
set low_layer $::env(MIN_ROUTING_LAYER)
set high_layer $::env(MAX_ROUTING_LAYER)
result [expr {$low_layer in $signal_layers && $high_layer in $signal_layers && $layer_misses == 0}] signal_layers \
    "routing $low_layer to $high_layer, $layer_misses pins above Metal5"
set supply_pin_layers {}
set top_shapes 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach shape [$bpin getBoxes] { lappend supply_pin_layers [[$shape getTechLayer] getName] }
        }
    }
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia] && [[$shape getTechLayer] getName] eq "TopMetal2"} { incr top_shapes }
        }
    }
}
set supply_pin_layers [lsort -unique $supply_pin_layers]
result [expr {$supply_pin_layers eq "TopMetal1" && $top_shapes == 0}] supply_layers \
    "supply pins on [join $supply_pin_layers {, }], $top_shapes supply shapes on TopMetal2"

# Scan chains, traced from each scan input
# Every flop: scan flops, and the plain flops that the scan swap left as
# shift-register followers, which shift from their data pin
proc plain_flop {master} { regexp {^sg13g2_dfrbpq?_[0-9]+$} $master }
set scan_flops {}
set plain_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] ne "NULL" || [plain_flop [$master getName]]} { dict set scan_flops [$inst getName] 0 }
    if {[plain_flop [$master getName]]} { incr plain_flops }
}
proc clock_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] } }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            foreach input [[$iterm getInst] getITerms] {
                if {[[$input getMTerm] getName] in {A CLK}} { set next [$input getNet] }
            }
        }
        set net $next
    }
    return ""
}

# Collect the scan inputs, lockup latches and scan outputs that a net
# reaches through the buffers and inverters that repair may have put on it
proc scan_loads {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {$pin eq "SCD" || ($pin eq "D" && [plain_flop $master])} {
                lappend found [list flop $inst $pin]
            } elseif {$pin eq "D" && $master eq $::env(SCAN_LOCKUP_CELL)} {
                lappend found [list latch $inst]
            } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master] || [string match scan_out_gate_* [$inst getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
                }
            }
        }
    }
    return $found
}

set lengths {}
set chain_faults 0
set hops 0
set hop_length 0.0
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set domains {}
    set latches 0
    set last ""
    set ends_at_port 0
    set previous_place ""
    while {$net ne "NULL"} {
        set loads [scan_loads $net]
        set net "NULL"
        if {[llength $loads] > 1} {
            puts "     chain $chain branches after '$last'"
            break
        }
        if {![llength $loads]} break
        lassign [lindex $loads 0] kind target pin
        # The stitching chooses the hops into scan inputs; a follower sits
        # where its function placed it
        if {$kind ne "port"} {
            set place [$target getLocation]
            if {$previous_place ne "" && $pin ne "D"} {
                incr hops
                set hop_length [expr {$hop_length + (abs([lindex $place 0] - [lindex $previous_place 0]) +
                    abs([lindex $place 1] - [lindex $previous_place 1])) / $dbu}]
            }
            set previous_place $place
        }
        if {$kind eq "port"} {
            set ends_at_port [expr {$target eq "scan_out\[$chain\]"}]
        } elseif {$kind eq "flop"} {
            incr length
            dict incr scan_flops [$target getName]
            set domain [clock_port [[$target findITerm CLK] getNet]]
            if {[lindex $domains end] ne $domain} { lappend domains $domain }
            set last [$target getName]
            set net [[$target findITerm Q] getNet]
        } elseif {$kind eq "latch"} {
            incr latches
            set net [[$target findITerm Q] getNet]
        }
    }
    lappend lengths $length
    set expected [expr {$chain == 0 && [llength $domains] == 2 ? {clk_fabric clk_core} : [lrange $domains 0 0]}]
    if {!$ends_at_port || $domains ne $expected || $latches != ([llength $domains] - 1) ||
        [string match $::env(SCAN_TAIL_EXCLUDE) $last] || ($chain != 0 && [llength $domains] != 1)} {
        incr chain_faults
        puts "     chain $chain: $length flops, domains $domains, $latches lockup latches, ends on '$last'"
    }
}
set unchained 0
set twice 0
dict for {name count} $scan_flops {
    if {$count == 0} { incr unchained }
    if {$count > 1} { incr twice }
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread [expr {$longest > 0 ? double($longest - $shortest) / $longest : 1.0}]
result [expr {$chain_faults == 0 && $unchained == 0 && $twice == 0}] scan_chains \
    "[llength $lengths] chains, $unchained flops outside them, $twice on two, $plain_flops plain followers among the flops"
result [expr {$spread <= 0.02}] scan_balance [format "%d to %d flops, %.1f%% apart" $shortest $longest [expr {100 * $spread}]]
# The wire that the stitching adds, shared over the flops in the chains: a
# plain follower joins its chain over its functional wire and adds none
set chained [tcl::mathop::+ {*}$lengths]
set per_flop [expr {$chained ? $hop_length / $chained : 0.0}]
set mean_hop [expr {$hops ? $hop_length / $hops : 0.0}]
result [expr {$hops > 0 && $per_flop <= $::env(SCAN_COLUMN_WIDTH)}] scan_order \
    [format "%.1f um of stitched wire per chained flop, %.0f mm in all, %.1f um on average over %d stitched hops" \
        $per_flop [expr {$hop_length / 1000}] $mean_hop $hops]

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
