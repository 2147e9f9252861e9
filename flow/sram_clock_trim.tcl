# SRAM clock lead trim

# The tree builder misses the requested SRAM clock lead by up to 0.09 ns a
# macro. Each macro's clock pins hang on a leaf buffer of their own, so the
# lead is trimmed there: a leaf that leads by far too much gets a second
# buffer in series, and every leaf takes the size whose delay brings its
# pins closest to the aim. The aim lies below the middle of the 0.2 to
# 0.3 ns window, because routed wires add about 0.025 ns of lead to the
# placement estimate used here. A second buffer moves a lead by 0.11 to
# 0.12 ns, more than the window is wide, and routing then took up to
# 0.04 ns more off such a leaf, while the routed trim of the ECO stage can
# only delay a leaf. A second buffer is therefore kept only where the leaf's lead
# stays at or above SRAM_CLOCK_TRIM_FLOOR; a leaf left leading by too much
# is delayed on the routed wires.
set trim_aim $::env(SRAM_CLOCK_TRIM_AIM)
set trim_floor $::env(SRAM_CLOCK_TRIM_FLOOR)
set trim_cells $::env(SRAM_CLOCK_TRIM_CELLS)
set block [ord::get_db_block]

# Time the tree without derates, as the clock figures are judged
set_propagated_clock [all_clocks]
unset_timing_derate
estimate_parasitics -placement

# Find the buffer that drives each macro's clock pins and nothing else
source [file join [file dirname [info script]] sram_clock_leaves.tcl]
set leaves [sram_clock_leaves $::sram_clock_pins]
set before [leaf_leads $leaves]

# Return for each leaf the size, of those tried, that comes closest to the aim
proc best_sizes {leaves cells aim} {
    set best [dict create]
    foreach cell $cells {
        foreach leaf [dict keys $leaves] {
            replace_cell $leaf $cell
        }
        estimate_parasitics -placement
        dict for {leaf lead} [leaf_leads $leaves] {
            set miss [expr {abs($lead - $aim)}]
            if {![dict exists $best $leaf] || $miss < [lindex [dict get $best $leaf] 1]} {
                dict set best $leaf [list $cell $miss]
            }
        }
    }
    dict for {leaf choice} $best {
        replace_cell $leaf [lindex $choice 0]
    }
    return $best
}

# Resize every leaf
set best [best_sizes $leaves $trim_cells $trim_aim]

# Try a second buffer behind each leaf that still leads by too much, and
# keep it where it comes closer than the resize alone without falling
# under the floor
set trials [dict create]
set replaces [dict create]
set index 0
dict for {leaf choice} $best {
    if {[lindex $choice 1] <= 0.025 || [dict get $before $leaf] < $trim_aim} continue
    set pins [dict get $leaves $leaf]
    set buffer [insert_buffer -buffer_cell [lindex $trim_cells 0] -load_pins [get_pins $pins] \
        -buffer_name sram_clock_trim_$index -net_name sram_clock_trim_net_$index]
    if {[catch {$buffer getName} name]} { set name [get_full_name $buffer] }
    dict set trials $name $pins
    dict set before $name [dict get $before $leaf]
    dict set replaces $name $leaf
    incr index
}
set kept 0
if {[dict size $trials]} {
    set trial_best [best_sizes $trials $trim_cells $trim_aim]
    estimate_parasitics -placement
    set trial_leads [leaf_leads $trials]
    dict for {name choice} $trial_best {
        set leaf [dict get $replaces $name]
        if {[lindex $choice 1] < [lindex [dict get $best $leaf] 1] && [dict get $trial_leads $name] >= $trim_floor} {
            dict set leaves $name [dict get $leaves $leaf]
            dict unset leaves $leaf
            dict set best $name $choice
            incr kept
        } elseif {[$block findInst $name] ne "NULL"} {
            remove_buffers [list $name]
        } else {
            error "sram clock trim: inserted buffer $name not found"
        }
    }
    estimate_parasitics -placement
}
puts "sram clock trim: [dict size $trials] leaves tried a second buffer, $kept kept it"

# Report each leaf before and after
set after [leaf_leads $leaves]
dict for {leaf pins} $leaves {
    puts [format "sram clock trim: %-36s %-14s %.3f -> %.3f ns  %s" $leaf [lindex [dict get $best $leaf] 0] \
        [dict get $before $leaf] \
        [dict get $after $leaf] [join $pins " "]]
}
