source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(FLOW_SCRIPTS)/timing.tcl

flow_load_built 5_1_grt.odb
if {![grt::have_routes]} {
    error "no global routes in 5_1_grt.odb"
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $::env(REPORTS_DIR)/5_2_route_drc.rpt \
    -output_maze $::env(REPORTS_DIR)/5_2_maze.log \
    -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/5_2_antennas.txt

flow_save 5_2_route
flow_report 5_2_route
