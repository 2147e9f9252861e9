# Abstract, netlists and parasitics of a final layout

set out $::env(VIEWS_OUT)
set name $::env(VIEWS_NAME)
set_thread_count $::env(THREADS)
read_db $::env(VIEWS_ODB)

# Write the abstract with every used layer blocked over the block
write_abstract_lef -bloat_occupied_layers $out/$name.lef
puts "views: wrote $name.lef"

# List the masters that carry no signal, such as fill
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signal 0
        foreach term [$master getMTerms] {
            if {[$term getSigType] in {SIGNAL CLOCK}} { set signal 1 }
        }
        if {!$signal} { lappend physical [$master getName] }
    }
}
puts "views: [llength $physical] masters without signal pins left out of the netlists"

# Write the netlists, with and without supplies
write_verilog -remove_cells $physical $out/$name.v
write_verilog -include_pwr_gnd -remove_cells $physical $out/${name}_pwr.v
puts "views: wrote $name.v and ${name}_pwr.v"

# Take each via's resistance from the technology LEF, as sign-off does
source [file join [file dirname [info script]] .. .. flow lef_vias.tcl]
set_lef_via_resistance $::env(TECH_LEF)

# Extract the nominal parasitics
set start [clock milliseconds]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(NOMINAL_SPEF)
puts "views: extracted in [expr {([clock milliseconds] - $start) / 1000.0}] s"
