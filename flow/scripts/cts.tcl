source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(FLOW_SCRIPTS)/macros.tcl
source $::env(FLOW_SCRIPTS)/trunk.tcl
source $::env(FLOW_SCRIPTS)/timing.tcl
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl

flow_load 3_place.odb
set_dont_use $::env(DONT_USE_CELLS)

# clock cells in a faster flavour
read_lef -library $::env(CLOCK_VT_LEF)
foreach corner $::env(CORNERS) {
    foreach lib $::env(CLOCK_[string toupper $corner]_LIBS) {
        read_liberty -corner $corner $lib
    }
}
set block [ord::get_db_block]
set core [$block getCoreArea]
set unit [[ord::get_db] getDbuPerMicron]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $unit}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $unit}]
set top [expr {[$core yMax] / double($unit)}]
set row [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($unit)}]

# clock cells
set root [trunk_find *u_clocking/u_root_mux/u_cell]
set root_net [[$root findITerm Y] getNet]
set gates [dict create]
foreach region {tail dram head sched cfg} {
    dict set gates $region [trunk_find *u_clocking/u_gate_$region/u_cell]
}

trunk_swap [trunk_find port_buffer_core_clk] $::env(CLOCK_PORT_BUFFER)
trunk_swap $root $::env(CLOCK_MUX_CELL)
dict for {region gate} $gates {
    trunk_swap $gate $::env(CLOCK_GATE_CELL)
}

# regional sinks, SRAM clock pins held apart until the trees exist
set detached [dict create]
set centroids [dict create]
foreach region {tail dram head sched} {
    set gated [[[dict get $gates $region] findITerm GCLK] getNet]
    set sinks [$gated getITerms]
    set loads {}
    foreach iterm $sinks {
        if {[$iterm isOutputSignal]} continue
        lappend loads $iterm
    }
    dict set centroids $region [trunk_centroid $loads]
    foreach iterm $loads {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            dict lappend detached $region [list [$iterm getInst] [[$iterm getMTerm] getName]]
            $iterm disconnect
        }
    }
    puts "region $region: [llength $loads] sinks, gate at [dict get $centroids $region]"
}

# ungated sinks on the root: enable flops, divider, slot phase, reset synchroniser
set ungated {}
foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} continue
    lappend ungated $iterm
}
puts "ungated: [llength $ungated] sinks"

# root mux and cfg gate at the clock pins, each regional gate at its
# region's centroid with its enable flop beside it
set root_y [expr {$top - 2 * $row}]
trunk_place $root $centre_x $root_y
trunk_place [trunk_find *u_clocking/u_root_mux/u_select_inv] [expr {$centre_x - 1.0}] $root_y
trunk_place [dict get $gates cfg] [expr {$centre_x + 2.0}] $root_y
foreach region {tail dram head sched} {
    set gate [dict get $gates $region]
    lassign [dict get $centroids $region] x y
    trunk_place $gate $x $y
    set enable [trunk_driver [[$gate findITerm ENA] getNet]]
    if {![trunk_is_register $enable]} {
        trunk_place $enable [expr {$x + 1.5}] $y
        set enable [trunk_driver [[$enable findITerm A] getNet]]
    }
    trunk_place $enable [expr {$x + 3.0}] $y
}

# One trunk buffer at the root drives the centre line, and each gate and the
# ungated sinks take a branch buffer tapped off it level with the gate.
set trunk_cell $::env(TRUNK_CELL)
set cfg_branch [trunk_buffer trunk_cfg $trunk_cell [expr {$centre_x + 1.0}] [expr {$root_y - $row}] \
    $root_net [list [[dict get $gates cfg] findITerm CLK]]]
set trunk [trunk_buffer trunk_root $trunk_cell $centre_x [expr {$root_y - $row}] $root_net {}]
set branches [dict create cfg $cfg_branch]
foreach region {tail dram head sched} {
    set loads [list [[dict get $gates $region] findITerm CLK]]
    lassign [dict get $centroids $region] x y
    dict set branches $region [trunk_buffer trunk_$region $trunk_cell $centre_x $y $trunk $loads]
}
lassign [trunk_centroid $ungated] x y
dict set branches ungated [trunk_buffer trunk_ungated $trunk_cell $centre_x $y $trunk $ungated]

set_placement_padding -global -left 0 -right 0
detailed_placement

