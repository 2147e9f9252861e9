# Clock tree crossings of the middle macro row
#
# The middle row of macros runs almost across the core, and no signal layer
# up to Metal5 crosses a macro north to south: Metal4 is the macros' own,
# and Metal5 runs east to west. A clock net that joins the two sides must
# go round the end of the row, which on the routed layout of release 1.1
# made nets of 228 um between their pins 2,240 um long. The tree builder
# balances on straight wires and does not see this.
#
# Where the builder puts a branch point inside the row, legalization moves
# the tree cell to the nearer side, which is often the side away from its
# driver. A path that comes from one side, turns at such a cell and goes
# back to loads on its first side then crosses the row twice. Each tree
# cell whose driver lies on the other side of the same stretch of the row
# and which drives loads on its driver's side gets a twin on its driver's
# side, next to the row at the same x, which takes over those loads. Its
# loads on its own side are crossed to once, as before, and the twin's
# loads not at all.
#
# The twin's path is then shorter than the one that the builder balanced,
# and the cell's own loads come earlier too, since its net no longer
# crosses the row. The placement estimate leads wires round the macros, so
# it sees the crossings: the twin and the cell are each sized, with a delay
# cell before them where the sizes alone come out too early, to bring their
# loads back to the arrival that they had on the estimate before the split.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Stretches of the middle row: macros clear of the core's top and bottom
# edges, joined where less than CLOCK_ROW_JOIN um apart, since a gap that
# narrow holds no vertical clock route
set join [expr {round($::env(CLOCK_ROW_JOIN) * $dbu)}]
set spans {}
set row_low ""
set row_high ""
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMin] <= [$core yMin] || [$box yMax] >= [$core yMax]} continue
    lappend spans [list [$box xMin] [$box xMax]]
    set row_low [expr {$row_low eq "" ? [$box yMin] : min($row_low, [$box yMin])}]
    set row_high [expr {$row_high eq "" ? [$box yMax] : max($row_high, [$box yMax])}]
}
set stretches {}
foreach span [lsort -integer -index 0 $spans] {
    if {[llength $stretches] && [lindex $stretches end 1] + $join >= [lindex $span 0]} {
        lset stretches end 1 [expr {max([lindex $stretches end 1], [lindex $span 1])}]
    } else {
        lappend stretches $span
    }
}
if {![llength $stretches]} {
    error "clock row crossings: no middle macro row found"
}
# The flow sources this inside a procedure: the procedures below read these
set ::crossing_row_low $row_low
set ::crossing_row_high $row_high
set ::crossing_stretches $stretches
puts "clock row crossings: row [expr {double($row_low) / $dbu}] to [expr {double($row_high) / $dbu}] um,\
    [llength $stretches] stretches"

proc crossing_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
# N above the row, S below it, "" level with it
proc crossing_side {inst} {
    lassign [crossing_centre $inst] x y
    expr {$y > $::crossing_row_high ? "N" : ($y < $::crossing_row_low ? "S" : "")}
}
# Index of the stretch above or below x, or -1 in a gap
proc crossing_stretch {inst} {
    lassign [crossing_centre $inst] x y
    set index 0
    foreach stretch $::crossing_stretches {
        if {$x >= [lindex $stretch 0] && $x <= [lindex $stretch 1]} { return $index }
        incr index
    }
    return -1
}
proc crossing_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return NULL
}
proc crossing_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

