source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(FLOW_SCRIPTS)/scan_swap.tcl
source $::env(FLOW_SCRIPTS)/macros.tcl
source $::env(FLOW_SCRIPTS)/pins.tcl
source $::env(FLOW_SCRIPTS)/pdn.tcl

flow_read_libraries
read_db $::env(RESULTS_DIR)/1_synth.odb
flow_read_sdc

# netlist clean-up
eliminate_dead_logic
remove_buffers
foreach tie [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
    lassign $tie cell port
    set lib_cell [lindex [get_lib_cells */$cell] 0]
    repair_tie_fanout -separation $::env(TIE_SEPARATION) [get_name [get_property $lib_cell library]]/$cell/$port
}
scan_swap

# Core outline, fixed at RTL freeze in whole rows and sites
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set height [expr {$::env(CORE_ROWS) * [ord::dbu_to_microns [$site getHeight]]}]
set width [expr {$::env(CORE_SITES) * [ord::dbu_to_microns [$site getWidth]]}]
set margin $::env(CORE_MARGIN)
initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
source $::env(MAKE_TRACKS)
source $::env(FASTROUTE_TCL)

flow_place_macros
source $::env(TAPCELL_TCL)
flow_reserve_m7
flow_power_grid
flow_place_pins

flow_save 2_floorplan
flow_report 2_floorplan
