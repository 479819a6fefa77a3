source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(FLOW_SCRIPTS)/timing.tcl

set db $::env(RESULTS_DIR)/$::env(CAUSES_DB)
set mode $::env(CAUSES_MODE)
set spef $::env(CAUSES_SPEF)
set sdc $::env(CAUSES_SDC)
set output $::env(CAUSES_OUTPUT)
set limit $::env(CAUSES_SLACK_PS)
set corners $::env(CORNERS)
foreach file [list $db $sdc {*}$spef] {
    if {![file exists $file]} { error "hold causes: no $file" }
}
foreach suffix {paths.tsv cells.tsv from.tsv reports.txt} {
    file delete $output.$suffix
}

proc read_parasitics {} {
    if {$::spef eq ""} {
        estimate_parasitics -placement
        return
    }
    foreach corner $::corners {
        read_spef -corner $corner $::spef
    }
}

# session, as eco_open in eco.tcl builds it
set ::clock_tree_built 1
flow_clock_libraries
flow_read_libraries
read_db $db
source $::env(SET_RC_TCL)
if {$spef eq ""} {
    set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
}

# Every hold buffer goes before any parasitics exist. remove_buffers with
# no instance strips every buffer of the block, the clock trees included,
# so the list is checked first.
set is_hold {(^|/)hold\d+$}
set stripped 0
if {$::env(CAUSES_STRIP)} {
    set names {}
    set others 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $is_hold [$inst getName]]} {
            lappend names [$inst getName]
        } elseif {[string match BUF* [[$inst getMaster] getName]]} {
            incr others
        }
    }
    if {[llength $names] == 0 || [llength [get_cells $names]] != [llength $names]} {
        error "hold causes: [llength $names] hold buffers named, [llength [get_cells $names]] found"
    }
    remove_buffers {*}$names
    set left 0
    set kept 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $is_hold [$inst getName]]} { incr left }
        if {[string match BUF* [[$inst getMaster] getName]]} { incr kept }
    }
    if {$left || $kept != $others} {
        error "hold causes: $left hold buffers left, $kept of $others other buffers kept"
    }
    set stripped [llength $names]
    puts "hold causes: removed $stripped hold buffers, $others other buffers kept"
}