# trees below the gates and the ungated branch
set tree_nets [list [dict get $branches ungated]]
foreach region {tail dram head sched cfg} {
    lappend tree_nets [[[dict get $gates $region] findITerm GCLK] getNet]
}
set tree_names {}
foreach net $tree_nets { lappend tree_names [$net getName] }
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
clock_tree_synthesis -clk_nets $tree_names -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUF) \
    {*}$::env(CTS_OPTIONS) -apply_ndr none

# Each SRAM gets a buffer of its own beside its clock pins, driven from the
# net above the leaf buffer nearest to it, so that it sits at the depth of
# the flops without loading their leaf.
set sram_buffers 0
dict for {region macros} $detached {
    set gated [[[dict get $gates $region] findITerm GCLK] getNet]
    set leaves [trunk_leaf_nets $gated]
    set by_macro [dict create]
    foreach item $macros {
        lassign $item inst pin
        dict lappend by_macro [$inst getName] [$inst findITerm $pin]
    }
    dict for {name iterms} $by_macro {
        lassign [[lindex $iterms 0] getAvgXY] found px py
        set px [expr {$px / double($unit)}]
        set py [expr {$py / double($unit)}]
        set best ""
        set best_distance 1e12
        foreach leaf $leaves {
            lassign [trunk_location [trunk_driver $leaf]] dx dy
            set distance [expr {abs($dx - $px) + abs($dy - $py)}]
            if {$distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }
        set parent [[[trunk_driver $best] findITerm A] getNet]
        set buffer_net [trunk_buffer sram_clock_buffer_$sram_buffers $::env(SRAM_CLOCK_BUFFER) $px $py $parent {}]
        foreach iterm $iterms { $iterm connect $buffer_net }
        incr sram_buffers
        puts [format "%s joins %s through its own buffer, %.1f um from the leaf" $name [$parent getName] $best_distance]
    }
}

# chains follow the leaves
scan_reorder

write_db $::env(RESULTS_DIR)/4_1_tree.odb

# timing with the trees built
set ::clock_tree_built 1
flow_read_sdc
flow_free_scan_enable
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
estimate_parasitics -placement

# Balance: each branch gets buffers ahead of its branch buffer until its
# mean sink latency is within half a buffer of the latest core_clk region.
# The delay of one buffer is measured on each branch after its first
# insertion.
set groups [dict create]
foreach region {tail dram head sched cfg} {
    dict set groups $region [trunk_sinks [[[dict get $gates $region] findITerm GCLK] getNet]]
}
dict set groups ungated [trunk_sinks [dict get $branches ungated]]

set inputs [dict create]
set steps [dict create]
set added [dict create]
dict for {group net} $branches {
    dict set inputs $group [[trunk_driver $net] findITerm A]
    dict set steps $group $::env(TRUNK_STEP_PS)
    dict set added $group 0
}

set previous [dict create]
for {set round 0} {$round < $::env(TRUNK_BALANCE_ROUNDS)} {incr round} {
    estimate_parasitics -placement
    set latencies [dict create]
    dict for {group sinks} $groups {
        dict set latencies $group [trunk_mean_latency $sinks]
    }
    set latest 0.0
    foreach region {tail dram head sched} {
        set latest [expr {max($latest, [dict get $latencies $region])}]
    }
    set inserted 0
    dict for {group latency} $latencies {
        if {[dict exists $previous $group] && [dict get $added $group] > 0} {
            set gain [expr {($latency - [dict get $previous $group]) / [dict get $added $group]}]
            if {$gain > 1.0} { dict set steps $group $gain }
        }
        set count [expr {max(0, int(floor(($latest - $latency) / [dict get $steps $group] + 0.5)))}]
        puts [format "balance round %d: %-8s %5d sinks, mean latency %.1f ps, step %.1f ps, adding %d" \
            $round $group [llength [dict get $groups $group]] $latency [dict get $steps $group] $count]
        dict set added $group $count
        for {set index 0} {$index < $count} {incr index} {
            set input [dict get $inputs $group]
            lassign [trunk_location [$input getInst]] x y
            set name trunk_${group}_delay_${round}_$index
            trunk_buffer $name $::env(TRUNK_DELAY_CELL) $x [expr {$y - $row}] [$input getNet] [list $input]
        }
        incr inserted $count
    }
    set previous $latencies
    if {$inserted == 0} break
    detailed_placement
}

# repair with propagated clocks at both corners
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_last_gasp
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
flow_save 4_cts
flow_report 4_cts
flow_timing_report 4_cts
