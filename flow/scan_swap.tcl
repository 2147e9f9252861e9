# Scan flop swap, with shift-register followers left plain
#
# Every flop becomes its scan twin but for the shift-register followers of
# scan_followers.tcl, which the stitching after global placement keeps
# right behind their drivers.

source [file join [file dirname [info script]] scan_followers.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set scan_twin [dict create {*}[string map {: " "} $::env(SCAN_FLOP_MAP)]]

# Find the scan enable net
set enable_port [$block findBTerm scan_en]
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block scan_en]
    $enable_port connect $enable_net
}

set flops {}
foreach inst [$block getInsts] {
    if {[dict exists $scan_twin [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
set driver_of [scan_followers]

# Rebuild each other flop as its scan twin, keeping its name and nets
set swapped 0
foreach inst $flops {
    set name [$inst getName]
    if {[dict exists $driver_of $name]} continue
    set twin [$db findMaster [dict get $scan_twin [[$inst getMaster] getName]]]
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
    [$scan findITerm SCE] connect $enable_net
    incr swapped
}
puts "scan: $swapped flops swapped to scan flops, [dict size $driver_of] left plain as shift-register followers"
