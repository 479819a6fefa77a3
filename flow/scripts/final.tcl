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

flow_extract 6_final
flow_report 6_final
flow_timing_report 6_final
