source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(FLOW_SCRIPTS)/timing.tcl

set eco_modes {func shift}
set eco_judged {slow typical fast}
set eco_passes {
    {func slow design}
    {func fast design}
    {shift slow design}
    {shift fast design}
    {func fast hold}
    {func slow hold}
    {shift slow hold}
    {shift fast hold}
    {func slow setup}
}

proc eco_sdc {mode} {
    return [file join [file dirname $::env(SDC_FILE)] kersey_pbm_$mode.sdc]
}

# the kit's typical views, named after the slow ones
proc eco_libraries {corner} {
    set ::env(CORNERS) $corner
    if {$corner eq "typical"} {
        set ::env(TYPICAL_LIB_FILES) [string map {_SS_ _TT_} $::env(SLOW_LIB_FILES)]
        set ::env(CLOCK_TYPICAL_LIBS) [string map {_SS_ _TT_} $::env(CLOCK_SLOW_LIBS)]
        foreach lib [concat $::env(TYPICAL_LIB_FILES) $::env(CLOCK_TYPICAL_LIBS)] {
            if {![file exists $lib]} { error "eco: no typical view $lib" }
        }
    }
    flow_clock_libraries
    flow_read_libraries
}

# One corner and one mode a session, as signoff times them. With both
# corners loaded, cfg_clk, generated at the divider gate, takes the other
# corner's latency up to the gate, and fast-corner hold read -26.1 ps where
# signoff read -0.3 ps. The parasitics are read ahead of the constraints,
# whose port budgets take the mean clock arrival, and again after them,
# because a later set_load does not reach the reduced models left by those
# arrivals.
proc eco_open {db corner mode spef} {
    eco_libraries $corner
    read_db $db
    read_spef -corner $corner $spef
    set ::clock_tree_built 1

    # OpenSTA passes no rising edge through a clock gate whose SE is held at
    # 1, which would leave every gated register untimed in shift mode. The
    # gates' own SE pins are held at 0 instead, so the clock passes them.
    if {$mode eq "shift"} {
        set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
        set_case_analysis 0 [get_pins -of_objects $gates -filter "name == SE"]
    }
    read_sdc [eco_sdc $mode]
    source $::env(SET_RC_TCL)
    read_spef -corner $corner $spef
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
}

proc eco_figures {file} {
    set report [open $file w]
    puts $report [format "setup_wns_ps %.1f" [worst_slack -max]]
    puts $report [format "setup_tns_ps %.1f" [total_negative_slack -max]]
    puts $report [format "hold_wns_ps %.1f" [worst_slack -min]]
    puts $report [format "hold_tns_ps %.1f" [total_negative_slack -min]]
    puts $report [format "hold_endpoints %d" [sta::endpoint_violation_count min]]
    puts $report [format "max_slew_violations %d" [sta::max_slew_violation_count]]
    puts $report [format "max_capacitance_violations %d" [sta::max_capacitance_violation_count]]
    close $report
    puts [exec cat $file]
}

# cells by name and master, nets by name and pins
proc eco_netlist {} {
    set cells [dict create]
    set nets [dict create]
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [[$inst getMaster] getName]
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
        dict set nets [$net getName] [lsort $pins]
    }
    return [list $cells $nets]
}

# Every round's changes go to 5_3_eco_changes.txt, and this round's alone to
# 5_3_eco_round.txt, which the round's repairs and routing read.
proc eco_changes {} {
    set cells {}
    set nets {}
    set file $::env(OBJECTS_DIR)/5_3_eco_round.txt
    if {[file exists $file]} {
        set channel [open $file]
        foreach line [split [read $channel] \n] {
            lassign $line kind name
            if {$kind in {cell resized}} { lappend cells $name }
            if {$kind eq "net"} { lappend nets $name }
        }
        close $channel
    }
    return [list [lsort -unique $cells] [lsort -unique $nets]]
}

