source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(FLOW_SCRIPTS)/timing.tcl

set corner $::env(CORNERS)
set mode $::env(ECO_MODE)
set spef $::env(OBJECTS_DIR)/6_final.spef
foreach file [list $::env(RESULTS_DIR)/6_final.odb $spef $::env(ECO_SDC)] {
    if {![file exists $file]} { error "eco paths: no $file" }
}

# one mode and one corner a session, as signoff times them
set ::clock_tree_built 1
flow_clock_libraries
flow_read_libraries
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(SET_RC_TCL)
read_spef -corner $corner $spef

# A gate whose SE is held at 1 passes no rising edge in OpenSTA, so in shift
# mode the gates' own SE pins are held at 0, as in worst_paths.tcl.
if {$mode eq "shift"} {
    set_case_analysis 0 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "name == SE"]
}
read_sdc $::env(ECO_SDC)
read_spef -corner $corner $spef

set nets [get_nets -quiet eco_*]
if {[llength $nets] == 0} { error "eco paths: no eco_* nets in 6_final.odb" }

set stem $::env(REPORTS_DIR)/eco1_paths_${mode}_$corner
set summary [open $stem.txt w]
puts $summary "mode $mode corner $corner"
puts $summary [format "setup_wns_ps %.1f" [worst_slack -max]]
puts $summary [format "hold_wns_ps %.1f" [worst_slack -min]]
puts $summary "eco_nets [llength $nets]"
close $summary

# worst paths through the new nets, one per endpoint
report_checks -path_delay max -through $nets -group_path_count 40 -endpoint_path_count 1 \
    -format end > $stem.setup_ends.txt
report_checks -path_delay min -through $nets -group_path_count 40 -endpoint_path_count 1 \
    -format end > $stem.hold_ends.txt
report_checks -path_delay max -through $nets -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $stem.setup_worst.txt
report_checks -path_delay min -through $nets -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $stem.hold_worst.txt
report_check_types -max_slew -max_capacitance -violators > $stem.slew.txt
puts [exec cat $stem.txt]
puts [exec head -60 $stem.setup_ends.txt]
