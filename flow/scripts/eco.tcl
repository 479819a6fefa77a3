source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(FLOW_SCRIPTS)/timing.tcl

# Last fixes on the routed database, timed with extracted parasitics at both
# corners.
flow_load_built 5_2_route.odb
set_dont_use $::env(DONT_USE_CELLS)

# Extraction drops the router's patches from the database in memory, so the
# routed database is written first, and again below only after a repair.
flow_save 5_3_eco
flow_extract 5_3_eco_before
flow_timing_report 5_3_eco_before

# Hold repair on extracted parasitics. Only the new buffers are legalised,
# the other cells stay where they are. Every signal wire is then destroyed
# and the block routed again from a new global route: rerouting only the
# touched nets left the detailed router with pins not reached on thousands
# of nets and a segmentation fault.
set repair 1
if {$repair} {
    set block [ord::get_db_block]
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getId] 1
    }
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getId]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set_placement_padding -global -left 0 -right 0
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    puts "eco: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added"

    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
    }
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
    global_route -congestion_iterations 100 -congestion_report_file $::env(REPORTS_DIR)/5_3_congestion.rpt
    detailed_route -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt \
        -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -verbose 1
}

if {$repair} {
    flow_save 5_3_eco
}
flow_report 5_3_eco