# The parasitics are read ahead of the constraints, whose port budgets take
# the mean clock arrival, and again after them.
read_parasitics
if {$mode eq "shift"} {
    set icgs [get_cells -hierarchical -filter "ref_name =~ ICG*"]
    set_case_analysis 0 [get_pins -of_objects $icgs -filter "name == SE"]
}
read_sdc $sdc
if {$mode eq "tree"} {
    flow_free_scan_enable
}
read_parasitics
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# clock region and leaf net of a clock pin, traced up the tree in odb
set ::regions [dict create]
proc net_region {net} {
    set name [$net getName]
    if {[dict exists $::regions $name]} { return [dict get $::regions $name] }
    set region none
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {u_gate_([a-z]+)/} [$inst getName] -> gate]} {
            set region $gate
        } elseif {[string match *u_root_mux/* [$inst getName]]} {
            set region ungated
        } else {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    set region [net_region [$input getNet]]
                    break
                }
            }
        }
    }
    dict set ::regions $name $region
    return $region
}

# A register's path starts at its output, so the launch is taken at its
# clock pin.
proc launch_clock_pin {pin} {
    if {[get_property $pin is_port]} { return $pin }
    foreach name {CLK clk rclk} {
        foreach other [get_pins -of_objects [$pin instance]] {
            if {[get_property $other lib_pin_name] eq $name} { return $other }
        }
    }
    return $pin
}

proc clock_pin_place {pin} {
    if {[get_property $pin is_port]} { return {port none} }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL"} { return {none none} }
    return [list [net_region $net] [$net getName]]
}

proc pin_kind {pin} {
    if {[get_property $pin is_port]} {
        return [expr {[get_property $pin direction] eq "input" ? "port" : "output_port"}]
    }
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fakeram* $master] || [string match fakeregfile* $master]} { return sram }
    if {[string match ICG* $master]} { return clock_gate }
    if {[regexp {^(SDF|DFF)} $master]} {
        set name [get_property $pin lib_pin_name]
        if {$name eq "SI"} { return scan_input }
        if {$name eq "SE"} { return scan_enable }
        return register
    }
    return other
}

proc path_class {start end} {
    if {$start eq "port"} { return port_input }
    if {$end eq "sram"} { return sram_input }
    if {$end eq "scan_input"} { return scan_input }
    if {$start eq "sram"} { return sram_output }
    if {$end in {clock_gate output_port scan_enable}} { return $end }
    return flop
}

# early arrival of a clock at a pin, for the spread that the derates open
proc early_arrival {pin clock corner} {
    set best ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise min]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> path_corner path_clock]} continue
        if {$path_corner ne $corner || $path_clock ne $clock} continue
        if {$best eq "" || [$path arrival] < $best} { set best [$path arrival] }
    }
    $paths finish
    return $best
}

proc ps {time} {
    return [format %.1f [expr {$time * 1e12}]]
}

# one line an endpoint with hold slack under the limit
set ends [find_timing_paths -path_delay min -group_path_count 200000 -endpoint_path_count 1 \
    -slack_max $limit -sort_by_slack]
set handle [open $output.paths.tsv w]
puts $handle "# mode $mode corners $corners database [file tail $db] parasitics [expr {$spef eq "" ? "placement" : [file tail $spef]}] hold buffers removed $stripped"
puts $handle [join {class start_kind end_kind corner slack_ps launch_clock capture_clock launch_ps capture_ps capture_early_ps skew_ps \
    data_ps hold_ps clock_terms_ps launch_region capture_region same_leaf hold_buffers startpoint endpoint buffers} \t]
set worst [dict create]
foreach end $ends {
    set path [$end path]
    set start [$path start_path]
    set start_pin [$start pin]
    set end_pin [$path pin]
    set target [$end target_clk_path]
    if {$target eq "NULL"} continue
    set launch_clock [get_property $end startpoint_clock]
    set capture_clock [get_property $end endpoint_clock]
    set corner [lindex [$start tag] 1]
    set launch_pin [launch_clock_pin $start_pin]
    set launch_arrival [$start arrival]
    if {$launch_pin ne $start_pin} {
        set launch_arrival [early_arrival $launch_pin [get_property $launch_clock name] $corner]
        if {$launch_arrival eq ""} { error "hold causes: no clock arrival at [get_full_name $launch_pin]" }
    }
    set launch [expr {$launch_arrival - [$launch_clock time rise]}]
    set capture [expr {[$target arrival] - [[$end target_clk_edge] time]}]
    set data [expr {[$end data_arrival_time] - $launch_arrival}]
    set early [early_arrival [$target pin] [get_property $capture_clock name] $corner]
    set early [expr {$early eq "" ? "-" : [ps [expr {$early - [[$end target_clk_edge] time]}]]}]
    set margin [$end margin]
    set terms [expr {[$end data_required_time] - [$target arrival] - $margin}]

    set start_kind [pin_kind $start_pin]
    set end_kind [pin_kind $end_pin]
    set class [path_class $start_kind $end_kind]
    lassign [clock_pin_place $launch_pin] launch_region launch_leaf
    lassign [clock_pin_place [$target pin]] capture_region capture_leaf
    set same [expr {$launch_leaf ne "none" && $launch_leaf eq $capture_leaf}]
    set buffers {}
    foreach pin [$path pins] {
        if {[get_property $pin is_port]} continue
        set inst [get_full_name [$pin instance]]
        if {[regexp $is_hold $inst] && $inst ni $buffers} { lappend buffers $inst }
    }
    puts $handle [join [list $class $start_kind $end_kind $corner [ps [$end slack]] \
        [get_property $launch_clock name] [get_property $capture_clock name] [ps $launch] [ps $capture] $early \
        [ps [expr {$capture - $launch}]] [ps $data] [ps $margin] [ps $terms] $launch_region $capture_region \
        $same [llength $buffers] [get_full_name $start_pin] [get_full_name $end_pin] \
        [expr {[llength $buffers] ? [join $buffers ,] : "-"}]] \t]
    if {![dict exists $worst $class] || [llength [dict get $worst $class]] < $::env(CAUSES_PATHS)} {
        dict lappend worst $class [get_full_name $end_pin]
    }
}
close $handle
puts "hold causes: [llength $ends] endpoints under $limit ps"

# Registers and macros: hold and setup slack at their inputs and at their
# outputs, for judging a move of their clock.
proc pin_slack {pin side} {
    set slack [get_property $pin slack_$side]
    if {![string is double -strict $slack] || abs($slack) > 1e6} { return inf }
    return [format %.1f $slack]
}

proc least {values} {
    set finite [lsearch -all -inline -not -exact $values inf]
    if {![llength $finite]} { return inf }
    return [tcl::mathfunc::min {*}$finite]
}

set handle [open $output.cells.tsv w]
puts $handle [join {cell kind region leaf in_hold_ps in_setup_ps scan_hold_ps out_hold_ps out_setup_ps} \t]
foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell ref_name]
    if {[string match fakeram* $master] || [string match fakeregfile* $master]} {
        set kind sram
    } elseif {[regexp {^(SDF|DFF)} $master]} {
        set kind register
    } else {
        continue
    }
    set inputs {}
    set clocks {}
    set scan {}
    set outputs {}
    foreach pin [get_pins -of_objects $cell] {
        set name [get_property $pin lib_pin_name]
        set direction [get_property $pin direction]
        if {$direction eq "output"} {
            lappend outputs $pin
        } elseif {$name in {CLK clk rclk wclk}} {
            lappend clocks $pin
        } elseif {$name eq "SI"} {
            lappend scan $pin
        } elseif {$name ne "SE"} {
            lappend inputs $pin
        }
    }
    if {![llength $clocks]} continue
    lassign [clock_pin_place [lindex $clocks 0]] region leaf
    set row [list [get_full_name $cell] $kind $region $leaf]
    lappend row [least [lmap pin $inputs {pin_slack $pin min}]] [least [lmap pin $inputs {pin_slack $pin max}]]
    lappend row [least [lmap pin $scan {pin_slack $pin min}]]
    lappend row [least [lmap pin $outputs {pin_slack $pin min}]] [least [lmap pin $outputs {pin_slack $pin max}]]
    puts $handle [join $row \t]
}
close $handle

# Paths that leave the named registers and macros, whose clock an earlier
# arrival would move: the worst hold slack into scan inputs and into other
# pins, and the worst setup slack.
if {$::env(CAUSES_FROM) ne ""} {
    set channel [open $::env(CAUSES_FROM)]
    set names [split [string trim [read $channel]] \n]
    close $channel
    set handle [open $output.from.tsv w]
    puts $handle [join {cell hold_scan_ps hold_other_ps setup_ps} \t]
    foreach name $names {
        set cell [get_cells -quiet $name]
        if {$cell eq ""} continue
        set scan inf
        set other inf
        foreach end [find_timing_paths -from $cell -path_delay min -group_path_count 50 -endpoint_path_count 1 -sort_by_slack] {
            set slack [expr {[$end slack] * 1e12}]
            if {[get_property [$end pin] lib_pin_name] eq "SI"} {
                if {$scan eq "inf" || $slack < $scan} { set scan $slack }
            } elseif {$other eq "inf" || $slack < $other} {
                set other $slack
            }
        }
        set setup inf
        foreach end [find_timing_paths -from $cell -path_delay max -group_path_count 1 -endpoint_path_count 1] {
            set slack [expr {[$end slack] * 1e12}]
            if {$setup eq "inf" || $slack < $setup} { set setup $slack }
        }
        set values [lmap value [list $scan $other $setup] {
            expr {$value eq "inf" ? "inf" : [format %.1f $value]}
        }]
        puts $handle [join [concat [list $name] $values] \t]
    }
    close $handle
}

# worst paths of each class in full
set report $output.reports.txt
set handle [open $report w]
puts $handle "mode $mode, corners $corners, database [file tail $db], hold buffers removed $stripped"
puts $handle [format "setup_wns_ps %.1f" [worst_slack -max]]
puts $handle [format "hold_wns_ps %.1f" [worst_slack -min]]
puts $handle [format "hold_endpoints %d" [sta::endpoint_violation_count min]]
close $handle
dict for {class pins} $worst {
    foreach pin $pins {
        set handle [open $report a]
        puts $handle "\n==== $class $pin"
        close $handle
        sta::redirect_file_append_begin $report
        set object [get_pins -quiet $pin]
        if {$object eq ""} { set object [get_ports $pin] }
        report_checks -path_delay min -to $object -format full_clock_expanded -digits 1
        sta::redirect_file_end
    }
}
puts [exec head -4 $report]