# signal nets of two pins or more without wires, or only those without a guide too
proc eco_unrouted {unguided} {
    set names {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
        if {[$net getITermCount] + [$net getBTermCount] < 2} continue
        if {$unguided && [llength [$net getGuides]]} continue
        lappend names [$net getName]
    }
    return $names
}

# sessions of their own

proc eco_extract {} {
    read_db $::env(ECO_DB)
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(ECO_SPEF)
}

proc eco_time {} {
    set corner $::env(ECO_CORNER)
    set mode $::env(ECO_TIMING_MODE)
    eco_open $::env(ECO_DB) $corner $mode $::env(ECO_SPEF)
    eco_figures $::env(REPORTS_DIR)/5_3_eco_$::env(ECO_STEM)_${mode}_${corner}.txt
    report_checks -path_delay min -group_path_count 5 -format end
    report_checks -path_delay max -group_path_count 5 -format end
    report_checks -path_delay min -fields {slew cap fanout} -digits 1
    if {$::env(ECO_STAGE_REPORT)} {
        set ::flow_start $::env(ECO_START)
        flow_report 5_3_eco
    }
}

# A pass repairs one mode at one corner. Nets that earlier passes changed
# no longer match the extracted parasitics, so they are estimated from
# placement, once the estimator has been run on the whole block.
proc eco_repair {} {
    set corner $::env(ECO_CORNER)
    set mode $::env(ECO_TIMING_MODE)
    set kind $::env(ECO_REPAIR)
    set db $::env(OBJECTS_DIR)/5_3_eco_repair.odb
    suppress_message STA 1651
    eco_open $db $corner $mode $::env(ECO_SPEF)
    set_dont_use $::env(DONT_USE_CELLS)

    lassign [eco_changes] cells nets
    if {[llength $nets]} {
        estimate_parasitics -placement
        read_spef -corner $corner $::env(ECO_SPEF)
        foreach name $nets {
            set net [get_nets -quiet $name]
            if {$net ne ""} { est::estimate_parasitic_net $net }
        }
    }

    lassign [eco_netlist] cells_before nets_before
    if {$kind eq "design"} {
        # Slew on a long net can exceed the limit only once it is extracted.
        set_max_fanout $::env(MAX_FANOUT) [current_design]
        repair_design -slew_margin 10 -cap_margin 10
    } elseif {$kind eq "hold"} {
        flow_repair_hold $::env(HOLD_SLACK_MARGIN)
    } else {
        repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_last_gasp -skip_buffer_removal
    }
    lassign [eco_netlist] cells_after nets_after

    set added 0
    set resized 0
    set lines {}
    dict for {name master} $cells_after {
        if {![dict exists $cells_before $name]} {
            lappend lines "cell $name"
            incr added
        } elseif {[dict get $cells_before $name] ne $master} {
            lappend lines "resized $name"
            incr resized
        }
    }
    set touched 0
    dict for {name pins} $nets_after {
        if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq $pins} continue
        lappend lines "net $name"
        incr touched
    }
    foreach file {5_3_eco_round.txt 5_3_eco_changes.txt} {
        set channel [open $::env(OBJECTS_DIR)/$file a]
        foreach line $lines { puts $channel $line }
        close $channel
    }

    set removed [expr {[dict size $cells_before] + $added - [dict size $cells_after]}]
    set pass [expr {$::env(ECO_ROUND) == 1 ? $kind : "$kind$::env(ECO_ROUND)"}]
    set line [format "%-6s %-8s %-6s added %d resized %d removed %d nets %d" $mode $corner $pass $added $resized $removed $touched]
    set report [open $::env(REPORTS_DIR)/5_3_eco_repair.txt a]
    puts $report $line
    close $report
    puts "eco: $line"
    write_db $db
}

