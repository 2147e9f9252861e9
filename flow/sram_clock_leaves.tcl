# SRAM clock leaves and their leads

# Return the SRAM clock pins of every macro
proc sram_clock_pin_list {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] ni {A_CLK B_CLK} || [$iterm getNet] eq "NULL"} continue
            lappend pins {*}[get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
    return $pins
}

# Return the buffer that drives each macro's clock pins and nothing else, with its pins
proc sram_clock_leaves {pins} {
    set leaves [dict create]
    foreach pin $pins {
        set net [[sta::sta_to_db_pin $pin] getNet]
        set driver [$net getFirstOutput]
        set own 1
        foreach sink [$net getITerms] {
            if {[$sink isInputSignal] && ![[[$sink getInst] getMaster] isBlock]} { set own 0 }
        }
        if {$driver eq "NULL" || !$own} {
            puts "sram clock trim: [get_full_name $pin] shares its leaf, left as built"
            continue
        }
        dict lappend leaves [[$driver getInst] getName] [get_full_name $pin]
    }
    return $leaves
}

# Return the mean clock arrival of the core registers
proc register_mean_arrival {} {
    set sum 0.0
    set count 0
    foreach pin [get_pins -of_objects [all_registers -clock clk_core -edge_triggered] -filter "is_register_clock"] {
        if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
    }
    return [expr {$sum / $count}]
}

# Return the mean lead of each leaf's SRAM clock pins on the register mean
proc leaf_leads {leaves} {
    set mean [register_mean_arrival]
    set leads [dict create]
    dict for {leaf pins} $leaves {
        set sum 0.0
        foreach pin $pins {
            set sum [expr {$sum + $mean - [get_property [get_pins $pin] arrival_max_rise]}]
        }
        dict set leads $leaf [expr {$sum / [llength $pins]}]
    }
    return $leads
}
