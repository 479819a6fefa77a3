# Spare cells for metal-only fixes, one group at each point of a grid over
# the core and more where a unit's flops are still farther than the reach
# from its groups. A group takes a unit: its flop is named into that unit, so
# that the stitcher puts it on the unit's chain, and is clocked from the
# unit's regional gate. The flop has no dont_touch, because the tree builder
# stops on a register that carries one.
proc spare_region {name} {
    if {[regexp {^\\?u_([a-z]+)[./]} $name -> unit]} { return $unit }
    return ""
}

proc spare_blocked {x y boxes} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
    }
    return 0
}

proc spare_nearest {x y points} {
    set best ""
    set distance Inf
    foreach point $points {
        lassign $point px py
        set d [expr {abs($px - $x) + abs($py - $y)}]
        if {$d < $distance} {
            set distance $d
            set best $point
        }
    }
    return [list $best $distance]
}

# One group at a point: a tie, the gates on its net, and the flops on the
# unit's regional clock.
proc spare_group {x y region clocks} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set suffix $::env(SPARE_FLAVOUR)
    set tie_master [$db findMaster [lindex $::env(TIELO_CELL_AND_PORT) 0]]
    set tie_pin [lindex $::env(TIELO_CELL_AND_PORT) 1]
    set number [dict get $::spare_state number]

    set prefix "u_$region/spare_$number"
    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
    set tie_net [odb::dbNet_create $block ${prefix}_low]
    [$tie findITerm $tie_pin] connect $tie_net
    set cells [list $tie]
    spare_count "TIELOx1 $region"
    set offset 0
    foreach kind $::env(SPARE_GATES) {
        set master [$db findMaster ${kind}_$suffix]
        if {$master eq "NULL"} { error "spare_cells: no master ${kind}_$suffix" }
        set inst [odb::dbInst_create $block $master ${prefix}_[string tolower $kind]_$offset]
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} continue
            if {[$mterm getIoType] eq "INPUT"} { [$inst findITerm [$mterm getName]] connect $tie_net }
        }
        lappend cells $inst
        spare_count "$kind $region"
        incr offset
    }
    dict lappend ::spare_state touched {*}$cells

    foreach kind $::env(SPARE_FLOPS) {
        set master [$db findMaster ${kind}_$suffix]
        set inst [odb::dbInst_create $block $master ${prefix}_flop_$offset]
        [$inst findITerm D] connect $tie_net
        [$inst findITerm SI] connect $tie_net
        [$inst findITerm SE] connect [$block findNet scan_en]
        [$inst findITerm CLK] connect [dict get $clocks $region]
        lappend cells $inst
        spare_count "$kind $region"
        incr offset
    }

    # a row of cells from the point, legalised later
    set step [flow_um 1.0]
    set index 0
    foreach inst $cells {
        $inst setLocation [expr {$x + $index * $step}] $y
        $inst setPlacementStatus PLACED
        incr index
    }
    dict lappend ::spare_state groups [list $x $y $region]
    dict incr ::spare_state number
}

proc spare_count {key} {
    set counts [dict get $::spare_state counts]
    dict incr counts $key
    dict set ::spare_state counts $counts
}

