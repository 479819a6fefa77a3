source $::env(FLOW_SCRIPTS)/common.tcl

flow_load 1_synth.odb
set elapsed [file join $::env(REPORTS_DIR) 1_synth_elapsed.txt]
if {[file exists $elapsed]} {
    set ::flow_start [expr {[clock seconds] - [string trim [exec cat $elapsed]]}]
}
flow_report 1_synth
