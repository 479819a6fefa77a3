source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(FLOW_SCRIPTS)/trunk.tcl
source $::env(FLOW_SCRIPTS)/timing.tcl

# One corner a session, so that each view keeps its own delays. Clock
# arrivals are the late ones with the SDC's derates, from the core_clk pin.
set corner $::env(CORNERS)
set ::clock_tree_built 1
flow_clock_libraries
flow_load $::env(TRUNK_REPORT_DB)
if {$::env(TRUNK_REPORT_SPEF) ne ""} {
    read_spef -corner $corner $::env(TRUNK_REPORT_SPEF)
    set parasitics [file tail $::env(TRUNK_REPORT_SPEF)]
} else {
    set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
    estimate_parasitics -placement
    set parasitics "placement estimate"
}
set block [ord::get_db_block]

set limits [dict create core_insertion_ps 350 cfg_insertion_ps 420 skew_ps 80 gated_share_pct 85]
set failures {}

# Insertion counts from the core_clk pin. The arrival at the pin's load is
# the delay of the driving cell that the constraints put outside the block,
# and the top's own driver replaces it.
set pin_reference 0.0
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
    set arrival [get_property [sta::find_pin [$iterm getName]] arrival_max_rise]
    set pin_reference [expr {max($pin_reference, $arrival)}]
}

proc clock_pin_arrival {iterm} {
    set pin [sta::find_pin [$iterm getName]]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} { return $arrival }
    return [expr {$arrival - $::pin_reference}]
}

# sinks by region, from each gate through its tree
set regions [dict create]
foreach region {tail dram head sched cfg} {
    set gate [trunk_find *u_clocking/u_gate_$region/u_cell]
    dict set regions $region [trunk_sinks [[$gate findITerm GCLK] getNet]]
}
set gated_flops 0
foreach region {tail dram head sched cfg} {
    foreach iterm [dict get $regions $region] {
        if {[trunk_is_register [$iterm getInst]]} { incr gated_flops }
    }
}

# every register and macro clock pin, to find the ungated ones
set all_flops 0
set ungated {}
set listed [dict create]
dict for {region sinks} $regions {
    foreach iterm $sinks { dict set listed [$iterm getName] 1 }
}
foreach inst [$block getInsts] {
    if {![trunk_is_register $inst]} continue
    incr all_flops
    set iterm [$inst findITerm CLK]
    if {![dict exists $listed [$iterm getName]]} { lappend ungated $iterm }
}
dict set regions ungated $ungated

# a report on an earlier stage's estimate has a name of its own, and its
# misses are written but do not fail the command
set report_file $::env(REPORTS_DIR)/[expr {[info exists ::env(TRUNK_REPORT_NAME)] ? $::env(TRUNK_REPORT_NAME) : "trunk"}]_$corner.txt
set strict [expr {![info exists ::env(TRUNK_REPORT_STRICT)] || $::env(TRUNK_REPORT_STRICT)}]
set report [open $report_file w]
puts $report "trunk report, corner $corner, database [file tail $::env(TRUNK_REPORT_DB)], parasitics $parasitics"
puts $report [format "arrivals from the core_clk pin, after the driving cell's %.1f ps at the pin" $pin_reference]
puts $report ""
puts $report [format "%-8s %6s %6s %8s %8s %8s %8s" region sinks macros min_ps mean_ps max_ps skew_ps]

set core_arrivals {}
dict for {region sinks} $regions {
    set arrivals {}
    set macros 0
    foreach iterm $sinks {
        set arrival [clock_pin_arrival $iterm]
        if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
            lappend failures "$region: no clock arrival at [$iterm getName]"
            continue
        }
        lappend arrivals $arrival
        if {[[[$iterm getInst] getMaster] isBlock]} { incr macros }
    }
    if {[llength $arrivals] == 0} {
        lappend failures "$region: no sinks"
        continue
    }
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts $report [format "%-8s %6d %6d %8.1f %8.1f %8.1f %8.1f" $region [llength $arrivals] $macros $low $mean $high [expr {$high - $low}]]
    if {$region eq "cfg"} {
        if {$high > [dict get $limits cfg_insertion_ps]} {
            lappend failures [format "cfg_clk insertion %.1f ps over %d ps" $high [dict get $limits cfg_insertion_ps]]
        }
    } else {
        lappend core_arrivals {*}$arrivals
        if {$high > [dict get $limits core_insertion_ps]} {
            lappend failures [format "%s insertion %.1f ps over %d ps" $region $high [dict get $limits core_insertion_ps]]
        }
    }
}

