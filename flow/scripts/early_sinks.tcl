# Planned early sinks. Port capture registers whose hold check from an
# input port is under the margin, and SRAM clock pins, take their clock
# earlier than their region's mean by a planned amount at FF, which costs
# setup that those pins have and saves hold delay on their inputs. Offsets
# are measured on the early arrival, which is FF's with both corners loaded.
proc early_region {iterm} {
    set name [[$iterm getInst] getName]
    foreach region {tail dram head sched} {
        if {[string match u_${region}/* $name]} { return $region }
    }
    return ""
}

proc early_latency {iterms} {
    set total 0.0
    set count 0
    foreach iterm $iterms {
        set arrival [get_property [sta::find_pin [$iterm getName]] arrival_min_rise]
        if {$arrival eq "" || $arrival eq "INF"} continue
        set total [expr {$total + $arrival}]
        incr count
    }
    if {$count == 0} { error "early sinks: no arrival on [llength $iterms] clock pins" }
    return [expr {$total / $count}]
}

proc early_arrival {driver} {
    set loads {}
    foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
        if {![$iterm isOutputSignal]} { lappend loads $iterm }
    }
    return [early_latency $loads]
}

# least hold slack of the paths that leave a group of registers, SRAM
# inputs and scan inputs aside
proc early_leaving_slack {insts} {
    set pins [lmap inst $insts { sta::find_pin [$inst getName]/QN }]
    set least 1e9
    foreach path [find_timing_paths -from $pins -path_delay min -group_path_count 50 -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        if {[get_property $pin is_port]} continue
        if {[get_property $pin lib_pin_name] eq "SI"} continue
        if {[string match fake* [get_property [$pin instance] ref_name]]} continue
        set least [expr {min($least, [get_property $path slack])}]
    }
    return $least
}

estimate_parasitics -placement
set early_port $::env(EARLY_PORT_PS)
set early_tolerance $::env(EARLY_TOLERANCE_PS)
set early_ratio $::env(EARLY_SLOW_RATIO)
set setup_floor [expr {($early_port + $early_tolerance) * $early_ratio + $::env(EARLY_SETUP_ROOM_PS)}]
set port_paths 0
set captures [dict create]
set refused [dict create setup 0 leaving 0 clocking 0]
foreach pin [all_registers -data_pins] {
    if {[get_property $pin lib_pin_name] ne "D"} continue
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack eq "INF" || $slack >= $::env(TREE_HOLD_MARGIN)} continue
    set start [get_property [find_timing_paths -to $pin -path_delay min] startpoint]
    if {![get_property $start is_port] || [get_property $start direction] ne "input"} continue
    incr port_paths
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [early_region $clock] eq ""} {
        dict incr refused clocking
        continue
    }
    if {[get_property $pin slack_max] < $setup_floor} {
        dict incr refused setup
        continue
    }
    dict lappend captures [[$clock getNet] getName] $clock
}

# region means at FF over the registers
set early_means [dict create]
foreach region {tail dram head sched} {
    set gated [[[dict get $gates $region] findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [trunk_sinks $gated] {
        if {![[[$iterm getInst] getMaster] isBlock]} { lappend sinks $iterm }
    }
    dict set early_means $region [early_latency $sinks]
}

# Each group of captures on one leaf moves by at most the hold slack of the
# paths that leave it, less the margin, and stays where that is under the
# tolerance. The slacks are all read before the netlist changes, since each
# change makes the timer update the whole block again.
set moves [dict create]
dict for {leaf clocks} $captures {
    set leaving [early_leaving_slack [lmap clock $clocks { $clock getInst }]]
    dict set moves $leaf [expr {min($early_port, $leaving - $::env(TREE_HOLD_MARGIN))}]
}

# A whole leaf keeps its driver, and a part of one gets a copy of that
# driver fed from the net above it.
set early_targets [dict create]
set groups 0
dict for {leaf clocks} $captures {
    set net [$block findNet $leaf]
    set driver [trunk_driver $net]
    if {![trunk_is_buffer $driver]} {
        dict incr refused clocking [llength $clocks]
        continue
    }
    set move [dict get $moves $leaf]
    if {$move < $early_tolerance} {
        dict incr refused leaving [llength $clocks]
        continue
    }
    set region [early_region [lindex $clocks 0]]
    set sinks [llength [trunk_sinks $net]]
    if {$sinks > [llength $clocks]} {
        set above [[$driver findITerm A] getNet]
        lassign [trunk_centroid $clocks] x y
        trunk_buffer early_leaf_$groups [[$driver getMaster] getName] $x $y $above $clocks
        set driver [$block findInst early_leaf_$groups]
    }
    dict set early_targets $driver [expr {[dict get $early_means $region] - $move}]
    incr groups
}
puts [format "early sinks: %d port hold paths under the margin, %d capture groups; refused: %d under the setup floor of %.1f ps, %d by the hold of paths leaving them, %d clocked outside the regions' trees" \
    $port_paths $groups [dict get $refused setup] $setup_floor [dict get $refused leaving] [dict get $refused clocking]]
for {set number 0} {$number < $sram_buffers} {incr number} {
    set driver [$block findInst sram_clock_buffer_$number]
    set load [lindex [trunk_sinks [[$driver findITerm Y] getNet]] 0]
    set region [early_region $load]
    dict set early_targets $driver [expr {[dict get $early_means $region] - $::env(EARLY_SRAM_PS)}]
}
detailed_placement

# First each driver later than its target by more than the tolerance takes
# its input from one net higher in the tree, a round at a time, which saves
# a whole tree level. Then each driver earlier than its target takes one
# BUFx2 ahead of it a round, while the step last measured on that driver
# still lands it nearer the target. A driver is never raised once delayed.
for {set round 0} {$round < $::env(EARLY_ROUNDS)} {incr round} {
    estimate_parasitics -placement
    set raised 0
    dict for {driver target} $early_targets {
        if {[early_arrival $driver] <= $target + $early_tolerance} continue
        set input [$driver findITerm A]
        set upper [trunk_driver [$input getNet]]
        if {![trunk_is_buffer $upper]} continue
        $input disconnect
        $input connect [[$upper findITerm A] getNet]
        incr raised
    }
    puts "early sinks raise round $round: $raised drivers raised"
    if {$raised == 0} break
    detailed_placement
}

set steps [dict create]
set previous [dict create]
for {set round 0} {$round < $::env(EARLY_DELAY_ROUNDS)} {incr round} {
    estimate_parasitics -placement
    set delayed 0
    dict for {driver target} $early_targets {
        set arrival [early_arrival $driver]
        if {[dict exists $previous $driver]} {
            set gain [expr {$arrival - [dict get $previous $driver]}]
            if {$gain > 1.0} { dict set steps $driver $gain }
        }
        set step [expr {[dict exists $steps $driver] ? [dict get $steps $driver] : $::env(EARLY_STEP_PS)}]
        if {$target - $arrival <= $early_tolerance || $target - $arrival < $step / 2.0} {
            dict unset previous $driver
            continue
        }
        set input [$driver findITerm A]
        lassign [trunk_location $driver] x y
        set name early_delay_${round}_[$driver getId]
        trunk_buffer $name $::env(TRUNK_FINE_CELL) $x $y [$input getNet] [list $input]
        dict set previous $driver $arrival
        incr delayed
    }
    puts "early sinks delay round $round: $delayed drivers delayed"
    if {$delayed == 0} break
    detailed_placement
}

# each early driver against its target, and setup at its pins
estimate_parasitics -placement
set report [open $::env(REPORTS_DIR)/4_cts_early.txt w]
set outside 0
dict for {driver target} $early_targets {
    set arrival [early_arrival $driver]
    set setup 1e9
    foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        foreach input [[$iterm getInst] getITerms] {
            if {![$input isInputSignal] || [[$input getMTerm] getName] in {CLK clk}} continue
            set slack [get_property [sta::find_pin [$input getName]] slack_max]
            if {$slack ne "" && $slack ne "INF"} { set setup [expr {min($setup, $slack)}] }
        }
    }
    set miss [expr {abs($arrival - $target) > $early_tolerance}]
    incr outside $miss
    puts $report [format "%-28s FF %6.1f ps, target %6.1f ps%s, setup at SS %6.1f ps" [$driver getName] \
        $arrival $target [expr {$miss ? ", outside the tolerance" : ""}] $setup]
}
close $report
puts "early sinks: [dict size $early_targets] drivers, $outside outside the tolerance (reports/4_cts_early.txt)"

# chains follow the new leaves
scan_reorder
detailed_placement
