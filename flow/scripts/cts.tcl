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

# The pin drives the root mux directly: the buffer that the placement stage
# put behind it only adds its delay to every sink.
set port_buffer [trunk_find port_buffer_core_clk]
set port_net [[$port_buffer findITerm A] getNet]
set buffered [[$port_buffer findITerm Y] getNet]
foreach iterm [$buffered getITerms] {
    if {[$iterm isOutputSignal]} continue
    $iterm disconnect
    $iterm connect $port_net
}
odb::dbInst_destroy $port_buffer
odb::dbNet_destroy $buffered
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

# The tree builder moves a clock gate that drives one of its nets to the
# centre of that net's sinks, which put the dram gate 37 um north of its
# centroid. The gates are fixed where the placer legalised them.
dict for {region gate} $gates {
    $gate setPlacementStatus FIRM
}

# Groups by place, refined from seeds taken evenly along the list, or with
# spread seeds from the point farthest from the centre and then each point
# farthest from the seeds so far, which gives a small outlying cluster a
# group of its own.
proc split_groups {iterms count {seeding even}} {
    set points {}
    foreach iterm $iterms {
        lappend points [trunk_location [$iterm getInst]]
    }
    set centres {}
    if {$seeding eq "spread"} {
        set centroid [trunk_centroid $iterms]
        while {[llength $centres] < $count} {
            set best ""
            set best_distance -1
            foreach point $points {
                lassign $point px py
                set distance 1e12
                foreach centre [expr {[llength $centres] ? $centres : [list $centroid]}] {
                    lassign $centre cx cy
                    set distance [expr {min($distance, abs($cx - $px) + abs($cy - $py))}]
                }
                if {$distance > $best_distance} {
                    set best $point
                    set best_distance $distance
                }
            }
            lappend centres $best
        }
    } else {
        for {set index 0} {$index < $count} {incr index} {
            lappend centres [lindex $points [expr {$index * [llength $points] / $count}]]
        }
    }
    for {set pass 0} {$pass < 12} {incr pass} {
        set groups [lrepeat $count {}]
        foreach iterm $iterms point $points {
            set best 0
            set best_distance 1e12
            for {set index 0} {$index < $count} {incr index} {
                lassign [lindex $centres $index] cx cy
                lassign $point px py
                set distance [expr {abs($cx - $px) + abs($cy - $py)}]
                if {$distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
            }
            lset groups $best [concat [lindex $groups $best] [list $iterm]]
        }
        set centres {}
        foreach group $groups {
            if {[llength $group] == 0} {
                lappend centres {0 0}
                continue
            }
            lappend centres [trunk_centroid $group]
        }
    }
    return [list $groups $centres]
}

# A region named in TREE_GROUPS has its sinks grouped by place, and each
# group is built as a tree of its own behind a buffer beside the gate. The
# dram region has port registers along the whole south edge, the free block
# list near the north centre and a few registers by the head banks. One tree
# over them all had its root at the centre of their box, the die centre,
# so each corner leaf ran north from the gate and back.
set tree_nets [list [dict get $branches ungated]]
foreach region {tail dram head sched cfg} {
    lappend tree_nets [[[dict get $gates $region] findITerm GCLK] getNet]
}
foreach {region count} $::env(TREE_GROUPS) {
    set gated [[[dict get $gates $region] findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$gated getITerms] {
        if {![$iterm isOutputSignal]} { lappend loads $iterm }
    }
    lassign [split_groups $loads $count spread] groups centres
    set index [lsearch -exact $tree_nets $gated]
    set tree_nets [lreplace $tree_nets $index $index]
    lassign [trunk_location [dict get $gates $region]] x y
    set number 0
    foreach group $groups centre $centres {
        if {[llength $group] == 0} continue
        lappend tree_nets [trunk_buffer tree_${region}_$number $::env(CTS_ROOT_BUF) $x $y $gated $group]
        puts [format "tree group %s %d: %d sinks around %.1f %.1f" $region $number [llength $group] {*}$centre]
        incr number
    }
}
detailed_placement

# group buffers stay beside their gate
foreach {region count} $::env(TREE_GROUPS) {
    foreach iterm [[[[dict get $gates $region] findITerm GCLK] getNet] getITerms] {
        if {![$iterm isOutputSignal]} { [$iterm getInst] setPlacementStatus FIRM }
    }
}

# trees below the gates, their groups and the ungated branch
set tree_names {}
foreach net $tree_nets { lappend tree_names [$net getName] }
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
clock_tree_synthesis -clk_nets $tree_names -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUF) \
    {*}$::env(CTS_OPTIONS) -apply_ndr none

# A net that feeds many leaf buffers over a long span, its driver included,
# gives its far leaves a slow edge, and they arrive up to 60 ps after the
# rest of their region.
# Such a net is split: its loads are grouped by place, and each group takes
# a buffer at its centre.
proc split_nets {net} {
    set buffer_loads {}
    set other_loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[trunk_is_buffer [$iterm getInst]]} {
            lappend buffer_loads $iterm
        } else {
            incr other_loads
        }
    }
    foreach iterm $buffer_loads {
        split_nets [[[$iterm getInst] findITerm Y] getNet]
    }
    set driver [trunk_driver $net]
    if {![trunk_is_buffer $driver] || [llength $buffer_loads] < $::env(SPLIT_FANOUT)} return
    set xs {}
    set ys {}
    foreach inst [concat [list $driver] [lmap iterm $buffer_loads {$iterm getInst}]] {
        lassign [trunk_location $inst] x y
        lappend xs $x
        lappend ys $y
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span < $::env(SPLIT_SPAN_UM)} return
    set count [expr {int(ceil([llength $buffer_loads] / double($::env(SPLIT_GROUP_SIZE))))}]
    lassign [split_groups $buffer_loads $count] groups centres
    set index 0
    set placed {}
    foreach group $groups centre $centres {
        if {[llength $group] == 0} continue
        lassign $centre x y
        trunk_buffer split_[$driver getId]_$index $::env(SPLIT_BUFFER) $x $y $net $group
        lappend placed [[[ord::get_db_block] findInst split_[$driver getId]_$index] findITerm A]
        incr index
    }

    # The tree builder puts a driver at a point of its H-tree, which can lie
    # far from the loads that it keeps. A driver whose only loads are the new
    # buffers therefore moves to their centre. One dram driver stood 107 and
    # 134 um from its two groups, and the block's latest leaf came 12.6 ps
    # earlier once it had moved.
    if {$other_loads == 0} {
        lassign [trunk_centroid $placed] x y
        trunk_place $driver $x $y
    }
    puts [format "split %s: %d buffers over %.0f um into %d groups" [$net getName] [llength $buffer_loads] $span $index]
}

