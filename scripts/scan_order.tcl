# Scan chain order of a layout

read_db $::env(LAYOUT_DB)
if {[info exists ::env(LAYOUT_EDIT)] && $::env(LAYOUT_EDIT) ne ""} {
    puts "scan order: applying $::env(LAYOUT_EDIT)"
    source $::env(LAYOUT_EDIT)
}
set block [ord::get_db_block]

# Find the chain elements that a net reaches through buffers and
# inverters, each with the number of inversions on the way: scan inputs of
# scan flops, data inputs of the plain flops that the scan swap left as
# shift-register followers, lockup latches and scan outputs
proc chain_loads {net} {
    set found {}
    set pending [list $net 0]
    while {[llength $pending]} {
        set pending [lassign $pending net inversions]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName] $inversions]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {$pin eq "SCD" || ($pin eq "D" && [regexp {^sg13g2_dfrbpq?_[0-9]+$} $master])} {
                lappend found [list flop $inst $inversions]
            } elseif {$pin eq "D" && $master eq $::env(SCAN_LOCKUP_CELL)} {
                lappend found [list latch $inst $inversions]
            } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master] || [string match scan_out_gate_* [$inst getName]]} {
                set step [string match sg13g2_inv* $master]
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet] [expr {$inversions + $step}]
                    }
                }
            }
        }
    }
    return $found
}

# Name the clock port that reaches a clock pin through the tree's buffers,
# inverters and clock gates, with "+" for a rising edge and "-" for a falling one
proc clock_source {iterm} {
    set net [$iterm getNet]
    set inversions 0
    for {set step 0} {$step < 100 && $net ne "NULL"} {incr step} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return "[[lindex $ports 0] getName][expr {$inversions % 2 ? {-} : {+}}]"
        }
        set driver "NULL"
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
            set input [$inst findITerm A]
        } elseif {[regexp {^sg13g2_s?lgcp} $master]} {
            set input [$inst findITerm CLK]
        } else {
            break
        }
        if {[string match sg13g2_inv* $master]} { incr inversions }
        set net [$input getNet]
    }
    return unknown
}

# Walk each chain from its scan input to its scan output. The members file
# is the chain description of the hand-off views: one row for each element
# in shift order, with its cell, its kind (scan flop, plain follower or
# lockup latch), the clock port and edge at its clock pin, and 1 where the
# value at its data pin is the inverse of what entered the scan input
set reference [open $::env(SCAN_ORDER) w]
set members [open $::env(SCAN_MEMBERS) w]
puts $members "chain,position,instance,cell,kind,clock,inversions"
proc member {chain position inst kind inversions} {
    set clock_pin [expr {$kind eq "lockup" ? "GATE_N" : "CLK"}]
    set clock_iterm [$inst findITerm $clock_pin]
    set clock [expr {$clock_iterm eq "NULL" ? "unknown" : [clock_source $clock_iterm]}]
    puts $::members [join [list $chain $position [$inst getName] [[$inst getMaster] getName] $kind $clock $inversions] ,]
}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set latches 0
    set inversions 0
    set end none
    set visited {}
    while {$net ne "NULL"} {
        set loads [chain_loads $net]
        set net "NULL"
        if {[llength $loads] != 1} {
            set end "[llength $loads]-way"
            break
        }
        lassign [lindex $loads 0] kind target step
        incr inversions $step
        if {$kind ne "port" && [dict exists $visited $target]} {
            set end loop
            break
        }
        dict set visited $target 1
        if {$kind eq "port"} {
            set end $target
        } elseif {$kind eq "flop"} {
            incr length
            member $chain $length $target [expr {[$target findITerm SCD] eq "NULL" ? "follower" : "scan"}] [expr {$inversions % 2}]
            set net [[$target findITerm Q] getNet]
        } else {
            incr latches
            member $chain latch $target lockup [expr {$inversions % 2}]
            set net [[$target findITerm Q] getNet]
        }
    }
    puts $reference "$chain $length [expr {$inversions % 2}] $latches $end"
    puts "scan order: chain $chain has $length flops and $latches lockup latches, $inversions inversions, ends at $end"
}
close $reference
close $members

# Write the netlist that the shift simulation runs
if {[info exists ::env(SCAN_NETLIST)] && $::env(SCAN_NETLIST) ne ""} {
    write_verilog $::env(SCAN_NETLIST)
    puts "scan order: wrote $::env(SCAN_NETLIST)"
}
