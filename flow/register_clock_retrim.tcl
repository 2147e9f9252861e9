# Register clock spread trim on the routed wires
#
# The plan keeps every register's clock within 0.15 ns of the registers'
# mean. The tree builder balances on straight wires, and routing round the
# macro rows moves whole branches by up to about 0.15 ns. Each branch of the
# core clock whose registers all lie to one side of the mean, with one of
# them past REGISTER_CLOCK_RETRIM_LIMIT, is found at its highest tree cell
# that drives no SRAM clock pin, counting registers behind clock gates as
# beneath the cells above the gate and delay cells as tree cells, and that
# cell takes the size of its kind, of CLOCK_ROW_INVERTERS or
# REGISTER_CLOCK_RETRIM_BUFFERS, that brings the branch's registers furthest
# inside the limit: a smaller one delays an early branch, a larger one hastens
# a late one. The extracted wires stay in use, and the nets of a resized cell
# are routed again with the rest of the ECO.

set retrim_limit $::env(REGISTER_CLOCK_RETRIM_LIMIT)
set retrim_sizes [dict create inv $::env(CLOCK_ROW_INVERTERS) buf $::env(REGISTER_CLOCK_RETRIM_BUFFERS)]
set block [ord::get_db_block]
unset_timing_derate

proc retrim_input_net {inst} {
    if {[[$inst getMaster] getName] eq $::env(SCAN_CLOCK_GATE)} { return [[$inst findITerm CLK] getNet] }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return NULL
}
proc retrim_tree_cell {inst} {
    regexp {^sg13g2_(buf|inv|dlygate4sd[123])_} [[$inst getMaster] getName]
}

# The tree cells above each register and each SRAM clock pin, through clock gates
array unset below
array unset has_sram
set registers {}
foreach pin [get_pins -of_objects [all_registers -clock clk_core -edge_triggered] -filter "is_register_clock"] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set up [expr {[[$inst getMaster] isBlock] ? "sram" : "register"}]
    set cell $inst
    while 1 {
        if {$cell eq $inst} { set net [$iterm getNet] } else { set net [retrim_input_net $cell] }
        if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} break
        set cell [[$net getFirstOutput] getInst]
        # Clock gates are walked through, never resized
        if {[[$cell getMaster] getName] eq $::env(SCAN_CLOCK_GATE)} continue
        if {![retrim_tree_cell $cell]} break
        if {$up eq "sram"} {
            set has_sram([$cell getName]) 1
        } else {
            lappend below([$cell getName]) [get_full_name $pin]
        }
    }
    if {$up eq "register"} { lappend registers [get_full_name $pin] }
}
if {![llength $registers]} { error "register clock retrim: no register of clk_core found" }

proc retrim_arrivals {pins} {
    lmap pin $pins { get_property [get_pins $pin] arrival_max_rise }
}
proc retrim_mean {registers} {
    set sum 0.0
    foreach value [retrim_arrivals $registers] { set sum [expr {$sum + $value}] }
    expr {$sum / [llength $registers]}
}
# The furthest that a branch's registers lie from the mean
proc retrim_reach {pins mean} {
    set values [retrim_arrivals $pins]
    expr {max([tcl::mathfunc::max {*}$values] - $mean, $mean - [tcl::mathfunc::min {*}$values])}
}

