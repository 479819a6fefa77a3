# the clock cells' flavour joins each corner's libraries
proc flow_clock_libraries {} {
    foreach corner $::env(CORNERS) {
        set key [string toupper $corner]
        append ::env(${key}_LIB_FILES) " $::env(CLOCK_${key}_LIBS)"
    }
}

# constraints once the trees exist
proc flow_load_built {name} {
    set ::clock_tree_built 1
    flow_clock_libraries
    flow_load $name
    flow_free_scan_enable
    flow_cfg_hold_apart
}

# With both corners in one session, cfg_clk takes the other corner's latency
# up to its divider gate, so hold between core_clk and cfg_clk reads up to
# 115 ps short at FF where one corner a session reads about 1 ps. The tree
# and global-route repairs leave those checks out, and the ECO stage, which
# times one corner a session with the hand-off constraints, repairs them.
proc flow_cfg_hold_apart {} {
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
    set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
}

# Shift paths through SI get hold repair in the flow: scan_en is left free,
# and its own paths are static in both modes.
proc flow_free_scan_enable {} {
    unset_case_analysis [get_ports scan_en]
    set_false_path -from [get_ports scan_en]
}

proc flow_timing_report {stage} {
    set report [open $::env(REPORTS_DIR)/${stage}_timing.txt w]
    foreach corner $::env(CORNERS) {
        puts $report [format "setup_wns_%s_ps %.1f" $corner [worst_slack -max -corner $corner]]
        puts $report [format "setup_tns_%s_ps %.1f" $corner [total_negative_slack -max -corner $corner]]
        puts $report [format "hold_wns_%s_ps %.1f" $corner [worst_slack -min -corner $corner]]
        puts $report [format "hold_tns_%s_ps %.1f" $corner [total_negative_slack -min -corner $corner]]
    }
    close $report
    puts [exec cat $::env(REPORTS_DIR)/${stage}_timing.txt]
    report_checks -path_delay max -group_path_count 5 -format end
    report_checks -path_delay min -group_path_count 5 -format end
    report_checks -path_delay max -fields {slew cap fanout} -digits 1
}

# extracted parasitics at both corners; the kit has one set of rules
proc flow_extract {name} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(OBJECTS_DIR)/$name.spef
    write_spef $spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}
