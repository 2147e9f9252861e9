# Scan chains by location

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)

source [file join [file dirname [info script]] scan_followers.tcl]

# A plain flop that the scan swap left as a shift-register follower (the
# flow sources this script inside a procedure, so shared names are global)
set ::scan_twin [dict create {*}[string map {: " "} $::env(SCAN_FLOP_MAP)]]
proc plain_flop {inst} {
    dict exists $::scan_twin [[$inst getMaster] getName]
}

# The follower that shifts behind a flop: the plain flop whose data pin its
# Q output drives, if any, also through buffers and inverters that timing
# driven placement may have put on the net
proc follower {inst} {
    set found {}
    set pending [list [[$inst findITerm Q] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "D" && [plain_flop $load]} {
                lappend found $load
            } elseif {[regexp {^sg13g2_(buf|inv)_} [[$load getMaster] getName]]} {
                foreach output [$load getITerms] {
                    if {[$output isOutputSignal]} { lappend pending [$output getNet] }
                }
            }
        }
    }
    if {[llength $found] > 1} {
        error "[$inst getName] drives [llength $found] plain flops, which cannot all follow it"
    }
    lindex $found 0
}

# A segment is a scan flop and the followers behind it, in shift order
proc segment {head} {
    set members [list $head]
    set next [follower $head]
    while {$next ne ""} {
        lappend members $next
        set next [follower $next]
    }
    return $members
}

# Sort segments into columns by their scan flop, running up one column and
# down the next
proc serpentine {segments column_width} {
    set keyed {}
    foreach segment $segments {
        lassign [[lindex $segment 0] getLocation] x y
        set column [expr {int($x / $column_width)}]
        set height [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $height [[lindex $segment 0] getName] $segment]
    }
    lmap entry [lsort -index 0 -integer [lsort -index 1 -integer $keyed]] { lindex $entry 3 }
}

# Rebuild a placed follower as its scan twin, where a chain has to begin
# inside a segment
proc make_scan {inst} {
    set block [ord::get_db_block]
    set name [$inst getName]
    set twin [[ord::get_db] findMaster [dict get $::scan_twin [[$inst getMaster] getName]]]
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { lappend connections [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections { [$scan findITerm $pin] connect $net }
    [$scan findITerm SCE] connect [[$block findBTerm scan_en] getNet]
    $scan setLocation {*}$location
    $scan setPlacementStatus $status
    return $scan
}

# Collect segments by clock domain, each from its scan flop
set domains [dict create clk_core {} clk_fabric {}]
set reached [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $domains $port]} {
        error "[$inst getName] is clocked from '$port', which no chain serves"
    }
    set members [segment $inst]
    foreach member $members { dict set reached [$member getName] 1 }
    dict lappend domains $port $members
}
set followers 0
foreach inst [$block getInsts] {
    if {![plain_flop $inst]} continue
    incr followers
    if {![dict exists $reached [$inst getName]]} {
        error "plain flop [$inst getName] follows no scan flop"
    }
}
proc flop_count {segments} {
    set count 0
    foreach segment $segments { incr count [llength $segment] }
    return $count
}
# Walk the serpentine order, taking next the segment among the next few
# whose scan flop lies nearest the last segment's end, since a segment can
# end far from where it begins
proc nearest_order {segments window} {
    set ordered {}
    set end ""
    while {[llength $segments]} {
        set best 0
        if {$end ne ""} {
            set least ""
            set count [expr {min($window, [llength $segments])}]
            for {set index 0} {$index < $count} {incr index} {
                lassign [[lindex $segments $index 0] getLocation] x y
                set distance [expr {abs($x - [lindex $end 0]) + abs($y - [lindex $end 1])}]
                if {$least eq "" || $distance < $least} {
                    set least $distance
                    set best $index
                }
            }
        }
        set segment [lindex $segments $best]
        set segments [lreplace $segments $best $best]
        lappend ordered $segment
        set end [[lindex $segment end] getLocation]
    }
    return $ordered
}
set column_width [expr {round($::env(SCAN_COLUMN_WIDTH) * $dbu)}]
set window $::env(SCAN_ORDER_WINDOW)
set fabric [nearest_order [serpentine [dict get $domains clk_fabric] $column_width] $window]
set core [nearest_order [serpentine [dict get $domains clk_core] $column_width] $window]
set fabric_count [flop_count $fabric]
set total [expr {$fabric_count + [flop_count $core]}]

# Share the flops out evenly, the fabric flops heading chain 0
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend lengths [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
}
if {$fabric_count >= [lindex $lengths 0]} {
    error "$fabric_count fabric flops do not fit one chain"
}

