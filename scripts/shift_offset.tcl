# Chain 0 clock offset while shifting

set_thread_count $::env(THREADS)
foreach lib $::env(CORNER_LIBS) { read_liberty $lib }
read_db $::env(LAYOUT_DB)

# Read the sign-off run's wires for this corner
read_spef $::env(SPEF)
report_parasitic_annotation

# Read the constraints of the shift mode
set ::clock_tree_built 1
set ::env(CONSTRAINT_MODE) shift
foreach sdc $::env(SDC_FILES) { source $sdc }

# Find the worst paths through the lockup latch into the core domain
set latch_out [get_pins $::env(LOCKUP_PIN)]
if {[llength $latch_out] != 1} {
    puts "shift-offset: no pin $::env(LOCKUP_PIN)"
    exit 1
}
set slacks {}
foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay -through $latch_out -to [get_clocks clk_core] -group_path_count 1]
    if {[llength $paths] != 1} {
        puts "shift-offset: no $check path through $::env(LOCKUP_PIN)"
        exit 1
    }
    set path [lindex $paths 0]
    set end [get_full_name [$path pin]]
    set slack [format %.3f [expr {[$path slack] * 1e9}]]
    puts "shift-offset: $::env(CORNER) $check slack $slack ns at $end"
    report_checks -path_delay $delay -through $latch_out -to [get_clocks clk_core] -format full_clock_expanded
    dict set slacks $check $slack
}

# Stop if the path fails with both edges together
if {[dict get $slacks setup] < 0 || [dict get $slacks hold] < 0} {
    puts "shift-offset: $::env(CORNER) chain 0 fails with the clock edges together"
    exit 1
}

# Convert the slacks into the offset that clk_core may have against clk_fabric at the pins
set csv [open $::env(OFFSET_CSV) w]
puts $csv "corner,setup_slack_ns,hold_slack_ns,core_early_ns,core_late_ns"
puts $csv "$::env(CORNER),[dict get $slacks setup],[dict get $slacks hold],[dict get $slacks setup],[dict get $slacks hold]"
close $csv
puts "shift-offset: $::env(CORNER) clk_core may rise up to [dict get $slacks setup] ns before and [dict get $slacks hold] ns after clk_fabric"