# M6 tracks that the spacing table keeps clear beside each wide piece of a
# net with a rule of its own, as boxes of one wire width. A box that comes
# within the minimum spacing of a ruled or special wire is left out, since
# the router would move that wire away from it.
proc eco_wide_neighbours {block} {
    set layer [[ord::get_db_tech] findLayer M6]
    set pitch [$layer getPitch]
    set width [$layer getWidth]
    set unit [$block getDbUnitsPerMicron]
    set wide [expr {round(0.033 * $unit)}]
    set spacing [expr {round(0.072 * $unit)}]
    set gap [$layer getSpacing]

    set pieces {}
    set taken {}
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} continue
        set paths [odb::dbWirePathItr]
        $paths begin [$net getWire]
        set path [odb::dbWirePath]
        set item [odb::dbWirePathShape]
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $item]} {
                set shape [$item cget -shape]
                if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M6"} continue
                set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                lappend taken $box
                if {[$shape yMax] - [$shape yMin] > $wide} { lappend pieces $box }
            }
        }
    }
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M6"} {
                    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }

    # A track that the piece covers in part is blocked for the spacing past
    # each of its ends: in run candidate_5 a new wire end on such a track
    # stood 0.071 um past a piece's end.
    set boxes {}
    foreach piece $pieces {
        lassign $piece x0 y0 x1 y1
        set centre [expr {($y0 + $y1) / 2}]
        set half [expr {($y1 - $y0) / 2}]
        set candidates {}
        for {set track 0} {$track * $pitch - $width / 2 - $half < $spacing} {incr track} {
            foreach side {1 -1} {
                set y [expr {$centre + $side * $track * $pitch}]
                set low [expr {$y - $width / 2}]
                set high [expr {$y + $width / 2}]
                if {$track * $pitch - $width / 2 - $half > 0} {
                    lappend candidates [list [expr {$x0 - $spacing}] $low [expr {$x1 + $spacing}] $high]
                } else {
                    lappend candidates [list [expr {$x0 - $spacing}] $low $x0 $high]
                    lappend candidates [list $x1 $low [expr {$x1 + $spacing}] $high]
                }
                if {$track == 0} break
            }
        }
        foreach box $candidates {
            set clear 1
            foreach other $taken {
                if {$other eq $piece} continue
                lassign $other ox0 oy0 ox1 oy1
                if {$ox0 - $gap < [lindex $box 2] && $ox1 + $gap > [lindex $box 0]
                    && $oy0 - $gap < [lindex $box 3] && $oy1 + $gap > [lindex $box 1]} {
                    set clear 0
                    break
                }
            }
            if {$clear} { lappend boxes $box }
        }
    }
    return [list $layer $boxes]
}

