source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(FLOW_SCRIPTS)/macros.tcl
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl

flow_load 3_global_place.odb
set_dont_use $::env(DONT_USE_CELLS)

# chains by location
scan_stitch

estimate_parasitics -placement

# repair at the slow corner
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_last_gasp

# legalise
set_placement_padding -global -left 0 -right 0
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
flow_save 3_place
flow_report 3_place
