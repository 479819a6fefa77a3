source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(FLOW_SCRIPTS)/timing.tcl

# parasitics of the saved global routes, as the global-route stage repaired on
flow_clock_libraries
flow_read_libraries
read_db $::env(RESULTS_DIR)/5_1_grt.odb
source $::env(SET_RC_TCL)
estimate_parasitics -global_routing -spef_file $::env(OBJECTS_DIR)/5_1_grt.spef