# Routing runs in a session that never extracts: extract_parasitics
# rewrites the wires of every net in memory, and the detailed router then
# finds pins not reached on thousands of nets.
proc eco_route {} {
    lassign [eco_changes] changed_cells changed_nets
    flow_clock_libraries
    flow_read_libraries
    read_db $::env(OBJECTS_DIR)/5_3_eco_repair.odb
    set block [ord::get_db_block]
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
    set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)

    # changed nets and every net of a new or resized cell
    set moving [dict create]
    set rerouted [dict create]
    foreach name $changed_cells {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} { dict set moving $name $inst }
    }
    dict for {name inst} $moving {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set rerouted [$net getName] $net }
        }
    }

    # The global router reroutes a dirty net only where its pins moved, and
    # the edits were made in other sessions. Changed cells are therefore put
    # 10 um aside before the router reads the block and back after it, and a
    # changed net with no changed cell has its driver moved the same way.
    set aside $moving
    foreach name $changed_nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        dict set rerouted $name $net
        set cells [lmap iterm [$net getITerms] { [$iterm getInst] getName }]
        if {[llength [lmap cell $cells { if {[dict exists $moving $cell]} { set cell } continue }]]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { set driver [lindex [$net getITerms] 0] }
        if {$driver eq ""} { error "eco: $name has no cell to move" }
        dict set aside [[$driver getInst] getName] [$driver getInst]
    }
    dict for {name net} $rerouted {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    set core [$block getCoreArea]
    set step [expr {10 * [$block getDbUnitsPerMicron]}]
    set places [dict create]
    dict for {name inst} $aside {
        lassign [$inst getLocation] x y
        dict set places $name [list $x $y]
        $inst setLocation [expr {$x + $step < [$core xMax] - $step ? $x + $step : $x - $step}] $y
    }
    global_route -start_incremental
    dict for {name place} $places {
        [dict get $aside $name] setLocation {*}$place
    }

    # only new and resized cells move
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $moving [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    set_placement_padding -global -left 0 -right 0
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    puts "eco: [dict size $rerouted] nets routed again, [dict size $aside] cells put aside"
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_3_congestion.rpt

    # The incremental router can still leave a new net without a guide
    # (four hold-buffer outputs in a trial). Its driver goes aside and back
    # once more, which the router then sees.
    set unguided [eco_unrouted 1]
    if {[llength $unguided]} {
        puts "eco: [llength $unguided] nets without a route guide, global route again: [lrange $unguided 0 9]"
        set again [dict create]
        foreach name $unguided {
            set net [$block findNet $name]
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} { set driver [lindex [$net getITerms] 0] }
            set inst [$driver getInst]
            dict set again [$inst getName] [list $inst {*}[$inst getLocation]]
        }
        dict for {name item} $again {
            lassign $item inst x y
            $inst setLocation [expr {$x + $step < [$core xMax] - $step ? $x + $step : $x - $step}] $y
        }
        global_route -start_incremental
        dict for {name item} $again {
            lassign $item inst x y
            $inst setLocation $x $y
        }
        global_route -end_incremental
        set unguided [eco_unrouted 1]
    }
    if {[llength $unguided]} {
        error "eco: [llength $unguided] nets without wires have no route guide: [lrange $unguided 0 9]"
    }

    # The router keeps a new wire only the default spacing from a wide piece
    # of a net with a rule of its own, where the LEF's spacing table asks
    # 0.072 um (seven M6 markers in run candidate_2, all on hold-buffer nets
    # of this stage). The tracks within that spacing are blocked while this
    # stage routes, wherever no wire stands on them yet.
    lassign [eco_wide_neighbours $block] wide_layer wide_boxes
    set blocked {}
    foreach box $wide_boxes {
        lappend blocked [odb::dbObstruction_create $block $wide_layer {*}$box]
    }
    puts "eco: [llength $blocked] M6 track pieces beside wide clock wires blocked while routing"

    # A pin of an untouched net can lose its access point beside the new
    # cells (DRT-1231), which stops the router. That net loses its wires
    # too and the router runs again.
    set attempts 0
    while 1 {
        puts "eco: detailed route [incr attempts]"
        set trace $::env(LOG_DIR)/5_3_eco_drt_$::env(ECO_ROUND)_$attempts.log
        utl::teeFileBegin $trace
        set failed [catch {
            detailed_route -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt \
                -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -verbose 1
        } message]
        utl::teeFileEnd
        if {!$failed} break

        set channel [open $trace]
        set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $channel]]
        close $channel
        if {$message ne "DRT-1231" || $attempts >= 3 || ![llength $pins]} {
            error "eco: detailed route stopped: $message"
        }
        foreach {match pin} $pins {
            set inst [$block findInst [file dirname $pin]]
            set net [expr {$inst eq "NULL" ? "NULL" : [[$inst findITerm [file tail $pin]] getNet]}]
            if {$net eq "NULL"} { error "eco: no net at $pin" }
            puts "eco: $pin has no access point, [$net getName] loses its wires"
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
    }
    foreach obstruction $blocked {
        odb::dbObstruction_destroy $obstruction
    }
    set open [eco_unrouted 0]
    if {[llength $open]} {
        error "eco: [llength $open] nets have no wires after detailed routing: [lrange $open 0 9]"
    }
    check_antennas -report_file $::env(REPORTS_DIR)/5_3_antennas.txt
    flow_save 5_3_eco
}

