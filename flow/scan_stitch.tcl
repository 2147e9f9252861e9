# Scan chains by location

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)

# Trace a clock net back through buffers and gates to its port
proc clock_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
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

# Sort flops into columns, running up one column and down the next
proc serpentine {flops column_width} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set column [expr {int($x / $column_width)}]
        set height [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $height [$inst getName] $inst]
    }
    lmap entry [lsort -index 0 -integer [lsort -index 1 -integer $keyed]] { lindex $entry 3 }
}

# Collect scan flops by clock domain
set domains [dict create clk_core {} clk_fabric {}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $domains $port]} {
        error "[$inst getName] is clocked from '$port', which no chain serves"
    }
    dict lappend domains $port $inst
}
set column_width [expr {round($::env(SCAN_COLUMN_WIDTH) * $dbu)}]
set fabric [serpentine [dict get $domains clk_fabric] $column_width]
set core [serpentine [dict get $domains clk_core] $column_width]
set total [expr {[llength $fabric] + [llength $core]}]

# Share the flops out evenly, the fabric flops heading chain 0
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend lengths [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
}
if {[llength $fabric] >= [lindex $lengths 0]} {
    error "[llength $fabric] fabric flops do not fit one chain"
}

# Move a synchronizer's first stage off the end of a segment
set tail_pattern $::env(SCAN_TAIL_EXCLUDE)
proc settle_tail {segment pattern} {
    set last [expr {[llength $segment] - 1}]
    for {set index $last} {$index > 0} {incr index -1} {
        if {![string match $pattern [[lindex $segment $index] getName]]} break
    }
    set keep [lindex $segment $index]
    lreplace [linsert $segment end $keep] $index $index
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

set start 0
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [lindex $lengths $chain]
    if {$chain == 0} {
        set members [lrange $core 0 [expr {$length - [llength $fabric] - 1}]]
        set start [llength $members]
    } else {
        set members [lrange $core $start [expr {$start + $length - 1}]]
        incr start $length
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
        foreach inst $fabric {
            [$inst findITerm SCD] connect $previous
            set previous [output_net $inst]
        }
        set last_fabric [lindex $fabric end]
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

    foreach inst $members {
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst]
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
    $gate setLocation {*}[[lindex $members end] getLocation]
    $gate setPlacementStatus PLACED
    $output_port connect $gated_net

    set count [expr {$chain == 0 ? [llength $fabric] + [llength $members] : [llength $members]}]
    puts $report "chain $chain length $count fabric [expr {$chain == 0 ? [llength $fabric] : 0}] last [[lindex $members end] getName]"
}
close $report
puts "scan: $total flops in $chain_count chains of [lindex $lengths end] to [lindex $lengths 0]"