# The buffers and inverters of the clock trees
proc crossing_tree_cells {block} {
    set cells {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [crossing_driver $net]
        if {$driver eq "NULL"} continue
        if {[regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} { lappend cells $driver }
    }
    return $cells
}


proc crossing_arrival {pin} {
    set sta_pin [get_pins $pin]
    expr {max([get_property $sta_pin arrival_max_rise], [get_property $sta_pin arrival_max_fall])}
}
proc crossing_pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Find the cells whose paths turn back across the row: a cell with loads on
# the other side of its stretch, one of whose drivers up the tree, within
# CLOCK_ROW_DEPTH levels, lies on that side of the same stretch
proc crossing_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] in {A CLK GATE}} {
            return [$iterm getNet]
        }
    }
    return NULL
}
set_propagated_clock [all_clocks]
unset_timing_derate
estimate_parasitics -placement
set splits {}
foreach cell [crossing_tree_cells $block] {
    set side [crossing_side $cell]
    set stretch [crossing_stretch $cell]
    if {$side eq "" || $stretch < 0} continue
    set output [crossing_output $cell]
    if {$output eq "NULL"} continue
    set other [expr {$side eq "N" ? "S" : "N"}]
    set back {}
    foreach iterm [$output getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[crossing_side $load] eq $other && [crossing_stretch $load] == $stretch} { lappend back $iterm }
    }
    if {![llength $back]} continue
    # Walk up through buffers and inverters only, never past a clock gate,
    # counting the inverters passed, which the twin must make up for
    set up $cell
    set source NULL
    set inversions 0
    for {set depth 1} {$depth <= $::env(CLOCK_ROW_DEPTH)} {incr depth} {
        set net [crossing_input $up]
        if {$net eq "NULL"} break
        if {$depth > 1 && [string match sg13g2_inv* [[$up getMaster] getName]]} { incr inversions }
        set up [crossing_driver $net]
        if {$up eq "NULL"} break
        if {[crossing_side $up] eq $other && [crossing_stretch $up] == $stretch} {
            set source [crossing_output $up]
            break
        }
        if {![regexp {^sg13g2_(buf|inv)_} [[$up getMaster] getName]]} break
    }
    if {$source ne "NULL"} { lappend splits $cell $source $other $back $depth $inversions }
}

set ::crossing_sizes [dict create inv $::env(CLOCK_ROW_INVERTERS) buf $::env(CLOCK_ROW_BUFFERS)]

# Give each a twin on its driver's side that takes the loads there
set twins [dict create]
set index 0
set clear [expr {round($::env(CLOCK_ROW_CLEARANCE) * $dbu)}]
foreach {cell input side back depth inversions} $splits {
    set targets {}
    set stay {}
    foreach iterm [[crossing_output $cell] getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [crossing_pin_name $iterm]
        if {$iterm in $back} { lappend targets $pin [crossing_arrival $pin] } else { lappend stay $pin [crossing_arrival $pin] }
    }
    # The twin is of the cell's kind, or of the other kind where an odd
    # number of inverters lies between its source and the cell
    set master [$cell getMaster]
    set kind [expr {[string match sg13g2_inv* [$master getName]] ? "inv" : "buf"}]
    set twin_kind [expr {$inversions % 2 ? [dict get {inv buf buf inv} $kind] : $kind}]
    set twin_master [[ord::get_db] findMaster [lindex [dict get $::crossing_sizes $twin_kind] end]]
    set twin [odb::dbInst_create $block $twin_master clock_row_$index]
    set net [odb::dbNet_create $block clock_row_net_$index]
    $net setSigType CLOCK
    foreach iterm [$twin getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "A"} { $iterm connect $input }
        if {[$iterm isOutputSignal]} { $iterm connect $net }
    }
    foreach iterm $back {
        $iterm disconnect
        $iterm connect $net
    }
    lassign [$cell getLocation] x y
    set new_y [expr {$side eq "N" ? $::crossing_row_high + $clear : $::crossing_row_low - $clear - [$twin_master getHeight]}]
    $twin setLocation $x $new_y
    $twin setPlacementStatus PLACED
    dict set twins clock_row_$index [list $cell $targets $twin_kind $x $new_y]
    # The cell itself loses the wire across the row, so its own loads come
    # early: it is trimmed back to their arrival in the same way
    if {[llength $stay]} { dict set twins [$cell getName] [list $cell $stay $kind $x $y] }
    puts [format "clock row crossings: %-32s %s twin clock_row_%d (%s) on the %s side takes %d loads, fed %d levels up" \
        [$cell getName] [$master getName] $index $twin_kind $side [llength $back] $depth]
    incr index
}
global_connect

# Mean miss of a twin's loads from their arrivals before the split, in ns,
# positive where they come late
proc twin_miss {targets} {
    set sum 0.0
    foreach {pin target} $targets { set sum [expr {$sum + [crossing_arrival $pin] - $target}] }
    expr {$sum / ([llength $targets] / 2)}
}

