# Netlist from a layout database or a netlist, with an optional edit

set source $::env(NETLIST_SOURCE)
if {[file extension $source] eq ".odb"} {
    read_db $source
} else {
    set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef $lef
    }
    read_verilog $source
    link_design $::env(DESIGN_NAME)
}
if {[info exists ::env(NETLIST_EDIT)] && $::env(NETLIST_EDIT) ne ""} {
    puts "netlist: applying $::env(NETLIST_EDIT)"
    source $::env(NETLIST_EDIT)
}
write_verilog $::env(NETLIST_OUT)
