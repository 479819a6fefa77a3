source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(FLOW_SCRIPTS)/timing.tcl

flow_load_built 5_3_eco.odb

# fill of each flavour, SLVT beside the clock cells
set fill {}
foreach cell $::env(FILL_CELLS) {
    lappend fill $cell [regsub {_L$} $cell _SL]
}
filler_placement $fill
check_placement -verbose
global_connect

write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def

# netlist without taps, fill and decaps
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
        }
        if {$signals == 0} { lappend physical [$master getName] }
    }
}
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells $physical

# The parasitics are written for the views, the trunk report and the worst
# paths, which time one corner and one mode a session as signoff does. With
# both corners in one session, cfg_clk's latency mixes them, so no timing is
# reported here.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/6_final.spef
flow_report 6_final 0
