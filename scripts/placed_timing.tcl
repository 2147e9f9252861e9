# Placed timing at the slow corner

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib $::env(ADDITIONAL_SLOW_LIBS) {
    read_liberty $lib
}
read_db $::env(LAYOUT_DB)
read_sdc $::env(PROJECT_DIR)/constraints/bandaisan_mtr.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# Report each clock's worst setup slack
foreach clock {clk_core clk_fabric} {
    set worst [lindex [find_timing_paths -path_delay max -to [get_clocks $clock] -group_path_count 1 -sort_by_slack] 0]
    puts [format "wns %s %.3f" $clock [get_property $worst slack]]
}
report_tns

# List the worst core endpoints, then the five worst paths in full
report_checks -path_delay max -to [get_clocks clk_core] -group_path_count 60 -endpoint_path_count 1 -format end
report_checks -path_delay max -to [get_clocks clk_core] -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3
