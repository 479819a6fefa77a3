set ::flow_start [clock seconds]

proc flow_read_libraries {} {
    source $::env(PLATFORM_TCL)
    define_corners {*}$::env(CORNERS)
    foreach corner $::env(CORNERS) {
        foreach lib $::env([string toupper $corner]_LIB_FILES) {
            read_liberty -corner $corner $lib
        }
    }
}

proc flow_load {name} {
    flow_read_libraries
    read_db $::env(RESULTS_DIR)/$name
    flow_read_sdc
}

proc flow_read_sdc {} {
    read_sdc $::env(SDC_FILE)
    source $::env(SET_RC_TCL)
}

proc flow_save {name} {
    global_connect
    write_db $::env(RESULTS_DIR)/$name.odb
    write_def $::env(RESULTS_DIR)/$name.def
}

# Signal nets take the fanout limit in the flow's own sessions only, and the
# repairs aim under the Liberty limits by a margin, so that extracted wires
# still meet them. The hand-off constraints carry neither.
proc flow_repair_design {} {
    set_max_fanout $::env(MAX_FANOUT) [current_design]
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
    if {[flow_split_fanout] > 0} {
        repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
    }
}

# The repair reports some nets over the fanout limit and leaves them, up to
# 41 loads on a net whose loads stand in one column. Such a net is split by
# place: its loads are sorted along the longer side of their box and cut into
# equal runs within the limit, each behind a buffer at the run's centre.
# Clock nets are left to the tree stage.
proc flow_split_fanout {} {
    set block [ord::get_db_block]
    set limit $::env(MAX_FANOUT)
    set over {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[$iterm getMTerm] getName] in {CLK clk}} {
                set loads {}
                break
            }
            lassign [$iterm getAvgXY] found x y
            lappend loads [list $iterm $x $y]
        }
        if {[llength $loads] > $limit} { lappend over $net $loads }
    }

    set master [[ord::get_db] findMaster $::env(FANOUT_BUFFER)]
    foreach {net loads} $over {
        set xs {}
        set ys {}
        foreach load $loads {
            lappend xs [lindex $load 1]
            lappend ys [lindex $load 2]
        }
        set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set loads [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
        set count [expr {int(ceil([llength $loads] / double($limit)))}]
        set size [expr {int(ceil([llength $loads] / double($count)))}]
        for {set index 0} {$index < $count} {incr index} {
            set run [lrange $loads [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
            set name fanout_split_[$net getId]_$index
            set buffer [odb::dbInst_create $block $master $name]
            set output [odb::dbNet_create $block ${name}_net]
            set x 0
            set y 0
            foreach load $run {
                lassign $load iterm px py
                $iterm disconnect
                $iterm connect $output
                incr x $px
                incr y $py
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $output
            $buffer setLocation [expr {$x / [llength $run]}] [expr {$y / [llength $run]}]
            $buffer setPlacementStatus PLACED
        }
        puts "fanout: [$net getName] split from [llength $loads] loads into $count runs"
    }
    return [expr {[llength $over] / 2}]
}

# The parasitic estimates before routing put the far loads of a long wire at
# about the slew of its driver pin, and extraction adds what the wire's own
# resistance takes. Repeater nets of 120 to 132 um on M3, driven by BUFx3,
# read 170 to 191 ps at global routing and up to 292 ps extracted. The
# driver of every signal net longer than LONG_NET_UM that is a buffer
# weaker than LONG_NET_BUFFER takes that cell, which adds no instance.
proc flow_size_long_drivers {} {
    set block [ord::get_db_block]
    set unit [[ord::get_db] getDbuPerMicron]
    set strong [[ord::get_db] findMaster $::env(LONG_NET_BUFFER)]
    set sized 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set box [$net getTermBBox]
        set length [expr {([$box dx] + [$box dy]) / double($unit)}]
        if {$length <= $::env(LONG_NET_UM)} continue
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} continue
        if {[[$driver getMaster] getWidth] >= [$strong getWidth]} continue
        $driver swapMaster $strong
        incr sized
    }
    puts "long nets: $sized buffers sized to $::env(LONG_NET_BUFFER)"
    return $sized
}

# Hold repair may use the kit's delay cells, which the platform bars with
# every other fractional-drive cell. One HB4xp67 gives about 34 ps at FF
# where a BUFx2 gives 16 ps, for 1.4 times the area. It keeps the setup
# margin that the setup repairs aim at, which it would otherwise spend down
# to 0 ps.
proc flow_repair_hold {margin} {
    unset_dont_use $::env(HOLD_CELLS)
    repair_timing -hold -hold_margin $margin -setup_margin $::env(SETUP_SLACK_MARGIN)
    set_dont_use $::env(HOLD_CELLS)
}

# Cells are mirrored in name order, each where that shortens the nets on its
# pins, in place of optimize_mirroring. That command takes nets of equal
# length in heap address order, so a few of its choices change from run to
# run. Nets of over 100 pins are left out, as the command does.
proc flow_net_length {nets} {
    set length 0
    foreach net $nets {
        set box [$net getTermBBox]
        incr length [expr {[$box dx] + [$box dy]}]
    }
    return $length
}

proc flow_mirror {} {
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    set signal_nets {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} { lappend signal_nets $net }
    }
    set before [flow_net_length $signal_nets]
    set cells {}
    foreach inst [$block getInsts] {
        if {[$inst isCore] && ![$inst isFixed]} { lappend cells [list [$inst getName] $inst] }
    }
    set flipped {R0 MY MY R0 MX R180 R180 MX}
    set mirrored 0
    foreach item [lsort -index 0 $cells] {
        set inst [lindex $item 1]
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getITermCount] <= 100} { lappend nets $net }
        }
        set length [flow_net_length $nets]
        set orient [$inst getOrient]
        $inst setLocationOrient [dict get $flipped $orient]
        if {[flow_net_length $nets] < $length} {
            incr mirrored
        } else {
            $inst setLocationOrient $orient
        }
    }
    puts [format "mirrored %d cells, net length %.1f um before and %.1f um after" $mirrored \
        [expr {$before / double($unit)}] [expr {[flow_net_length $signal_nets] / double($unit)}]]
}

