# The tree stage of cts.tcl in two sessions, for the 40-queue level. On the
# netlist of commit 6bbf74b the first repair_design after the tree crashed
# the session (signal 11 in RepairDesign::repairDriver, a pin of a dbModITerm
# with no parent) twice at the same point, while the same repair on the saved
# tree stage in a fresh session ran clean. The first session therefore runs
# cts.tcl up to its repairs and saves the database; the second reads it with
# the same libraries and constraints and runs the rest of cts.tcl unchanged.
set cts_split_file $::env(FLOW_SCRIPTS)/cts.tcl
set channel [open $cts_split_file]
set cts_split_text [read $channel]
close $channel
set cts_split_anchor "\n# repair with propagated clocks at both corners\n"
set cts_split_at [string first $cts_split_anchor $cts_split_text]
if {$cts_split_at < 0 || [string first $cts_split_anchor $cts_split_text [expr {$cts_split_at + 1}]] >= 0} {
    error "cts_split: the repair line of $cts_split_file is not found exactly once"
}

switch -- $::env(CTS_SPLIT_PART) {
    tree {
        uplevel #0 [string range $cts_split_text 0 $cts_split_at]
        write_db $::env(RESULTS_DIR)/4_1_balanced.odb
    }
    repair {
        source $::env(FLOW_SCRIPTS)/common.tcl
        source $::env(FLOW_SCRIPTS)/macros.tcl
        source $::env(FLOW_SCRIPTS)/trunk.tcl
        source $::env(FLOW_SCRIPTS)/timing.tcl
        source $::env(FLOW_SCRIPTS)/scan_stitch.tcl

        # libraries, constraints and settings as the first session left them
        flow_load 4_1_balanced.odb
        set_dont_use $::env(DONT_USE_CELLS)
        read_lef -library $::env(CLOCK_VT_LEF)
        foreach corner $::env(CORNERS) {
            foreach lib $::env(CLOCK_[string toupper $corner]_LIBS) {
                read_liberty -corner $corner $lib
            }
        }
        set ::clock_tree_built 1
        flow_read_sdc
        flow_free_scan_enable
        flow_cfg_hold_apart
        set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
        set_placement_padding -global -left 0 -right 0

        set root [trunk_find *u_clocking/u_root_mux/u_cell]
        set root_net [[$root findITerm Y] getNet]
        uplevel #0 [string range $cts_split_text $cts_split_at end]
    }
    default {
        error "cts_split: CTS_SPLIT_PART is neither tree nor repair"
    }
}