# Take so many flops off the front of a list of segments; a segment that
# straddles the count is cut there, and its part behind the cut begins at a
# flop rebuilt as a scan flop
set ::cuts 0
proc take {segments count} {
    set taken {}
    while {$count > 0} {
        set segments [lassign $segments segment]
        if {[llength $segment] <= $count} {
            lappend taken $segment
            incr count -[llength $segment]
        } else {
            lappend taken [lrange $segment 0 [expr {$count - 1}]]
            set rest [lrange $segment $count end]
            set rest [lreplace $rest 0 0 [make_scan [lindex $rest 0]]]
            set segments [linsert $segments 0 $rest]
            incr ::cuts
            set count 0
        }
    }
    list $taken $segments
}

# Move a segment that ends on a synchronizer's first stage off the end of a
# chain's part
set tail_pattern $::env(SCAN_TAIL_EXCLUDE)
proc settle_tail {segments pattern} {
    set last [expr {[llength $segments] - 1}]
    for {set index $last} {$index > 0} {incr index -1} {
        if {![string match $pattern [[lindex $segments $index end] getName]]} break
    }
    set keep [lindex $segments $index]
    lreplace [linsert $segments end $keep] $index $index
}
set fabric [settle_tail $fabric $tail_pattern]

# Give each flop's Q a net that the next scan input can share
proc output_net {inst} {
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $q connect $net
    }
    $q getNet
}

# Tie a port net apart from the constant that the RTL gave it
proc release_output {port} {
    set net [$port getNet]
    $port disconnect
    if {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads 0
        foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
        if {$loads == 0} {
            foreach iterm [$net getITerms] { odb::dbInst_destroy [$iterm getInst] }
            odb::dbNet_destroy $net
        }
    }
}

set enable_net [[$block findBTerm scan_en] getNet]

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set remaining $core
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [lindex $lengths $chain]
    if {$chain == 0} {
        lassign [take $remaining [expr {$length - $fabric_count}]] members remaining
    } elseif {$chain == $chain_count - 1} {
        set members $remaining
        set remaining {}
    } else {
        lassign [take $remaining $length] members remaining
    }
    set members [settle_tail $members $tail_pattern]

    # Feed the chain from its scan input
    set input_port [$block findBTerm "scan_in\[$chain\]"]
    set previous [$input_port getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $input_port connect $previous
    }

    # Pass from the fabric flops to the core flops through a lockup latch
    # that is open while the fabric clock is low, so that the core flop
    # sees the last fabric bit held for half a cycle
    if {$chain == 0} {
        foreach segment $fabric {
            [[lindex $segment 0] findITerm SCD] connect $previous
            set previous [output_net [lindex $segment end]]
        }
        set last_fabric [lindex $fabric end end]
        set latch [odb::dbInst_create $block [$db findMaster $::env(SCAN_LOCKUP_CELL)] scan_lockup_0]
        set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] scan_lockup_0_tie]
        set tie_net [odb::dbNet_create $block scan_lockup_0_release]
        set latch_net [odb::dbNet_create $block scan_lockup_0_q]
        [$tie findITerm L_HI] connect $tie_net
        [$latch findITerm RESET_B] connect $tie_net
        [$latch findITerm D] connect $previous
        [$latch findITerm GATE_N] connect [[$last_fabric findITerm CLK] getNet]
        [$latch findITerm Q] connect $latch_net
        foreach cell [list $latch $tie] {
            $cell setLocation {*}[$last_fabric getLocation]
            $cell setPlacementStatus PLACED
        }
        set previous $latch_net
    }

    foreach segment $members {
        [[lindex $segment 0] findITerm SCD] connect $previous
        set previous [output_net [lindex $segment end]]
    }

    # Drive the scan output from the last flop through a gate on scan_en,
    # so that the output stays low and known in functional mode, where the
    # last flop may hold datapath bits without a reset
    set output_port [$block findBTerm "scan_out\[$chain\]"]
    release_output $output_port
    set gate [odb::dbInst_create $block [$db findMaster sg13g2_and2_1] "scan_out_gate_$chain"]
    set gated_net [odb::dbNet_create $block "scan_out_gated_$chain"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $enable_net
    [$gate findITerm X] connect $gated_net
    $gate setLocation {*}[[lindex $members end end] getLocation]
    $gate setPlacementStatus PLACED
    $output_port connect $gated_net

    set count [expr {$chain == 0 ? $fabric_count + [flop_count $members] : [flop_count $members]}]
    puts $report "chain $chain length $count fabric [expr {$chain == 0 ? $fabric_count : 0}] last [[lindex $members end end] getName]"
}
close $report
puts "scan: $total flops in $chain_count chains of [lindex $lengths end] to [lindex $lengths 0], [expr {$followers - $::cuts}] of them plain followers, $::cuts segments cut at a chain's start"