if {[info exists ::env(ECO_TASK)]} {
    eco_$::env(ECO_TASK)
    exit
}

# Sessions run through pipes, at most one a core at a time, each with its
# own log. Their settings reach them through the environment.
set eco_script [file normalize [info script]]

proc eco_sessions {tasks} {
    set width [expr {max(1, $::env(NUM_CORES))}]
    set failed {}
    for {set first 0} {$first < [llength $tasks]} {incr first $width} {
        set running {}
        foreach task [lrange $tasks $first [expr {$first + $width - 1}]] {
            lassign $task name settings threads
            foreach {key value} $settings { set ::env($key) $value }
            set log $::env(LOG_DIR)/5_3_eco_$name.log
            lappend running $name [open "|$::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $threads $::eco_script >& $log" w]
            foreach {key value} $settings { unset ::env($key) }
        }
        foreach {name channel} $running {
            if {[catch {close $channel}]} { lappend failed $name }
        }
    }
    if {[llength $failed]} {
        error "eco: sessions failed: $failed (logs in $::env(LOG_DIR))"
    }
}

proc eco_step {name} {
    set now [clock seconds]
    if {[info exists ::eco_last]} {
        puts [format "eco: %s took %d s" $::eco_step [expr {$now - $::eco_last}]]
    }
    set ::eco_step $name
    set ::eco_last $now
}

proc eco_extraction {name db spef} {
    eco_sessions [list [list extract_$name [list ECO_TASK extract ECO_DB $db ECO_SPEF $spef] $::env(NUM_CORES)]]
}

proc eco_timing {stem db spef {stage_report 0}} {
    set tasks {}
    foreach mode $::eco_modes {
        foreach corner $::eco_judged {
            set report [expr {$stage_report && $mode eq "func" && $corner eq "slow"}]
            lappend tasks [list ${stem}_${mode}_$corner [list ECO_TASK time ECO_DB $db ECO_SPEF $spef \
                ECO_CORNER $corner ECO_TIMING_MODE $mode ECO_STEM $stem ECO_STAGE_REPORT $report \
                ECO_START $::flow_start] 1]
        }
    }
    eco_sessions $tasks
}

set routed $::env(RESULTS_DIR)/5_2_route.odb
set repaired $::env(OBJECTS_DIR)/5_3_eco_repair.odb
set result $::env(RESULTS_DIR)/5_3_eco.odb
set before_spef $::env(OBJECTS_DIR)/5_3_eco_before.spef
set after_spef $::env(OBJECTS_DIR)/5_3_eco.spef

# timing of the routed database
eco_step "extraction before"
eco_extraction before $routed $before_spef
eco_step "timing before"
eco_timing before $routed $before_spef

# A round repairs on the extracted parasitics of the database that the round
# before it routed, each pass on the database that the pass before wrote,
# and routes the changes incrementally. The first round runs every pass.
# Rerouting moves the wires around the new cells, so each later round
# repairs slew and capacitance at each corner that has a miss, then hold in
# each mode and corner that is under the floor, and then setup at SS in
# func mode if it is under its floor, once the result is extracted again.
# A hold pass at FF sees no SS setup, so the setup pass comes last.
proc eco_round {round passes db spef} {
    file copy -force $db $::repaired
    file delete $::env(OBJECTS_DIR)/5_3_eco_round.txt
    foreach pass $passes {
        lassign $pass mode corner kind
        eco_sessions [list [list repair_${round}_${mode}_${corner}_$kind [list ECO_TASK repair ECO_SPEF $spef \
            ECO_CORNER $corner ECO_TIMING_MODE $mode ECO_REPAIR $kind ECO_ROUND $round] $::env(NUM_CORES)]]
    }
    lassign [eco_changes] cells nets
    puts "eco: round $round, [llength $cells] cells and [llength $nets] nets changed"
    if {[llength $cells] || [llength $nets]} {
        eco_sessions [list [list route_$round [list ECO_TASK route ECO_ROUND $round] $::env(NUM_CORES)]]
    } elseif {$db ne $::result} {
        file copy -force $db $::result
        file copy -force [file rootname $db].def [file rootname $::result].def
    }
}