foreach region {tail dram head sched} {
    split_nets [[[dict get $gates $region] findITerm GCLK] getNet]
}

# The ungated sinks stand beside their gates across the die, and a leaf
# that reaches several of them gave the far ones a 64 ps edge at TT, over
# the 60 ps clock slew limit. Such a leaf is split by place into groups
# about SPLIT_SPAN_UM across, each behind a buffer at its centre.
foreach net [trunk_leaf_nets [dict get $branches ungated]] {
    set loads {}
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [trunk_location [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
        if {![$iterm isOutputSignal]} { lappend loads $iterm }
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span < $::env(SPLIT_SPAN_UM)} continue
    set count [expr {min([llength $loads], int(ceil($span / double($::env(SPLIT_SPAN_UM)))))}]
    lassign [split_groups $loads $count] groups centres
    set driver [trunk_driver $net]
    set index 0
    foreach group $groups centre $centres {
        if {[llength $group] == 0} continue
        lassign $centre x y
        trunk_buffer split_[$driver getId]_$index $::env(SPLIT_BUFFER) $x $y $net $group
        incr index
    }
    puts [format "split %s: %d registers over %.0f um into %d groups" [$net getName] [llength $loads] $span $index]
}

# Each SRAM gets a buffer of its own beside its clock pins, driven from the
# net that feeds the leaf buffer nearest to it, so that it sits at the depth
# of the flops without loading their leaf. A net that drives registers itself
# is a leaf, and the search goes one level up from it.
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
        while {[trunk_drives_register $parent] && ![string match ICG* [[[trunk_driver $parent] getMaster] getName]]} {
            set parent [[[trunk_driver $parent] findITerm A] getNet]
        }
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
flow_cfg_hold_apart
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_placement_padding -global -left 0 -right 0
detailed_placement
estimate_parasitics -placement

# Leaf balance inside each region. The tree builder leaves the leaves of a
# spread region up to 100 ps apart, so each leaf driver whose sinks arrive
# late is sized up, one whose sinks arrive early takes small buffers ahead of
# it, and a register hung on a net above the leaves moves to the nearest
# leaf. Each round aims at the region's mean.
set leaf_sizes $::env(LEAF_BUFFER_SIZES)
foreach region {tail dram head sched} {
    set gated [[[dict get $gates $region] findITerm GCLK] getNet]
    set leaves {}
    set mixed {}
    foreach net [trunk_leaf_nets $gated] {
        set buffers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal] && [trunk_is_buffer [$iterm getInst]]} { incr buffers }
        }
        if {$buffers == 0} { lappend leaves $net } else { lappend mixed $net }
    }
    foreach net $mixed {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || ![trunk_is_register [$iterm getInst]]} continue
            lassign [trunk_location [$iterm getInst]] x y
            set best ""
            set best_distance 1e12
            foreach leaf $leaves {
                lassign [trunk_location [trunk_driver $leaf]] dx dy
                set distance [expr {abs($dx - $x) + abs($dy - $y)}]
                if {$distance < $best_distance} {
                    set best $leaf
                    set best_distance $distance
                }
            }
            $iterm disconnect
            $iterm connect $best
            puts [format "leaf balance: %s moves from %s to the leaf %s, %.1f um away" \
                [[$iterm getInst] getName] [$net getName] [$best getName] $best_distance]
        }
    }
}

