# Nets that carry the timing-repair buffers of a layout

read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set pattern $::env(BUFFER_PATTERN)

proc is_repair {inst} {
    return [string match $::pattern [$inst getName]]
}

# Buffers and inverters of any repair step, which the trace back passes
proc is_passed {inst} {
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv)_} $master]} {
        return 0
    }
    return [regexp {^(rebuffer|fanout|load_slew|max_cap|max_length|split|wire|remap|input|output)[0-9]} [$inst getName]]
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Follow a net back through repair buffers and inverters to the cell or port that drives it
proc source_of {net} {
    for {set depth 0} {$depth < 200} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            foreach bterm [$net getBTerms] {
                return [list port [$bterm getName] [$net getName]]
            }
            return [list none - [$net getName]]
        }
        if {![is_passed $driver]} {
            return [list cell [$driver getName] [$net getName]]
        }
        set input ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set input [$iterm getNet]
            }
        }
        if {$input eq ""} {
            return [list none - [$net getName]]
        }
        set net $input
    }
    return [list loop - [$net getName]]
}

# Write one line per repair buffer: name, place, source kind, source, source net and place, loads
set out [open $::env(BUFFER_LIST) w]
set count 0
foreach inst [$block getInsts] {
    if {![is_repair $inst]} {
        continue
    }
    incr count
    lassign [location $inst] x y
    set input ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set input [$iterm getNet]
        }
    }
    lassign [source_of $input] kind source net
    set sx -1
    set sy -1
    if {$kind eq "cell"} {
        lassign [location [$block findInst $source]] sx sy
    }
    set loads {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isInputSignal]} {
                    lappend loads [[$load getInst] getName]
                }
            }
        }
    }
    puts $out [format "%s\t%.1f\t%.1f\t%s\t%s\t%s\t%.1f\t%.1f\t%s\t%s" [$inst getName] $x $y $kind $source $net $sx $sy \
        [[$inst getMaster] getName] [join $loads " "]]
}
close $out

# Write the place of every register and macro, to which combinational sources are counted
set out [open $::env(REGISTER_LIST) w]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [regexp {\$_DFF} [$inst getName]]} {
        lassign [location $inst] x y
        puts $out [format "%s\t%.1f\t%.1f" [$inst getName] $x $y]
    }
}
close $out
puts "repair buffers: $count cells matching $pattern in $::env(LAYOUT_DB)"
