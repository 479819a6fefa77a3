# The ECO stage of eco.tcl with ECO_HOLD_REREAD, a level's setting: each
# hold repair reads the extraction again once it has run, and repairs
# again while any endpoint stays under the margin.
#
# The resizer backs out some of the hold buffers that it inserts, by its
# journal, and the net of the backed-out buffer's driver then keeps the
# placement estimate that it took while the buffer stood. In run q64_pass_1
# the repair read u_dram/beat_data[253] at +13.4 ps on such an estimate,
# and it was +6.8 ps on the extraction (runs/eco_hold_restore.rst). After
# each repair, every net whose pins are unchanged goes back to the
# extraction, and only the nets that the stage has changed are estimated.
#
# eco.tcl runs here unchanged, since release 2.0's ECO stage runs it as
# released: its text is evaluated up to the line that starts a session's
# task, the hold repair is wrapped, and the rest follows. The sessions that
# the stage starts run this file, because eco.tcl names its sessions'
# script by [info script].
if {![info exists ::env(ECO_HOLD_REREAD)] || $::env(ECO_HOLD_REREAD) ne "1"} {
    error "eco_reread: ECO_HOLD_REREAD is not 1 in this level's settings"
}
set eco_reread_file $::env(FLOW_SCRIPTS)/eco.tcl
set channel [open $eco_reread_file]
set eco_reread_text [read $channel]
close $channel
set eco_reread_anchor "\nif {\[info exists ::env(ECO_TASK)\]} {\n"
set eco_reread_at [string first $eco_reread_anchor $eco_reread_text]
if {$eco_reread_at < 0 || [string first $eco_reread_anchor $eco_reread_text [expr {$eco_reread_at + 1}]] >= 0} {
    error "eco_reread: the task line of $eco_reread_file is not found exactly once"
}
uplevel #0 [string range $eco_reread_text 0 $eco_reread_at]

if {[llength [info procs flow_repair_hold]] != 1 || [llength [info procs eco_repair]] != 1} {
    error "eco_reread: eco.tcl defines no flow_repair_hold or eco_repair"
}
rename flow_repair_hold eco_reread_repair_once

# The pins of every signal net
proc eco_reread_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set names {}
        foreach iterm [$net getITerms] {
            lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        foreach bterm [$net getBTerms] { lappend names [$bterm getName] }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

# The ECO stage calls the hold repair only in its repair sessions, where
# ECO_CORNER and ECO_SPEF name the corner and the extraction. The nets that
# earlier passes of the round changed were estimated when the session
# opened; they stay estimated, with the nets that this session changes.
proc flow_repair_hold {margin} {
    set corner $::env(ECO_CORNER)
    set spef $::env(ECO_SPEF)
    set passes $::env(ECO_HOLD_REREAD_PASSES)
    lassign [eco_changes] round_cells round_nets
    set opened [eco_reread_pins]
    set cells [llength [[ord::get_db_block] getInsts]]
    for {set pass 1} {$pass <= $passes} {incr pass} {
        eco_reread_repair_once $margin
        set pins [eco_reread_pins]
        set estimated $round_nets
        dict for {name net_pins} $pins {
            if {![dict exists $opened $name] || [dict get $opened $name] ne $net_pins} { lappend estimated $name }
        }
        set estimated [lsort -unique $estimated]
        set before [worst_slack -min]

        # The estimator keeps the nets that the repair touched as dirty and
        # estimates them again when the next repair starts, the backed-out
        # nets too. A whole-block estimate clears that list, and the
        # extraction and the changed nets' estimates then follow, as when
        # the session opened.
        estimate_parasitics -placement
        read_spef -corner $corner $spef
        foreach name $estimated {
            set net [get_nets -quiet $name]
            if {$net ne ""} { est::estimate_parasitic_net $net }
        }
        set after [worst_slack -min]
        set added [expr {[llength [[ord::get_db_block] getInsts]] - $cells}]
        set cells [llength [[ord::get_db_block] getInsts]]
        puts [format "eco_reread: hold repair %d added %d cells; worst hold %.1f ps as repaired, %.1f ps on the extraction with %d nets estimated" \
            $pass $added $before $after [llength $estimated]]
        if {$after >= $margin} break
        if {$pass > 1 && $added == 0} {
            puts "eco_reread: repair $pass added no cell, worst hold stays at [format %.1f $after] ps"
            break
        }
    }
    if {$after < $margin} { eco_reread_pin_cells $margin }
}

# The repair backs the same buffer out again on a path whose driver's net
# is extracted, because its slew test then sets an extracted slew against
# an estimated one, and the backed-out net reads as met once more. An
# endpoint that stays under the margin takes a delay cell at its own pin,
# the smallest that lifts it over the margin.
proc eco_reread_pin_cells {margin} {
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    set ends {}
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 -slack_max $margin] {
        lappend ends [get_full_name [get_property $path endpoint]]
    }
    set number 0
    foreach name [lsort -unique $ends] {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            puts "eco_reread: $name is a port, left at its slack"
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        lassign [$iterm getAvgXY] found x y
        set before [get_property [lindex [find_timing_paths -path_delay min -to $pin] 0] slack]
        set buffer eco_hold_$::env(ECO_ROUND)_$::env(ECO_TIMING_MODE)_$::env(ECO_CORNER)_[incr number]
        insert_buffer -buffer_cell [lindex $::env(HOLD_CELLS) 0] -load_pins $pin -buffer_name $buffer \
            -net_name ${buffer}_net -location [list [expr {$x / double($unit)}] [expr {$y / double($unit)}]]

        # the new cell and its nets, by the pin, since the names take the
        # load's hierarchy
        set output_net [get_nets -of_objects $pin]
        set output [get_pins -of_objects $output_net -filter "direction == output"]
        set cell [get_cells -of_objects $output]
        set input [get_pins -of_objects $cell -filter "direction == input"]
        foreach net [list [get_nets -of_objects $input] $output_net] { est::estimate_parasitic_net $net }
        foreach master $::env(HOLD_CELLS) {
            replace_cell $cell $master
            set slack [get_property [lindex [find_timing_paths -path_delay min -to $pin] 0] slack]
            if {$slack >= $margin} break
        }
        set setup [get_property [lindex [find_timing_paths -path_delay max -to $pin] 0] slack]
        puts [format "eco_reread: %s %.1f ps, %s %s at the pin, %.1f ps, setup %.1f ps" \
            $name $before $master [get_full_name $cell] $slack $setup]
    }
}

uplevel #0 [string range $eco_reread_text [expr {$eco_reread_at + 1}] end]
