# Routed layout checks

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(SRAM_DIR)/lib
set mode $::env(CONSTRAINT_MODE)
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $::env(MACRO_NAMES) {
    read_liberty -corner slow $sram_lib/${macro}_slow_1p08V_125C.lib
    read_liberty -corner fast $sram_lib/${macro}_fast_1p32V_m55C.lib
}
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failed 0

proc verdict {name ok text} {
    global failed
    if {$ok} {
        puts [format "PASS %-14s %s" $name $text]
    } else {
        puts [format "FAIL %-14s %s" $name $text]
        incr failed
    }
}

# Read the constraints behind the tree; a name that matches nothing is
# reported as a warning here and caught by the caller
puts "checks: reading $::env(CHECK_SDC) in mode $mode"
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# Extract with each via's resistance from the technology LEF, as sign-off does
source [file join [file dirname [info script]] .. flow lef_vias.tcl]
set_lef_via_resistance $platform/lef/sg13g2_tech.lef

# Count the endpoints that no constraint reaches, leaving out input ports that drive nothing
with_output_to_variable text {check_setup -verbose -unconstrained_endpoints -no_clock}
set open_ends {}
foreach line [split $text \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set port [get_ports -quiet $name]
    if {[llength $port] && [get_property $port direction] eq "input" &&
        [llength [get_pins -quiet -of_objects [get_nets -of_objects $port]]] == 0} continue
    lappend open_ends $name
}
verdict constrained [expr {[llength $open_ends] == 0}] "[llength $open_ends] endpoints unconstrained or unclocked [lrange $open_ends 0 4]"

# Check that every macro is placed, fixed, inside the core, on the grid and clear of the others
set core [$block getCoreArea]
set grid [expr {round(0.005 * $dbu)}]
set macros {}
set bad {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} ||
        [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] ||
        [$box xMin] % $grid || [$box yMin] % $grid ||
        [$inst getOrient] ni {R0 MX MY R180}} {
        lappend bad [$inst getName]
    }
}
foreach first $macros {
    foreach second $macros {
        if {$first eq $second} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend bad [$first getName]
        }
    }
}
set bad [lsort -unique $bad]
verdict macros [expr {[llength $bad] == 0}] "[llength $macros] macros, [llength $bad] misplaced [lrange $bad 0 4]"

# Check that every supply pin sits on a supply net, and that both nets form one grid
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} { incr loose }
    }
}
verdict supply_pins [expr {$loose == 0}] "$loose supply pins off the VDD and VSS nets"
foreach net {VDD VSS} {
    verdict grid_$net [expr {![catch {check_power_grid -net $net} message]}] "one connected grid reaching the block pins"
}

# Check that every signal net with a load carries wires
set unrouted {}
set signal_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    incr signal_nets
    if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
verdict routed [expr {[llength $unrouted] == 0}] "$signal_nets nets, [llength $unrouted] without wires [lrange $unrouted 0 4]"

# Count the markers that the detailed router left
set markers 0
if {[file exists $::env(ROUTE_DRC)]} {
    set channel [open $::env(ROUTE_DRC)]
    set markers [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
    verdict router_drc [expr {$markers == 0}] "$markers markers in [file tail $::env(ROUTE_DRC)]"
} else {
    verdict router_drc 0 "no router report at $::env(ROUTE_DRC)"
}

# Time the extracted layout at both corners and hold any negative slack to the pending list
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF_OUT)
read_spef $::env(SPEF_OUT)
set pending {}
if {[file exists $::env(PENDING)]} {
    set channel [open $::env(PENDING)]
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*(\S+)} $line -> key] && ![string match #* $key]} { lappend pending $key }
    }
    close $channel
}
foreach corner {slow fast} {
    foreach {check side} {setup max hold min} {
        set path [lindex [find_timing_paths -path_delay $side -scene $corner -group_path_count 1 -sort_by_slack] 0]
        set slack [format %.3f [get_property $path slack]]
        set item "$::env(DESIGN_NAME):slack:$check/$mode/$corner"
        set listed 0
        foreach key $pending {
            if {[string match $key $item]} { set listed 1 }
        }
        verdict $check/$corner [expr {$slack >= 0 || $listed}] \
            "worst slack $slack ns[expr {$slack < 0 && $listed ? ", listed as pending" : ""}]"
    }
}

puts "checks: $failed failed in mode $mode"
exit [expr {$failed > 0}]
