source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(FLOW_SCRIPTS)/timing.tcl

set corner $::env(CORNERS)
set mode $::env(WORST_MODE)
set db $::env(RESULTS_DIR)/$::env(WORST_DB)
set spef $::env(WORST_SPEF)
set report_file $::env(REPORTS_DIR)/worst_${mode}_${corner}.txt
file delete $report_file

foreach file [list $db $::env(WORST_SDC) {*}$spef] {
    if {![file exists $file]} { error "worst paths: no $file" }
}

proc read_parasitics {} {
    if {$::spef eq ""} {
        estimate_parasitics -placement
    } else {
        read_spef -corner $::corner $::spef
    }
}

# session, as eco_open in eco.tcl builds it, with ideal clocks on a
# database that has no tree yet
if {![string match {[123]_*} $::env(WORST_DB)]} { set ::clock_tree_built 1 }
flow_clock_libraries
flow_read_libraries
read_db $db
source $::env(SET_RC_TCL)
if {$spef eq ""} {
    set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
    set parasitics "placement estimate"
} else {
    set parasitics [file tail $spef]
}

# The parasitics are read ahead of the constraints, whose port budgets take
# the mean clock arrival, and again after them, because a later set_load
# does not reach the reduced models left by those arrivals.
read_parasitics

# A gate whose SE is held at 1 passes no rising edge in OpenSTA, which would
# leave every gated register untimed in shift mode. The gates' own SE pins
# are held at 0 instead, so the clock passes them.
set icgs [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {$mode eq "shift"} {
    set_case_analysis 0 [get_pins -of_objects $icgs -filter "name == SE"]
}
read_sdc $::env(WORST_SDC)
read_parasitics
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# classes
set macros [concat [get_cells -hierarchical -filter "ref_name =~ fakeram*"] \
    [get_cells -hierarchical -filter "ref_name =~ fakeregfile*"]]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set macro_inputs [get_pins -of_objects $macros -filter "direction == input"]
set enables [get_pins -of_objects $icgs -filter "name == ENA"]
set macro_names {}
foreach cell $macros { lappend macro_names [get_property $cell ref_name] }
set macro_names [lsort -unique $macro_names]

# Classes that a startpoint decides are path groups, so that the one full
# search serves them. A report_checks -from an input that gates or selects
# the clock ahead of its budget's reference pin never ends, and one from the
# macros would search their fanout again.
if {[llength $inputs]} { group_path -name input_ports -from $inputs }
if {[llength $macros]} { group_path -name sram_outputs -from $macros }

set failures {}
set report [open $report_file w]
puts $report "worst paths, mode $mode, corner $corner"
puts $report "database [file tail $db], parasitics $parasitics"

# figures
puts $report ""
puts $report [format "setup_wns_ps %.1f" [worst_slack -max]]
puts $report [format "setup_tns_ps %.1f" [total_negative_slack -max]]
puts $report [format "hold_wns_ps %.1f" [worst_slack -min]]
puts $report [format "hold_tns_ps %.1f" [total_negative_slack -min]]
puts $report [format "hold_endpoints %d" [sta::endpoint_violation_count min]]

proc clock_name {clock} {
    if {$clock eq "NULL" || $clock eq ""} { return none }
    return [get_property $clock name]
}

proc master_name {pin} {
    if {[get_property $pin is_port]} { return "" }
    return [get_property [get_cells -of_objects $pin] ref_name]
}

proc is_macro {pin} {
    set name [master_name $pin]
    return [expr {[string match fakeram* $name] || [string match fakeregfile* $name]}]
}

proc path_class {path} {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    if {[get_property $start is_port]} { return input }
    if {[get_property $end is_port]} { return output }
    if {[is_macro $start]} { return sram_out }
    if {[is_macro $end]} { return sram_in }
    if {[string match ICG* [master_name $end]]} { return enable }
    set launch [clock_name [get_property $path startpoint_clock]]
    set capture [clock_name [get_property $path endpoint_clock]]
    if {$launch ne $capture} { return crossing }
    return register
}

# Each group gives its own worst paths, and an endpoint can be in several,
# so the paths are kept once an endpoint, worst first.
proc worst_paths {kind count selection} {
    set paths [find_timing_paths -path_delay $kind -group_path_count $count -endpoint_path_count 1 \
        -sort_by_slack {*}$selection]
    set seen {}
    set worst {}
    foreach path $paths {
        set end [get_full_name [get_property $path endpoint]]
        if {[dict exists $seen $end]} continue
        dict set seen $end 1
        lappend worst $path
        if {[llength $worst] == $count} break
    }
    return $worst
}

proc path_line {path} {
    if {[catch {path_class $path} class]} { set class unclassed }
    set clocks "[clock_name [get_property $path startpoint_clock]]>[clock_name [get_property $path endpoint_clock]]"
    return [format "%9.1f  %-9s %-17s %s -> %s" [get_property $path slack] $class $clocks \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# ten worst endpoints
foreach {check kind} {setup max hold min} {
    puts $report ""
    puts $report "$check, ten worst endpoints"
    puts $report [format "%9s  %-9s %-17s %s" slack_ps class clocks "startpoint -> endpoint"]
    foreach path [worst_paths $kind 10 {}] {
        puts $report [path_line $path]
    }
}

# worst path of each check in full
foreach {check kind} {setup max hold min} {
    puts $report ""
    puts $report "$check, worst path"
    sta::redirect_string_begin
    report_checks -path_delay $kind -group_path_count 1 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1
    puts $report [string trim [sta::redirect_string_end]]
}

# worst setup path from each named group of registers
foreach pattern [expr {[info exists ::env(WORST_FROM)] ? $::env(WORST_FROM) : {}}] {
    puts $report ""
    puts $report "setup, worst path from $pattern"
    set cells [get_cells -quiet $pattern]
    if {[llength $cells] == 0} {
        puts $report "FAILED: no cells match"
        lappend failures "from $pattern: no cells"
        continue
    }
    sta::redirect_string_begin
    report_checks -path_delay max -from $cells -format full -fields {slew cap fanout} -digits 1
    puts $report [string trim [sta::redirect_string_end]]
}

# worst endpoints of each class
set classes [list \
    "input ports" [llength $inputs] [list -path_group input_ports] \
    "output ports" [llength $outputs] [list -to $outputs] \
    "SRAM inputs" [llength $macro_inputs] [list -to $macro_inputs] \
    "SRAM outputs" [llength $macros] [list -path_group sram_outputs] \
    "regional enables" [llength $enables] [list -to $enables]]
set clocks {}
foreach clock [all_clocks] { lappend clocks [get_property $clock name] }
foreach launch $clocks {
    foreach capture $clocks {
        if {$launch eq $capture} continue
        lappend classes "$launch to $capture" 1 [list -from [get_clocks $launch] -to [get_clocks $capture]]
    }
}

puts $report ""
puts $report "SRAM masters: [join $macro_names {, }]"
puts $report "clocks: [join $clocks {, }]"
if {[llength $clocks] < 2} {
    puts $report "clock crossings: none, $mode mode has one clock"
}
foreach {check kind} {setup max hold min} {
    foreach {class size selection} $classes {
        puts $report ""
        puts $report "$check, $class"
        if {$size == 0} {
            puts $report "FAILED: no pins in the class"
            lappend failures "$check $class: no pins"
            continue
        }
        if {[catch {worst_paths $kind 5 $selection} paths]} {
            puts $report "FAILED: $paths"
            lappend failures "$check $class: $paths"
            continue
        }
        if {[llength $paths] == 0} {
            puts $report none
            continue
        }
        foreach path $paths {
            puts $report [path_line $path]
        }
    }
}

puts $report ""
puts $report [format "elapsed_s %d" [expr {[clock seconds] - $::flow_start}]]
close $report
puts [exec cat $report_file]
if {[llength $failures]} {
    error "worst paths: [join $failures {; }]"
}