# Try every size on every cell and keep for each the one closest to its loads' arrivals
proc twin_sizes {twins sizes_of} {
    set best [dict create]
    foreach size_index {0 1 2 3 4} {
        dict for {name entry} $twins {
            set cells [dict get $sizes_of [lindex $entry 2]]
            if {$size_index < [llength $cells]} { replace_cell $name [lindex $cells $size_index] }
        }
        estimate_parasitics -placement
        dict for {name entry} $twins {
            set cells [dict get $sizes_of [lindex $entry 2]]
            if {$size_index >= [llength $cells]} continue
            set miss [twin_miss [lindex $entry 1]]
            if {![dict exists $best $name] || abs($miss) < abs([lindex [dict get $best $name] 0])} {
                dict set best $name [list $miss [lindex $cells $size_index]]
            }
        }
    }
    dict for {name choice} $best { replace_cell $name [lindex $choice 1] }
    estimate_parasitics -placement
    return $best
}

# Where the sizes leave a cell's loads too early, put delay cells before it,
# the largest first, one a round, and choose the kind of the newest one
set sizes_of $::crossing_sizes
set delays $::env(CLOCK_ROW_DELAYS)
set tolerance $::env(CLOCK_ROW_TOLERANCE)
set chains [dict create]
set done [dict create]
set delay_index 0
if {[dict size $twins]} {
    twin_sizes $twins $sizes_of
    for {set round 1} {$round <= $::env(CLOCK_ROW_MAX_DELAYS)} {incr round} {
        set newest [dict create]
        dict for {name entry} $twins {
            if {[dict exists $done $name]} continue
            set miss [twin_miss [lindex $entry 1]]
            if {$miss >= -$tolerance} continue
            lassign $entry cell targets kind x y
            set head $name
            if {[dict exists $chains $name] && [llength [dict get $chains $name]]} { set head [lindex [dict get $chains $name] end] }
            set delay [insert_buffer -buffer_cell [lindex $delays end] -load_pins [get_pins $head/A] \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name clock_row_delay_$delay_index -net_name clock_row_delay_net_$delay_index]
            incr delay_index
            if {[catch {$delay getName} delay_name]} { set delay_name [get_full_name $delay] }
            [[[$block findInst $delay_name] findITerm X] getNet] setSigType CLOCK
            dict lappend chains $name $delay_name
            dict set newest $name [list $delay_name $miss]
        }
        if {![dict size $newest]} break
        # Choose the newest cell's kind, or take it out where none comes closer
        set best [dict create]
        foreach kind $delays {
            dict for {name entry} $newest { replace_cell [lindex $entry 0] $kind }
            estimate_parasitics -placement
            dict for {name entry} $newest {
                set miss [twin_miss [lindex [dict get $twins $name] 1]]
                if {![dict exists $best $name] || abs($miss) < abs([lindex [dict get $best $name] 0])} {
                    dict set best $name [list $miss $kind]
                }
            }
        }
        dict for {name entry} $newest {
            lassign $entry delay_name before
            lassign [dict get $best $name] miss kind
            if {abs($miss) < abs($before)} {
                replace_cell $delay_name $kind
            } else {
                if {[$block findInst $delay_name] eq "NULL"} { error "clock row crossings: delay cell $delay_name not found" }
                remove_buffers $delay_name
                dict set chains $name [lrange [dict get $chains $name] 0 end-1]
                dict set done $name 1
            }
        }
        estimate_parasitics -placement
    }
    set best [twin_sizes $twins $sizes_of]
    set delay_cells 0
    dict for {name entry} $twins {
        set chain [expr {[dict exists $chains $name] ? [dict get $chains $name] : {}}]
        incr delay_cells [llength $chain]
        set kinds [lmap cell $chain { [[$block findInst $cell] getMaster] getName }]
        puts [format "clock row crossings: %-28s %-14s %-40s %+.3f ns from the loads' arrival before the split" \
            $name [lindex [dict get $best $name] 1] [expr {[llength $kinds] ? [join $kinds ,] : "no delay cell"}] \
            [twin_miss [lindex $entry 1]]]
    }
    detailed_placement
    puts "clock row crossings: [llength [dict keys $twins clock_row_*]] twins, [dict size $twins] cells trimmed,\
        $delay_cells delay cells"
} else {
    puts "clock row crossings: no path turns back across the row"
}
