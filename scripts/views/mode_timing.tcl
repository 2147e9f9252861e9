# Port slacks of one mode at every corner, and the mode's constraints written out

set_thread_count $::env(THREADS)
set corners $::env(CORNERS)
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env(LIBS_$corner) { read_liberty -corner $corner $lib }
}
read_db $::env(VIEWS_ODB)

# Read the wires, the constraints, and the wires again for the loads that they set
proc read_wires {corners} {
    foreach corner $corners { read_spef -corner $corner $::env(SPEF_$corner) }
}
read_wires $corners
set ::clock_tree_built 1
read_sdc $::env(SDC_IN)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_wires $corners

# Write the slack of every signal port
set table [open $::env(SLACKS) w]
puts $table "port,setup,hold"
foreach port [lsort [get_ports *]] {
    if {[get_property $port direction] ni {input output}} continue
    puts $table "[get_full_name $port],[get_property $port slack_max],[get_property $port slack_min]"
}
close $table
puts "views: wrote [file tail $::env(SLACKS)]"
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4

# Write the constraints as read, where asked
if {[info exists ::env(SDC_OUT)]} {
    write_sdc -digits 6 $::env(SDC_OUT)

    # Drop the library from each driving cell, which would tie the file to the corner that named it
    set file [open $::env(SDC_OUT)]
    set text [read $file]
    close $file
    set count [regsub -all -line {^(set_driving_cell .*?)-library \S+ } $text {\1} text]
    set file [open $::env(SDC_OUT) w]
    puts -nonewline $file $text
    close $file
    puts "views: wrote [file tail $::env(SDC_OUT)], $count driving cells free of a library"
}
