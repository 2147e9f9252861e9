# Scan flop swap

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

# Rebuild each flop as its scan twin, keeping its name and nets
set flops {}
foreach inst [$block getInsts] {
    if {[dict exists $scan_twin [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
foreach inst $flops {
    set name [$inst getName]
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
}
puts "scan: [llength $flops] flops swapped to scan flops"
