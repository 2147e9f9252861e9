# Hold slack of each end as an ECO round times it, for comparison with sign-off

# Read the layout as the ECO stage does: both corners in one session, its own extraction
set eco_corners $::env(AGREEMENT_CORNERS)
set eco_sdc $::env(ECO_SDC)
source [file join [file dirname [info script]] .. flow eco_load.tcl]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(AGREEMENT_SPEF)
foreach corner $eco_corners {
    read_spef -corner $corner $::env(AGREEMENT_SPEF)
}

# Write every hold end under the bound at each corner: corner, slack, end
set out [open $::env(AGREEMENT_OUT) w]
foreach corner $eco_corners {
    set count 0
    foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max $::env(AGREEMENT_BOUND) \
                      -group_path_count 1000000 -endpoint_path_count 1] {
        puts $out [format "%s\t%.6f\t%s" $corner [get_property $path slack] [get_full_name [get_property $path endpoint]]]
        incr count
    }
    puts "hold agreement: $count ends under $::env(AGREEMENT_BOUND) ns at $corner"
}
close $out
