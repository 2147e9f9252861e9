# Cell density in the middle row's gaps

source [file join [file dirname [info script]] lookup.tcl]

proc box {inst} {
    set bbox [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lmap value [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] { expr {double($value) / $dbu} }
}

# Thin out the cells in the gaps beside the drift macro, where the traffic
# between the channels turns round the macro corners and global routing
# overflows on Metal2 and Metal4
lassign [box [find_macro u_lane0/u_fft/u_delay256]] - low west_edge high
lassign [box [find_macro u_tracker/u_state_ram]] drift_left - drift_right
lassign [box [find_macro u_lane1/u_fft/u_delay256]] east_edge
set margin $::env(GAP_DENSITY_MARGIN)
set bottom [expr {$low - $margin}]
set top [expr {$high + $margin}]
create_blockage -region [list $west_edge $bottom $drift_left $top] -max_density $::env(GAP_DENSITY)
create_blockage -region [list $drift_right $bottom $east_edge $top] -max_density $::env(GAP_DENSITY)
puts "gap density: at most $::env(GAP_DENSITY)% from [format %.1f $bottom] to [format %.1f $top] um beside the drift macro"