# drivers of the nets that reach registers or macros, below a net
proc leaf_drivers {net} {
    set drivers {}
    set is_leaf 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[trunk_is_buffer $inst]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} { lappend drivers {*}[leaf_drivers $output] }
        } else {
            set is_leaf 1
        }
    }
    if {$is_leaf} { lappend drivers [trunk_driver $net] }
    return $drivers
}

proc leaf_arrival {driver} {
    set loads {}
    foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
        if {![$iterm isOutputSignal]} { lappend loads $iterm }
    }
    return [trunk_mean_latency $loads]
}

# late leaves first: each round sizes up the drivers of leaves later than
# their region's mean as the tree builder left it
set targets [dict create]
foreach region {tail dram head sched} {
    set gated [[[dict get $gates $region] findITerm GCLK] getNet]
    dict set targets $region [trunk_mean_latency [trunk_sinks $gated]]
}
for {set round 0} {$round < $::env(LEAF_BALANCE_ROUNDS)} {incr round} {
    estimate_parasitics -placement
    set changed 0
    foreach region {tail dram head sched} {
        set gated [[[dict get $gates $region] findITerm GCLK] getNet]
        set target [dict get $targets $region]
        set late 0
        foreach driver [leaf_drivers $gated] {
            if {![trunk_is_buffer $driver]} continue
            set size [lsearch -exact $leaf_sizes [[$driver getMaster] getName]]
            if {$size < 0 || $size == [llength $leaf_sizes] - 1} continue
            if {[leaf_arrival $driver] > $target + $::env(LEAF_TOLERANCE_PS)} {
                trunk_swap $driver [lindex $leaf_sizes [expr {$size + 1}]]
                incr late
            }
        }
        puts [format "leaf balance round %d: %-6s target %.1f ps, %d late leaves sized up" $round $region $target $late]
        incr changed $late
    }
    if {$changed == 0} break
    detailed_placement
}

# Balance to the latest core_clk region as the trees left it: each branch
# gets buffers ahead of its branch buffer until its mean sink latency is
# within one buffer below that target, never above it, and a last round of a
# smaller cell closes the rest. The target stays fixed, so that no round
# raises the others. The delay of each cell is measured on each branch after
# its first insertion. cfg_clk and the ungated sinks go to the same target,
# which is the mean arrival that the ports are timed against in shift mode.
set groups [dict create]
foreach region {tail dram head sched cfg} {
    dict set groups $region [trunk_sinks [[[dict get $gates $region] findITerm GCLK] getNet]]
}
dict set groups ungated [trunk_sinks [dict get $branches ungated]]

set inputs [dict create]
dict for {group net} $branches {
    dict set inputs $group [[trunk_driver $net] findITerm A]
}

proc balance_latencies {groups} {
    estimate_parasitics -placement
    set latencies [dict create]
    dict for {group sinks} $groups {
        dict set latencies $group [trunk_mean_latency $sinks]
    }
    return $latencies
}

proc balance_insert {input cell name count} {
    for {set index 0} {$index < $count} {incr index} {
        lassign [trunk_location [$input getInst]] x y
        trunk_buffer ${name}_$index $cell $x [expr {$y - $::row}] [$input getNet] [list $input]
    }
}

set latencies [balance_latencies $groups]
set target 0.0
foreach region {tail dram head sched} {
    set target [expr {max($target, [dict get $latencies $region])}]
}
puts [format "balance target %.1f ps" $target]

set rounds [list]
for {set round 0} {$round < $::env(TRUNK_BALANCE_ROUNDS)} {incr round} {
    lappend rounds [list $round $::env(TRUNK_DELAY_CELL) $::env(TRUNK_STEP_PS) 0.0]
}
lappend rounds [list fine $::env(TRUNK_FINE_CELL) $::env(TRUNK_FINE_STEP_PS) 0.5]