proc spare_cells {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set unit [$db getDbuPerMicron]
    set core [$block getCoreArea]
    set pitch [flow_um $::env(SPARE_PITCH)]
    set keepout [flow_um $::env(SPARE_MACRO_KEEPOUT)]
    # the level's regions, the four gated core_clk regions unless it names more
    set regions {tail dram head sched}
    if {[info exists ::env(SPARE_REGIONS)]} { set regions $::env(SPARE_REGIONS) }

    if {[$block findNet scan_en] eq "NULL"} { error "spare_cells: no net scan_en" }

    # regional clocks
    set clocks [dict create]
    foreach inst [$block getInsts] {
        foreach region $regions {
            if {[string match *u_clocking/u_gate_$region/u_cell [$inst getName]]} {
                dict set clocks $region [[$inst findITerm GCLK] getNet]
            }
        }
    }
    if {[dict size $clocks] != [llength $regions]} { error "spare_cells: regional gates not found" }

    # gated flops by unit
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set region [spare_region [$inst getName]]
        if {$region ni $regions} continue
        lassign [$inst getLocation] x y
        lappend flops [list $x $y $region]
    }

    # macros and their keep-out
    set boxes {}
    foreach macro [flow_macros] {
        set box [$macro getBBox]
        lappend boxes [list [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
            [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]]
    }

    # groups on the grid, each in the unit of its nearest flop
    set ::spare_state [dict create number 0 touched {} groups {} counts {}]
    for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
        for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
            if {[spare_blocked $x $y $boxes]} continue
            lassign [spare_nearest $x $y $flops] flop distance
            if {$distance > $pitch} continue
            spare_group $x $y [lindex $flop 2] $clocks
        }
    }

    # A flop farther than the reach from its own unit's groups gets a group
    # of that unit at its place, the farthest first.
    set reach [flow_um $::env(SPARE_REACH)]
    foreach region $regions {
        set own {}
        set distances {}
        foreach flop $flops {
            if {[lindex $flop 2] ne $region} continue
            lappend own $flop
            set nearest Inf
            foreach group [dict get $::spare_state groups] {
                if {[lindex $group 2] ne $region} continue
                set nearest [expr {min($nearest, abs([lindex $group 0] - [lindex $flop 0]) + abs([lindex $group 1] - [lindex $flop 1]))}]
            }
            lappend distances $nearest
        }
        while {[llength $own] > 0} {
            set farthest [tcl::mathfunc::max {*}$distances]
            if {$farthest <= $reach} break
            lassign [lindex $own [lsearch -exact $distances $farthest]] x y
            spare_group $x $y $region $clocks
            set updated {}
            foreach flop $own distance $distances {
                lappend updated [expr {min($distance, abs($x - [lindex $flop 0]) + abs($y - [lindex $flop 1]))}]
            }
            set distances $updated
        }
    }
    # A level with SPARE_MIN_PCT adds groups to a region, at its flop farthest
    # from the region's groups, until its spare cells reach that share of the
    # unit's other cells.
    if {[info exists ::env(SPARE_MIN_PCT)]} {
        set cells_of [dict create]
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || [regexp {/spare_[0-9]+_} [$inst getName]]} continue
            set region [spare_region [$inst getName]]
            if {$region in $regions} { dict incr cells_of $region }
        }
        set per_group [expr {1 + [llength $::env(SPARE_GATES)] + [llength $::env(SPARE_FLOPS)]}]
        foreach region $regions {
            set have 0
            dict for {key count} [dict get $::spare_state counts] {
                if {[lindex $key 1] eq $region} { incr have $count }
            }
            set need [expr {ceil($::env(SPARE_MIN_PCT) / 100.0 * [dict get $cells_of $region])}]
            while {$have < $need} {
                set farthest -1
                set place {}
                foreach flop $flops {
                    if {[lindex $flop 2] ne $region} continue
                    set nearest Inf
                    foreach group [dict get $::spare_state groups] {
                        if {[lindex $group 2] ne $region} continue
                        set nearest [expr {min($nearest, abs([lindex $group 0] - [lindex $flop 0]) + abs([lindex $group 1] - [lindex $flop 1]))}]
                    }
                    if {$nearest > $farthest} {
                        set farthest $nearest
                        set place [lrange $flop 0 1]
                    }
                }
                if {$place eq {}} { error "spare_cells: region $region has no flops" }
                spare_group {*}$place $region $clocks
                incr have $per_group
            }
            puts [format "spare_cells: %s has %d spare cells for %d cells, at least %s%%" \
                $region $have [dict get $cells_of $region] $::env(SPARE_MIN_PCT)]
        }
    }

    set touched [dict get $::spare_state touched]
    set groups [dict get $::spare_state groups]
    set counts [dict get $::spare_state counts]
    set number [dict get $::spare_state number]

    # Supplies go on before dont_touch, which global_connect skips.
    global_connect
    foreach inst $touched { $inst setDoNotTouch 1 }

    # count by kind and unit, the farthest flop from a group and from a
    # spare flop on its own regional clock
    set report [open $::env(REPORTS_DIR)/spare_cells.txt w]
    puts $report "groups $number"
    set total 0
    foreach key [lsort [dict keys $counts]] {
        puts $report [format "%-24s %d" $key [dict get $counts $key]]
        incr total [dict get $counts $key]
    }
    puts $report "cells $total"
    foreach region $regions {
        set own {}
        foreach group $groups {
            if {[lindex $group 2] eq $region} { lappend own $group }
        }
        set to_group 0
        set to_flop 0
        foreach flop $flops {
            if {[lindex $flop 2] ne $region} continue
            lassign [spare_nearest {*}[lrange $flop 0 1] $groups] group distance
            set to_group [expr {max($to_group, $distance)}]
            lassign [spare_nearest {*}[lrange $flop 0 1] $own] group distance
            set to_flop [expr {max($to_flop, $distance)}]
        }
        puts $report [format "%s farthest flop from a group %.1f um, from a spare flop of its region %.1f um (manhattan)" \
            $region [expr {double($to_group) / $unit}] [expr {double($to_flop) / $unit}]]
    }
    close $report
    puts [exec cat $::env(REPORTS_DIR)/spare_cells.txt]
}
