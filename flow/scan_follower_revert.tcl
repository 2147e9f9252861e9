# Shift-register followers that miss the hold margin behind the tree
#
# A plain follower takes its driver's Q straight at its data pin. Where that
# path has less hold slack than SCAN_FOLLOWER_HOLD_FLOOR once the tree is
# built, the follower becomes its scan twin after all, with its scan input on
# the net of its data pin: it still shifts right behind its driver, so the
# chains keep their order and length, and the scan multiplexer gives the path
# the delay that a hold buffer would otherwise add. Its scan enable comes
# from the net that enables its driver's scan multiplexer.
set floor $::env(SCAN_FOLLOWER_HOLD_FLOOR)
set block [ord::get_db_block]
set db [ord::get_db]
set scan_twin [dict create {*}[string map {: " "} $::env(SCAN_FLOP_MAP)]]

# Return the scan enable net of the nearest scan flop up a follower's line,
# through the buffers that repair put on the way
proc follower_enable_net {inst} {
    set seen {}
    while {$inst ne "NULL" && [lsearch -exact $seen [$inst getName]] < 0} {
        lappend seen [$inst getName]
        set enable [$inst findITerm SCE]
        if {$enable ne "NULL" && [$enable getNet] ne "NULL"} { return [$enable getNet] }
        set data [$inst findITerm D]
        if {$data eq "NULL"} { set data [$inst findITerm A] }
        if {$data eq "NULL" || [$data getNet] eq "NULL"} break
        set source [[$data getNet] getFirstOutput]
        if {$source eq "NULL"} break
        set inst [$source getInst]
    }
    return "NULL"
}

# Collect the followers whose data pin misses the floor at any corner
set missing [dict create]
foreach path [find_timing_paths -path_delay min -slack_max $floor \
                  -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [sta::sta_to_db_pin [get_property $path endpoint]]
    if {$pin eq "NULL" || [[$pin getMTerm] getName] ne "D"} continue
    set inst [$pin getInst]
    if {![dict exists $scan_twin [[$inst getMaster] getName]]} continue
    set slack [get_property $path slack]
    set name [$inst getName]
    if {![dict exists $missing $name] || $slack < [dict get $missing $name]} {
        dict set missing $name $slack
    }
}

# Rebuild each of them as its scan twin where it stands
set reverted 0
dict for {name slack} $missing {
    set inst [$block findInst $name]
    set enable_net [follower_enable_net $inst]
    if {$enable_net eq "NULL"} {
        error "scan follower revert: no scan enable found up the line of $name"
    }
    set data_net [[$inst findITerm D] getNet]
    set twin [$db findMaster [dict get $scan_twin [[$inst getMaster] getName]]]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCD] connect $data_net
    [$scan findITerm SCE] connect $enable_net
    $scan setOrient $orient
    $scan setLocation {*}$location
    $scan setPlacementStatus PLACED
    incr reverted
}
global_connect
puts "scan follower revert: $reverted followers under $floor ns of hold slack made scan flops, scan input on their data net"
if {$reverted} {
    detailed_placement
    estimate_parasitics -placement
}