set steps [dict create]
set added [dict create]
foreach item $rounds {
    lassign $item round cell step rounding
    set inserted 0
    dict for {group latency} $latencies {
        set key $group,$cell
        if {![dict exists $steps $key]} { dict set steps $key $step }
        set count [expr {max(0, int(floor(($target - $latency) / [dict get $steps $key] + $rounding)))}]
        puts [format "balance round %s: %-8s %5d sinks, mean latency %.1f ps, step %.1f ps, adding %d" \
            $round $group [llength [dict get $groups $group]] $latency [dict get $steps $key] $count]
        balance_insert [dict get $inputs $group] $cell trunk_${group}_delay_$round $count
        dict set added $group $count
        incr inserted $count
    }
    if {$inserted == 0} continue
    detailed_placement
    set previous $latencies
    set latencies [balance_latencies $groups]
    dict for {group latency} $latencies {
        set count [dict get $added $group]
        if {$count == 0} continue
        set gain [expr {($latency - [dict get $previous $group]) / $count}]
        if {$gain > 1.0} { dict set steps $group,$cell $gain }
    }
}
dict for {group latency} $latencies {
    puts [format "balanced: %-8s mean latency %.1f ps, %+.1f ps from the target" $group $latency [expr {$latency - $target}]]
}

# Early leaves last: once the regions' means are level, every leaf earlier
# than the latest leaf of the block by more than the band takes small
# buffers ahead of its driver, so that the skew over all core_clk sinks
# closes without moving the latest.
estimate_parasitics -placement
set arrivals [dict create]
set latest 0.0
foreach region {tail dram head sched} {
    set gated [[[dict get $gates $region] findITerm GCLK] getNet]
    foreach driver [leaf_drivers $gated] {
        set arrival [leaf_arrival $driver]
        dict set arrivals $driver $arrival
        set latest [expr {max($latest, $arrival)}]
    }
}
set floor [expr {$latest - $::env(LEAF_BAND_PS)}]
set delayed 0
set block [ord::get_db_block]
dict for {driver arrival} $arrivals {
    if {$arrival >= $floor || ![trunk_is_buffer $driver]} continue
    set count [expr {min(4, int(ceil(($floor - $arrival) / $::env(TRUNK_FINE_STEP_PS))))}]
    set input [$driver findITerm A]
    lassign [trunk_location $driver] x y
    for {set index 0} {$index < $count} {incr index} {
        set name leaf_delay_${index}_[$driver getId]
        trunk_buffer $name $::env(TRUNK_FINE_CELL) $x $y [$input getNet] [list $input]
        set input [[$block findInst $name] findITerm A]
    }
    incr delayed
}
puts [format "leaf balance: latest leaf %.1f ps, %d leaves below %.1f ps delayed" $latest $delayed $floor]
detailed_placement

# repair with propagated clocks at both corners
estimate_parasitics -placement
flow_repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_last_gasp
flow_repair_hold $::env(TREE_HOLD_MARGIN)
detailed_placement
flow_mirror
check_placement -verbose

# The trunk, its branches and every tree net above the leaves take three
# times the width and twice the spacing on M6, which cuts their resistance
# there to a third. The width is an odd multiple of the minimum because the
# kit bars an even one on any M6 piece shorter than 0.64 um (M6.W.3), and the
# router makes such pieces at jogs and via landings. M4 and M5 keep the
# default rule, because the kit allows only rectangles on them and a wide
# wire's bends and via landings left over 400 markers that the detailed
# router could not clear. M7 keeps it too, since a wider wire doesn't fit
# between the tracks reserved there, and so do the leaves. The rule goes on
# after the repairs, which stop on a clock net that carries one.
proc wide_nets {net} {
    set upper 0
    set nets {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[trunk_is_buffer $inst]} {
            set upper 1
            lappend nets {*}[wide_nets [[$inst findITerm Y] getNet]]
        } elseif {[string match ICG* $master] && [$iterm getMTerm] eq [[$inst getMaster] findMTerm CLK]} {
            set upper 1
            lappend nets {*}[wide_nets [[$inst findITerm GCLK] getNet]]
        }
    }
    if {$upper} { lappend nets $net }
    return $nets
}

# The LEF asks 0.072 um beside an M6 wire wider than 0.033 um, and the router
# keeps a ruled net to its rule's spacing alone, so the rule states it.
create_ndr -name clock_wide -width {M1:M5 *1 M6 *3 M7:M9 *1} -spacing {M1:M5 *1 M6 0.072 M7:M9 *1}
set wide [wide_nets $root_net]
foreach net $wide {
    assign_ndr -ndr clock_wide -net [$net getName]
}
puts "clock_wide rule on [llength $wide] clock nets"

estimate_parasitics -placement
report_clock_skew
flow_save 4_cts
flow_report 4_cts
flow_timing_report 4_cts
