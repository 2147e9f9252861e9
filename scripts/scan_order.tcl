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

# Walk each chain from its scan input to its scan output
set reference [open $::env(SCAN_ORDER) w]
set members [open $::env(SCAN_MEMBERS) w]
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
            puts $members "$chain $length [$target getName]"
            set net [[$target findITerm Q] getNet]
        } else {
            incr latches
            puts $members "$chain latch [$target getName]"
            set net [[$target findITerm Q] getNet]
        }
    }
    puts $reference "$chain $length [expr {$inversions % 2}] $latches $end"
    puts "scan order: chain $chain has $length flops and $latches lockup latches, $inversions inversions, ends at $end"
}
close $reference
close $members

# Write the netlist that the shift simulation runs
write_verilog $::env(SCAN_NETLIST)
puts "scan order: wrote $::env(SCAN_NETLIST)"
