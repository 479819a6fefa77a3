source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(FLOW_SCRIPTS)/timing.tcl

# Last fixes on the routed database, timed with extracted parasitics at both
# corners. Only nets whose pins changed or whose cells moved are routed again.
flow_load_built 5_2_route.odb
set_dont_use $::env(DONT_USE_CELLS)

# Extraction drops the router's patches from the database in memory, so the
# routed database is written first, and again below only after a repair.
flow_save 5_3_eco
flow_extract 5_3_eco_before
flow_timing_report 5_3_eco_before

# Repair and reroute are held off: after them, the detailed router found pins
# not reached on thousands of nets, touched or not, and stopped with a
# segmentation fault. The stage then only reports.
set repair 0
if {$repair} {
    # Each net keeps its pins and each cell its place, so that the nets that an
    # edit touches can be found afterwards.
    set block [ord::get_db_block]
    set before [llength [$block getInsts]]
    set places [dict create]
    foreach inst [$block getInsts] {
        dict set places [$inst getId] [list {*}[$inst getLocation] [$inst getOrient]]
    }
    set pins [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set ids {}
        foreach iterm [$net getITerms] { lappend ids [$iterm getId] }
        dict set pins [$net getId] [lsort -integer $ids]
    }

    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
    global_route -start_incremental
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_last_gasp
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
    detailed_placement

    # A net loses its wires when its pins changed or one of its cells moved.
    set touched 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
        set ids {}
        set moved 0
        foreach iterm [$net getITerms] {
            lappend ids [$iterm getId]
            set inst [$iterm getInst]
            set id [$inst getId]
            if {![dict exists $places $id] || [dict get $places $id] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
                set moved 1
            }
        }
        if {!$moved && [dict exists $pins [$net getId]] && [dict get $pins [$net getId]] eq [lsort -integer $ids]} continue
        odb::dbWire_destroy [$net getWire]
        incr touched
    }
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_3_congestion.rpt
    puts "eco: [expr {[llength [$block getInsts]] - $before}] cells added, $touched nets rerouted"

    if {$touched > 0} {
        detailed_route -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt \
            -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -verbose 1
    }
}

if {$repair} {
    flow_save 5_3_eco
}
flow_report 5_3_eco
