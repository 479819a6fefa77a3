source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(FLOW_SCRIPTS)/timing.tcl

set task $::env(HOLD_TASK)
set db $::env(RESULTS_DIR)/$::env(HOLD_DB)
set output $::env(HOLD_OUTPUT)
file delete $output
if {![file exists $db]} { error "hold buffers: no $db" }

proc is_hold_buffer {inst} {
    return [regexp {(^|/)hold\d+$} [$inst getName]]
}

# names only, for a stage's database
if {$task eq "names"} {
    read_db $db
    set handle [open $output w]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_hold_buffer $inst]} { puts $handle [$inst getName] }
    }
    close $handle
    exit
}

# session, as eco_open in eco.tcl builds it
set corner $::env(CORNERS)
set mode $::env(HOLD_MODE)
set spef $::env(HOLD_SPEF)
set ::clock_tree_built 1
flow_clock_libraries
flow_read_libraries
read_db $db
source $::env(SET_RC_TCL)
read_spef -corner $corner $spef

# A gate whose SE is held at 1 passes no rising edge in OpenSTA, so the
# gates' own SE pins are held at 0 in shift mode, as in worst_paths.tcl.
set icgs [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {$mode eq "shift"} {
    set_case_analysis 0 [get_pins -of_objects $icgs -filter "name == SE"]
}
read_sdc $::env(HOLD_SDC)
read_spef -corner $corner $spef
sta::set_gated_clk_checks_enabled 1

proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] }
    }
    error "hold buffers: [$inst getName] has no output"
}

# Endpoint kind of a master's input pin, or "" where the pin is no endpoint
# and the search goes on through the cell.
set ::endpoint_kinds [dict create]
proc endpoint_kind {iterm} {
    set master [[$iterm getInst] getMaster]
    set name [$master getName]
    set pin [[$iterm getMTerm] getName]
    if {![dict exists $::endpoint_kinds $name]} {
        if {[$master isBlock]} {
            set kind sram_input
        } elseif {[string match ICG* $name]} {
            set kind clock_gate
        } elseif {[regexp {^(DFF|SDF|DHL|DLL|ASYNC_DFF)} $name]} {
            set kind flop
        } else {
            set kind ""
        }
        dict set ::endpoint_kinds $name $kind
    }
    set kind [dict get $::endpoint_kinds $name]
    if {$kind eq "flop"} {
        return [expr {$pin eq "SI" ? "scan_input" : "flop_input"}]
    }
    return $kind
}

# endpoints in the fanout of a pin, through logic, at most a few hundred
proc fanout_endpoints {iterm} {
    set found {}
    set seen [dict create]
    set nets [list [$iterm getNet]]
    while {[llength $nets] && [llength $found] < 400} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list output_port [$bterm getName]] }
        }
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set kind [endpoint_kind $load]
            if {$kind ne ""} {
                lappend found [list $kind "[[$load getInst] getName]/[[$load getMTerm] getName]"]
                continue
            }
            foreach output [[$load getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
        }
    }
    return $found
}

proc chain_start {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return input_port }
        }
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            if {[is_hold_buffer [$driver getInst]]} { return [chain_start [$driver getInst]] }
            if {[[[$driver getInst] getMaster] isBlock]} { return sram_output }
            return cell
        }
    }
    return none
}

proc pin_slack {kind name} {
    set object [expr {$kind eq "output_port" ? [get_ports $name] : [get_pins $name]}]
    set slack [get_property $object slack_min]
    if {![string is double -strict $slack] || abs($slack) > 1e6} { return inf }
    return $slack
}

# One line a buffer: where its chain starts, and the endpoint in its fanout
# with the least hold slack, which is the one that the buffer serves.
set handle [open $output w]
puts $handle "# mode $mode corner $corner database [file tail $db] parasitics [file tail $spef]"
puts $handle "# buffer start end_kind end_slack_ps end_pin"
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![is_hold_buffer $inst]} continue
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set output $iterm }
    }
    set worst inf
    set worst_end {none none}
    foreach end [fanout_endpoints $output] {
        set slack [pin_slack {*}$end]
        if {$slack ne "inf" && ($worst eq "inf" || $slack < $worst)} {
            set worst $slack
            set worst_end $end
        }
    }
    set worst_text [expr {$worst eq "inf" ? "inf" : [format %.1f $worst]}]
    puts $handle "[$inst getName] [chain_start $inst] [lindex $worst_end 0] $worst_text [lindex $worst_end 1]"
    incr count
}
close $handle
puts "hold buffers: $count in $mode at $corner"
