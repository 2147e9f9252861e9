# Port timing of the routed block, to hold the Liberty model to

set_thread_count $::env(THREADS)
foreach lib $::env(CORNER_LIBS) { read_liberty $lib }
read_db $::env(ROUTED_DB)

# Extract the routed wires afresh, with the vias of the technology LEF as sign-off takes them
source [file join [file dirname [info script]] .. .. flow lef_vias.tcl]
set_lef_via_resistance $::env(TECH_LEF)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set nominal [file rootname $::env(ROUTED_SPEF)]_nominal.spef
write_spef $nominal

# Scale the capacitance to the corner
puts [exec python3 [file dirname [info script]]/corner_spef.py $nominal $::env(ROUTED_SPEF) $::env(SPEF_SCALE) \
    --modules {*}$::env(KEPT_MODULES)]
file delete $nominal

# Read the wires and the constraints
source [file dirname [info script]]/model_constraints.tcl
read_model_constraints $::env(ROUTED_SPEF) $::env(MODEL_SDC)

# Time every port from the clock edge at its clock pin, with no uncertainty and no outside load
set_clock_uncertainty 0 [all_clocks]
set_load 0 [all_outputs]
set table [open $::env(PORT_TIMING) w]
puts $table "port,clock,check,edge,value"

# Find the inputs that reach a recovery or removal check
set resets [reset_checks]

# Find setup and hold of each clocked input, with the constraints' derates
set clocked [dict create]
foreach port [lsort [all_inputs]] {
    if {[get_property $port direction] ne "input" || [dict exists $resets [get_full_name $port]]} continue
    set clocks [get_property $port clock_domains]
    if {[llength $clocks] != 1} continue
    set clock [lindex $clocks 0]
    if {[get_full_name $port] in [lmap source [get_property $clock sources] { get_full_name $source }]} continue
    dict lappend clocked [get_full_name $clock] $port
}
dict for {clock ports} $clocked {
    set_input_delay 0 -clock [get_clocks $clock] $ports
}
dict for {clock ports} $clocked {
    set period [get_property [get_clocks $clock] period]
    foreach port $ports {
        foreach edge {rise fall} {
            set setup [get_property $port slack_max_$edge]
            set hold [get_property $port slack_min_$edge]
            if {$setup eq "" || $hold eq "" || abs($setup) > 1e9} continue
            puts $table "[get_full_name $port],$clock,setup,$edge,[expr {$period - $setup}]"
            puts $table "[get_full_name $port],$clock,hold,$edge,[expr {-$hold}]"
        }
    }
}

# Find each reset check from the clock edge at the port, without the constraints' bound on the reset paths, which no
# Liberty arc can carry. Paths launched by the other clock are left out, since they only meet the crossing's bound.
dict for {port clocks} $resets {
    unset_path_exceptions -setup -from [get_ports $port]
    dict for {clock roles} $clocks {
        set period [get_property [get_clocks $clock] period]
        set_input_delay 0 -clock [get_clocks $clock] [get_ports $port]
        foreach edge {rise fall} {
            set worst [dict create]
            foreach {delay offset} [list max $period min 0] {
                foreach end [find_timing_paths -${edge}_from [get_ports $port] -path_delay $delay -group_path_count 100000 \
                    -endpoint_path_count 1] {
                    if {[$end source_clk] eq "NULL" || [$end target_clk] eq "NULL"} continue
                    if {[get_name [$end source_clk]] ne $clock || [get_name [$end target_clk]] ne $clock} continue
                    set value [expr {$offset - [sta::time_sta_ui [$end slack]]}]
                    set role [$end check_role]
                    if {![dict exists $worst $role] || $value > [dict get $worst $role]} { dict set worst $role $value }
                }
            }
            dict for {role value} $worst { puts $table "$port,$clock,$role,$edge,$value" }
        }
    }
}

# Find clock to output of each output with the delays as drawn, since the model carries none of the derates
foreach side {-early -late} {
    foreach kind {-cell_delay -net_delay} { set_timing_derate $side $kind 1.0 }
}
foreach port [lsort [all_outputs]] {
    set clocks [get_property $port clock_domains]
    if {[llength $clocks] != 1} continue
    foreach edge {rise fall} {
        set late [get_property $port arrival_max_$edge]
        set early [get_property $port arrival_min_$edge]
        if {$late eq "" || $early eq "" || abs($late) > 1e9} continue
        puts $table "[get_full_name $port],[get_full_name [lindex $clocks 0]],late,$edge,$late"
        puts $table "[get_full_name $port],[get_full_name [lindex $clocks 0]],early,$edge,$early"
    }
}
close $table
puts "views: wrote [file tail $::env(PORT_TIMING)]"
