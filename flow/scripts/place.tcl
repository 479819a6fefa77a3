source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(FLOW_SCRIPTS)/macros.tcl
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
source $::env(FLOW_SCRIPTS)/timing.tcl
source $::env(FLOW_SCRIPTS)/enable_tree.tcl

flow_load 3_global_place.odb
set_dont_use $::env(DONT_USE_CELLS)

# The scan enable is free here as in the later stages, so that the repair
# sees its slew. Held at 0 it has none, and the tree stage rebuilt its tree.
flow_free_scan_enable

# chains by location
scan_stitch
enable_tree scan_en

estimate_parasitics -placement

# repair at the slow corner
flow_repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_last_gasp

# legalise
set_placement_padding -global -left 0 -right 0
detailed_placement
flow_mirror
check_placement -verbose

estimate_parasitics -placement
flow_save 3_place
flow_report 3_place