set skew [expr {[tcl::mathfunc::max {*}$core_arrivals] - [tcl::mathfunc::min {*}$core_arrivals]}]
puts $report ""
puts $report [format "core_clk sinks %d, skew %.1f ps (limit %d)" [llength $core_arrivals] $skew [dict get $limits skew_ps]]
if {$skew > [dict get $limits skew_ps]} {
    lappend failures [format "core_clk skew %.1f ps over %d ps" $skew [dict get $limits skew_ps]]
}

# regional enables: setup slack at each gate's enable pin, once arrivals
# at the clock pins have been read
worst_slack -max
puts $report ""
puts $report [format "%-8s %12s %12s %8s %8s %12s %12s" gate enable_ps clock_pin_ps x_um y_um sinks_x_um sinks_y_um]
foreach region {tail dram head sched} {
    set gate [trunk_find *u_clocking/u_gate_$region/u_cell]
    set slack [get_property [sta::find_pin [[$gate findITerm ENA] getName]] slack_max]
    set arrival [clock_pin_arrival [$gate findITerm CLK]]
    lassign [trunk_location $gate] x y
    lassign [trunk_centroid [dict get $regions $region]] sinks_x sinks_y
    puts $report [format "%-8s %12.1f %12.1f %8.1f %8.1f %12.1f %12.1f" $region $slack $arrival $x $y $sinks_x $sinks_y]
    if {$slack < 0} {
        lappend failures [format "%s enable slack %.1f ps" $region $slack]
    }
}

# Where the time goes: mean arrival at each stage from the pin to the sinks,
# per region. Tree levels count from the gate down, and the last row is the
# sink's own clock pin.
proc clock_path {iterm} {
    set path {}
    while 1 {
        set net [$iterm getNet]
        if {$net eq "NULL"} break
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set path [linsert $path 0 [list [$inst getName] $master [clock_pin_arrival $driver]]]
        if {[string match AO22* $master]} break
        set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
        set iterm [$inst findITerm $input]
        if {$iterm eq "NULL"} break
    }
    return $path
}

puts $report ""
puts $report "stage arrivals, mean over the region's sinks (ps)"
dict for {region sinks} $regions {
    if {$region eq "ungated"} continue
    set stages [dict create]
    set depths [dict create]
    foreach iterm $sinks {
        set path [clock_path $iterm]
        set level 0
        set below_gate 0
        foreach step $path {
            lassign $step name master arrival
            if {[string match ICG* $master]} {
                set key "gate [string map {_ASAP7_75t_SL {}} $master]"
                set below_gate 1
            } elseif {$below_gate} {
                incr level
                set key "tree level $level"
            } else {
                set key "[string map {_ASAP7_75t_SL {} _ASAP7_75t_L {}} $master] [lindex [split $name /] end]"
            }
            dict lappend stages $key $arrival
        }
        dict incr depths $level
        dict lappend stages "sink clock pin" [clock_pin_arrival $iterm]
    }
    set depth_text {}
    foreach depth [lsort -integer [dict keys $depths]] {
        lappend depth_text "$depth levels: [dict get $depths $depth]"
    }
    puts $report "$region ([join $depth_text {, }])"
    set order {}
    set levels {}
    foreach key [dict keys $stages] {
        if {[string match "tree level *" $key]} {
            lappend levels [lindex $key end]
        } elseif {$key ne "sink clock pin"} {
            lappend order $key
        }
    }
    foreach level [lsort -integer $levels] { lappend order "tree level $level" }
    lappend order "sink clock pin"
    set previous 0.0
    foreach key $order {
        set arrivals [dict get $stages $key]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        puts $report [format "  %-36s %6d %8.1f %8.1f" $key [llength $arrivals] $mean [expr {$mean - $previous}]]
        set previous $mean
    }
}

set share [expr {100.0 * $gated_flops / $all_flops}]
puts $report ""
puts $report [format "flops %d, behind a gate %d, share %.2f%% (limit %d%%)" $all_flops $gated_flops $share [dict get $limits gated_share_pct]]
if {$share < [dict get $limits gated_share_pct]} {
    lappend failures [format "gated share %.2f%% under %d%%" $share [dict get $limits gated_share_pct]]
}

puts $report ""
foreach failure $failures { puts $report "FAIL $failure" }
puts $report [expr {[llength $failures] ? "TRUNK FAIL" : "TRUNK PASS"}]
close $report
puts [exec cat $report_file]
if {[llength $failures] && $strict} { exit 1 }