proc eco_read_figures {stem mode corner} {
    set channel [open $::env(REPORTS_DIR)/5_3_eco_${stem}_${mode}_$corner.txt]
    set figures [dict create {*}[read $channel]]
    close $channel
    return $figures
}

set floor [expr {$::env(ECO_HOLD_FLOOR) + $::env(ECO_HOLD_GUARD)}]
set setup_floor $::env(ECO_SETUP_FLOOR)
set rounds [open $::env(REPORTS_DIR)/5_3_eco_rounds.txt w]
puts $rounds "round mode corner setup_wns_ps hold_wns_ps slew_violations capacitance_violations"
file delete $::env(OBJECTS_DIR)/5_3_eco_changes.txt $::env(REPORTS_DIR)/5_3_eco_repair.txt
eco_step "round 1"
eco_round 1 $eco_passes $routed $before_spef
for {set round 1} {1} {incr round} {
    eco_step "extraction after round $round"
    eco_extraction after $result $after_spef
    eco_step "timing after round $round"
    eco_timing after $result $after_spef 1

    set design {}
    set hold {}
    set setup {}
    foreach mode $eco_modes {
        foreach corner {fast slow typical} {
            set figures [eco_read_figures after $mode $corner]
            puts $rounds [format "%d %s %s %.1f %.1f %d %d" $round $mode $corner \
                [dict get $figures setup_wns_ps] [dict get $figures hold_wns_ps] \
                [dict get $figures max_slew_violations] [dict get $figures max_capacitance_violations]]
            if {[dict get $figures max_slew_violations] + [dict get $figures max_capacitance_violations] > 0} {
                lappend design [list $mode $corner design]
            }
            if {[dict get $figures hold_wns_ps] < $floor} { lappend hold [list $mode $corner hold] }
            if {$mode eq "func" && $corner eq "slow" && [dict get $figures setup_wns_ps] < $setup_floor} {
                lappend setup [list $mode $corner setup]
            }
        }
    }
    set passes [concat $design $hold $setup]
    flush $rounds
    if {![llength $passes]} break
    if {$round == $::env(ECO_ROUNDS)} {
        puts "eco: still to repair after $round rounds: $passes"
        break
    }
    eco_step "round [expr {$round + 1}]"
    eco_round [expr {$round + 1}] $passes $result $after_spef
}
close $rounds
eco_step done

set summary [open $::env(REPORTS_DIR)/5_3_eco_timing.txt w]
puts $summary [format "%-6s %-8s %14s %14s %14s %14s" mode corner setup_before setup_after hold_before hold_after]
foreach mode $eco_modes {
    foreach corner $eco_judged {
        set row {}
        foreach stem {before after} {
            dict set row $stem [eco_read_figures $stem $mode $corner]
        }
        puts $summary [format "%-6s %-8s %14.1f %14.1f %14.1f %14.1f" $mode $corner \
            [dict get $row before setup_wns_ps] [dict get $row after setup_wns_ps] \
            [dict get $row before hold_wns_ps] [dict get $row after hold_wns_ps]]
    }
}
close $summary
puts [exec cat $::env(REPORTS_DIR)/5_3_eco_repair.txt]
puts [exec cat $::env(REPORTS_DIR)/5_3_eco_timing.txt]
puts [exec cat $::env(REPORTS_DIR)/5_3_eco_rounds.txt]