# Find the branches that lie wholly to one side, at their highest cell
set mean [retrim_mean $registers]
set branches [dict create]
foreach name [array names below] {
    if {[info exists has_sram($name)]} continue
    set values [retrim_arrivals $below($name)]
    set low [expr {[tcl::mathfunc::min {*}$values] - $mean}]
    set high [expr {[tcl::mathfunc::max {*}$values] - $mean}]
    if {!(($high < 0 && $low < -$retrim_limit) || ($low > 0 && $high > $retrim_limit))} continue
    # Keep only the highest cell of such a branch
    set parent [[retrim_input_net [$block findInst $name]] getFirstOutput]
    if {$parent ne "NULL"} {
        set parent [[$parent getInst] getName]
        if {[info exists below($parent)] && ![info exists has_sram($parent)]} {
            set parent_values [retrim_arrivals $below($parent)]
            set parent_low [expr {[tcl::mathfunc::min {*}$parent_values] - $mean}]
            set parent_high [expr {[tcl::mathfunc::max {*}$parent_values] - $mean}]
            if {($high < 0 && $parent_high < 0) || ($low > 0 && $parent_low > 0)} continue
        }
    }
    dict set branches $name [expr {$high < 0 ? "early" : "late"}]
}

# Try every size of its kind on each branch's cell, keep the best
set best [dict create]
set start [dict create]
dict for {name way} $branches {
    dict set start $name [list [[[$block findInst $name] getMaster] getName] [retrim_reach $below($name) $mean]]
}
set retrim_most [expr {max([llength [dict get $retrim_sizes inv]], [llength [dict get $retrim_sizes buf]])}]
for {set size_index 0} {$size_index < $retrim_most} {incr size_index} {
    dict for {name way} $branches {
        set kind [expr {[string match sg13g2_inv* [lindex [dict get $start $name] 0]] ? "inv" : "buf"}]
        set cells [dict get $retrim_sizes $kind]
        if {$size_index < [llength $cells]} { replace_cell $name [lindex $cells $size_index] }
    }
    set mean_now [retrim_mean $registers]
    dict for {name way} $branches {
        set kind [expr {[string match sg13g2_inv* [lindex [dict get $start $name] 0]] ? "inv" : "buf"}]
        set cells [dict get $retrim_sizes $kind]
        if {$size_index >= [llength $cells]} continue
        set reach [retrim_reach $below($name) $mean_now]
        if {![dict exists $best $name] || $reach < [lindex [dict get $best $name] 1]} {
            dict set best $name [list [lindex $cells $size_index] $reach]
        }
    }
}
dict for {name choice} $best {
    lassign [dict get $start $name] first_cell first_reach
    if {[lindex $choice 1] >= $first_reach} { dict set best $name [list $first_cell $first_reach] }
    replace_cell $name [lindex [dict get $best $name] 0]
}
set mean_now [retrim_mean $registers]
dict for {name way} $branches {
    lassign [dict get $start $name] first_cell first_reach
    puts [format "register clock retrim: %-32s %-5s %3d registers  %-14s %.3f -> %-14s %.3f ns from the mean" \
        $name $way [llength $below($name)] $first_cell $first_reach [lindex [dict get $best $name] 0] \
        [retrim_reach $below($name) $mean_now]]
}
puts "register clock retrim: [dict size $branches] branches past $retrim_limit ns on one side of the mean"

