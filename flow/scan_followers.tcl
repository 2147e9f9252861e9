# Shift-register followers
#
# A flop whose data pin is driven straight from the Q output of another flop
# of the same clock domain copies that flop every cycle, in both modes, since
# the clock gates are open while scan_en is high. It can stay a plain flop
# and shift in the chain right behind that flop, which needs no scan
# multiplexer in front of it. Each flop lends itself to one follower, and a
# ring of followers keeps one scan flop to enter it from the chain.
# Synchronizer stages, matched by SCAN_FOLLOWER_EXCLUDE, are never paired.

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

proc follower_excluded {name} {
    foreach pattern $::env(SCAN_FOLLOWER_EXCLUDE) {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# Return a dict from each follower's name to its driver's name, for the
# flops of the plain masters in SCAN_FLOP_MAP, in database order
proc scan_followers {} {
    set block [ord::get_db_block]
    set scan_twin [dict create {*}[string map {: " "} $::env(SCAN_FLOP_MAP)]]
    set port_of [dict create]
    set driver_of [dict create]
    set follower_of [dict create]
    foreach inst [$block getInsts] {
        if {![dict exists $scan_twin [[$inst getMaster] getName]]} continue
        set name [$inst getName]
        set data [[$inst findITerm D] getNet]
        if {$data eq "NULL" || [follower_excluded $name]} continue
        set source ""
        foreach iterm [$data getITerms] {
            if {[$iterm isOutputSignal]} { set source $iterm }
        }
        if {$source eq "" || [[$source getMTerm] getName] ne "Q"} continue
        set driver [$source getInst]
        set driver_name [$driver getName]
        if {$driver_name eq $name || ![dict exists $scan_twin [[$driver getMaster] getName]]} continue
        if {[follower_excluded $driver_name] || [dict exists $follower_of $driver_name]} continue
        foreach flop [list $inst $driver] {
            set clock [[$flop findITerm CLK] getNet]
            if {![dict exists $port_of $clock]} { dict set port_of $clock [clock_port $clock] }
        }
        set port [dict get $port_of [[$inst findITerm CLK] getNet]]
        if {$port eq "" || $port ne [dict get $port_of [[$driver findITerm CLK] getNet]]} continue
        dict set driver_of $name $driver_name
        dict set follower_of $driver_name $name
    }

    # Open each ring at the first flop met on it
    set state [dict create]
    foreach name [dict keys $driver_of] {
        set path {}
        set current $name
        while {[dict exists $driver_of $current] && ![dict exists $state $current]} {
            dict set state $current open
            lappend path $current
            set current [dict get $driver_of $current]
        }
        if {[dict exists $state $current] && [dict get $state $current] eq "open"} {
            dict unset driver_of $current
        }
        foreach entry $path { dict set state $entry done }
    }
    return $driver_of
}
