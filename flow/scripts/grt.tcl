source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(FLOW_SCRIPTS)/timing.tcl

flow_load_built 4_cts.odb
set_dont_use $::env(DONT_USE_CELLS)

# layers and capacity; the reserved M7 tracks are obstructions already
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)

pin_access
global_route -congestion_iterations 100 -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/5_1_congestion.rpt

# repair on global-route parasitics
flow_size_long_drivers
estimate_parasitics -global_routing
flow_repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_last_gasp
flow_repair_hold $::env(TREE_HOLD_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_1_congestion_repair.rpt

# Setup repair removes buffers and the hold buffers and the new routes
# change loads after the design repair above, which left five nets over its
# margin in candidate 4. One was a BUFx2 with 32 loads at 296.6 ps, which
# the ECO stage then had to buffer. The design repair runs again on the
# rerouted nets.
estimate_parasitics -global_routing
flow_repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_1_congestion_final.rpt

estimate_parasitics -global_routing
flow_save 5_1_grt
flow_report 5_1_grt
flow_timing_report 5_1_grt
