# Instance list of a layout

# Read a layout, or a netlist over the cells' LEF
if {[file extension $::env(LAYOUT_DB)] eq ".v"} {
    foreach lef $::env(CELL_LEFS) {
        read_lef $lef
    }
    read_verilog $::env(LAYOUT_DB)
    link_design $::env(DESIGN_NAME)
} else {
    read_db $::env(LAYOUT_DB)
}

# Write one line per instance: name, cell, width and height in um
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(CELL_LIST) w]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    puts $out [format "%s %s %.3f %.3f" [$inst getName] [$master getName] \
        [expr {[$master getWidth] / $dbu}] [expr {[$master getHeight] / $dbu}]]
}
close $out
puts "cell list: [llength [$block getInsts]] instances of $::env(LAYOUT_DB)"
