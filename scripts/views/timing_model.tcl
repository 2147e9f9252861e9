# Liberty model of the block at one corner

set corner $::env(CORNER)
set spef $::env(CORNER_SPEF)
set_thread_count $::env(THREADS)
foreach lib $::env(CORNER_LIBS) { read_liberty $lib }
read_db $::env(VIEWS_ODB)

# Read the wires and the constraints
source [file dirname [info script]]/model_constraints.tcl
read_model_constraints $spef $::env(MODEL_SDC)
report_parasitic_annotation

# Require an ideal edge at every input, clocks too, so that no driver delay enters an arc
set driven {}
foreach port [all_inputs] {
    if {[get_property $port direction] ne "input"} continue
    foreach property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
        set slew [get_property $port $property]
        if {$slew ne "" && abs($slew) > 1e-6} { lappend driven "[get_full_name $port] $property $slew" }
    }
}
if {[llength $driven]} {
    puts "views: inputs with a driver: [lrange $driven 0 9]"
    exit 1
}
puts "views: [expr {[info exists ::views_dropped] ? $::views_dropped : 0}] driving cells left out, every input has an ideal edge at $corner"

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Write the model
write_timing_model -library_name $::env(VIEWS_NAME)_$corner -cell_name [[ord::get_db_block] getName] $::env(MODEL_LIB)
puts "views: wrote [file tail $::env(MODEL_LIB)]"
