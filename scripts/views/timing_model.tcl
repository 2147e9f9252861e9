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

# Write the model, its library named after the file
set library [file rootname [file tail $::env(MODEL_LIB)]]
write_timing_model -library_name $library -cell_name [[ord::get_db_block] getName] $::env(MODEL_LIB)

# Find the checks that the resets reach
set file [open $::env(MODEL_LIB)]
set text [read $file]
close $file
set kinds [reset_checks]

# Label each reset arc as the block times it, since the writer writes a recovery check as a setup arc
dict for {port clocks} $kinds {
    set start [string first "pin(\"$port\") \{" $text]
    if {$start < 0} {
        puts "views: $port reaches [dict keys $clocks] but has no pin in $library"
        exit 1
    }
    if {![regexp -indices -start [expr {$start + 1}] {\n\s*(?:pin|bus|pg_pin)\(} $text next]} { set next [string length $text] }
    set end [lindex $next 0]
    set body [string range $text $start [expr {$end - 1}]]
    dict for {clock roles} $clocks {
        foreach {plain asynchronous} {setup recovery hold removal} {
            set found {}
            foreach role $roles {
                if {$role in [list $plain $asynchronous]} { lappend found $role }
            }
            if {$found eq "" || $found eq $plain} continue
            if {[llength $found] > 1} {
                puts "views: $port reaches both $plain and $asynchronous checks of $clock, which the writer merges into one arc"
                exit 1
            }
            set pattern "(related_pin : \"$clock\";\[^\{\}\]*?timing_type : )${plain}_(rising|falling)"
            if {![regsub -all $pattern $body "\\1${asynchronous}_\\2" body]} {
                puts "views: $port has no $plain arc of $clock in $library to label $asynchronous"
                exit 1
            }
            puts "views: $port $asynchronous against $clock"
        }
    }
    set text [string replace $text $start [expr {$end - 1}] $body]
}
set file [open $::env(MODEL_LIB) w]
puts -nonewline $file $text
close $file
puts "views: wrote [file tail $::env(MODEL_LIB)], [dict size $kinds] ports with asynchronous checks"
