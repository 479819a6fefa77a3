source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(FLOW_SCRIPTS)/timing.tcl

# Last fixes on the routed database, timed with extracted parasitics at both
# corners. Only nets whose cells were added or moved are routed again.
flow_load_built 5_2_route.odb
set_dont_use $::env(DONT_USE_CELLS)
flow_extract 5_3_eco_before
flow_timing_report 5_3_eco_before

set block [ord::get_db_block]
set before [llength [$block getInsts]]
set locations [dict create]
foreach inst [$block getInsts] {
    dict set locations [$inst getName] [$inst getLocation]
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_last_gasp
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement

# nets of new and moved cells lose their wires
set touched 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $locations $name] && [dict get $locations $name] eq [$inst getLocation]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        incr touched
    }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_3_congestion.rpt
puts "eco: [expr {[llength [$block getInsts]] - $before}] cells added, $touched pins rerouted"

if {$touched > 0} {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt \
        -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -verbose 1
}

flow_save 5_3_eco
flow_report 5_3_eco