# A branch that no size of its own top cell brings inside the limit, such as
# one behind a clock gate, which has a single size, is trimmed further up:
# the buffer or inverter that drives the gate or the top cell takes the size
# that brings all registers beneath it, through gates too, closest to the
# mean, if that is better than before and keeps the SRAM leads beneath it
# in their window (below). Where the
# branch is still outside, the next cell up is tried, up to
# REGISTER_CLOCK_RETRIM_LEVELS cells, since the slow stage of a branch can be
# a small balancing buffer that the tree builder put a few levels higher.
proc retrim_registers_beneath {inst} {
    set pins {}
    set pending [list $inst]
    while {[llength $pending]} {
        set pending [lassign $pending cell]
        foreach output [$cell getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            foreach sink [[$output getNet] getITerms] {
                if {![$sink isInputSignal]} continue
                set load [$sink getInst]
                set name "[$load getName]/[[$sink getMTerm] getName]"
                if {[get_property [get_pins $name] is_register_clock]} {
                    if {![[$load getMaster] isBlock]} { lappend pins $name }
                } else {
                    lappend pending $load
                }
            }
        }
    }
    return $pins
}
proc retrim_cell_above {inst} {
    set input_pin NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input_pin $iterm }
    }
    if {$input_pin eq "NULL" || [[$input_pin getNet] getFirstOutput] eq "NULL"} { return NULL }
    set cell [[[$input_pin getNet] getFirstOutput] getInst]
    if {[[$cell getMaster] getName] eq $::env(SCAN_CLOCK_GATE)} {
        set input_pin [$cell findITerm CLK]
        if {[$input_pin getNet] eq "NULL" || [[$input_pin getNet] getFirstOutput] eq "NULL"} { return NULL }
        set cell [[[$input_pin getNet] getFirstOutput] getInst]
    }
    return $cell
}
# A cell above SRAM clock pins may change only where every SRAM lead stays
# SRAM_CLOCK_RETRIM_MARGIN inside the window, or moves no nearer its edge.
# Before the last round a lead may also pass the high edge by up to
# SRAM_CLOCK_RETRIM_REACH, which the next round's leaf trim takes back.
lassign $::env(SRAM_CLOCK_WINDOW) lead_low lead_high
set lead_margin $::env(SRAM_CLOCK_RETRIM_MARGIN)
set lead_over [expr {$eco_round < $::env(ECO_CLOCK_ROUNDS) ? $::env(SRAM_CLOCK_RETRIM_REACH) : -$lead_margin}]
set sram_leaves [sram_clock_leaves [sram_clock_pin_list]]
proc retrim_leads_kept {before after} {
    global lead_low lead_high lead_margin lead_over
    dict for {leaf lead} $after {
        set was [dict get $before $leaf]
        if {$lead >= $lead_low + $lead_margin && $lead <= $lead_high + $lead_over} continue
        if {min($lead - $lead_low, $lead_high - $lead) < min($was - $lead_low, $lead_high - $was)} { return 0 }
    }
    return 1
}
set mean_now [retrim_mean $registers]
set raised 0
dict for {name way} $branches {
    set cell [$block findInst $name]
    for {set level 0} {$level < $::env(REGISTER_CLOCK_RETRIM_LEVELS)} {incr level} {
        if {[retrim_reach $below($name) $mean_now] <= $retrim_limit} break
        set cell [retrim_cell_above $cell]
        if {$cell eq "NULL"} break
        set cell_name [$cell getName]
        if {![retrim_tree_cell $cell]} break
        set guard_srams [info exists has_sram($cell_name)]
        if {$guard_srams} { set leads_before [leaf_leads $sram_leaves] }

        # The cell above takes its best size for all registers beneath it
        set pins [retrim_registers_beneath $cell]
        set first_cell [[$cell getMaster] getName]
        set first_reach [retrim_reach $pins $mean_now]
        set kind [expr {[string match sg13g2_inv* $first_cell] ? "inv" : "buf"}]
        set choice [list $first_cell $first_reach]
        foreach size [dict get $retrim_sizes $kind] {
            replace_cell $cell_name $size
            set reach [retrim_reach $pins [retrim_mean $registers]]
            if {$guard_srams && ![retrim_leads_kept $leads_before [leaf_leads $sram_leaves]]} continue
            if {$reach < [lindex $choice 1]} { set choice [list $size $reach] }
        }
        replace_cell $cell_name [lindex $choice 0]
        set mean_now [retrim_mean $registers]
        if {[lindex $choice 0] ne $first_cell} { incr raised }
        puts [format "register clock retrim: above %-26s %-26s %5d registers  %-14s %.3f -> %-14s %.3f ns from the mean" \
            $name $cell_name [llength $pins] $first_cell $first_reach [lindex $choice 0] [retrim_reach $pins $mean_now]]
    }
}
puts "register clock retrim: $raised cells above such branches resized"

# Restore the derates of the constraints for the repair that follows
read_sdc $eco_sdc
set_propagated_clock [all_clocks]