proc flow_area {instances} {
    set area 0.0
    foreach inst $instances {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
    set unit [[ord::get_db] getDbuPerMicron]
    return [expr {$area / $unit / $unit}]
}

proc flow_is_physical {inst} {
    set type [[$inst getMaster] getType]
    return [expr {[string match "CORE_WELLTAP" $type] || [string match "ENDCAP*" $type]}]
}

# standard cells, taps excluded
proc flow_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] || [flow_is_physical $inst]} continue
        lappend cells $inst
    }
    return $cells
}

proc flow_macros {} {
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros $inst }
    }
    return $macros
}

proc flow_report {stage {timing 1}} {
    set block [ord::get_db_block]
    set unit [[ord::get_db] getDbuPerMicron]
    set cells [flow_cells]
    set cell_area [flow_area $cells]
    set macro_area [flow_area [flow_macros]]

    set counts [dict create]
    set flops 0
    foreach inst $cells {
        set master [[$inst getMaster] getName]
        regsub {_ASAP7_75t_[A-Z]+$} $master {} kind
        regsub {x[0-9p]+[A-Z]*$} $kind {} kind
        dict incr counts $kind
        if {[string match {DFF*} $master] || [string match {SDF*} $master]} { incr flops }
    }

    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $unit / $unit}]

    set report [open $::env(REPORTS_DIR)/$stage.txt w]
    puts $report "stage $stage"
    puts $report [format "elapsed_s %d" [expr {[clock seconds] - $::flow_start}]]
    puts $report [format "cells %d" [llength $cells]]
    puts $report [format "flops %d" $flops]
    puts $report [format "cell_area_um2 %.1f" $cell_area]
    puts $report [format "macro_area_um2 %.1f" $macro_area]
    if {$core_area > 0} {
        puts $report [format "core_um %.3f x %.3f" [expr {[$core dx] / double($unit)}] [expr {[$core dy] / double($unit)}]]
        puts $report [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
    }
    if {$timing} {
        puts $report [format "setup_wns_slow_ps %.1f" [worst_slack -max -corner slow]]
        puts $report [format "setup_tns_slow_ps %.1f" [total_negative_slack -max -corner slow]]
    }
    puts $report "cell_kinds"
    foreach kind [lsort [dict keys $counts]] {
        puts $report [format "  %-16s %d" $kind [dict get $counts $kind]]
    }
    close $report
    puts [exec cat $::env(REPORTS_DIR)/$stage.txt]
}

# buffer_ports leaves out inputs held by case analysis and clock inputs, so
# each of those that drives more than one buffer gets one here. The buffer is
# built in odb because insert_buffer crashes on this netlist.
proc flow_buffer_held_ports {} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::env(PORT_BUFFER_CELL)]
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
        set net [$bterm getNet]
        set loads [$net getITerms]
        if {[llength $loads] == 0} continue
        if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue

        set name [$bterm getName]
        set buffer [odb::dbInst_create $block $master "port_buffer_$name"]
        set inner [odb::dbNet_create $block "port_buffer_${name}_net"]
        foreach load $loads { $load connect $inner }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
        puts "port buffer on $name"
    }
}
