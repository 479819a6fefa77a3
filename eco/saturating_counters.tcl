# Metal-only ECO on release 1.1: COUNTER_3 and COUNTER_4 saturate.
#
# The counters keep counting as before. Two spare flops of pbm_sched hold a
# flag per error counter, set when an event would carry the counter past all
# ones and cleared by a write, and the read data of a flagged counter is
# forced to all ones. Only spare cells and wires change.

source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(FLOW_SCRIPTS)/timing.tcl

foreach file [list $::env(ECO_START_DB) $::env(ECO_SPEF) $::env(ECO_SDC)] {
    if {![file exists $file]} { error "eco: no $file" }
}

# release 1.1 with its sign-off parasitics, one corner
set corner $::env(CORNERS)
set ::clock_tree_built 1
flow_clock_libraries
flow_read_libraries
read_db $::env(ECO_START_DB)
source $::env(SET_RC_TCL)
read_spef -corner $corner $::env(ECO_SPEF)
read_sdc $::env(ECO_SDC)
read_spef -corner $corner $::env(ECO_SPEF)
set block [ord::get_db_block]

# lookups

proc eco_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "eco: no instance $name" }
    return $inst
}

proc eco_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "eco: no net $name" }
    return $net
}

proc eco_pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco: [$inst getName]/$pin is not connected" }
    return [$iterm getNet]
}

proc eco_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    error "eco: [$net getName] has no driving cell"
}

proc eco_kind {inst} {
    return [regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {}]
}

proc eco_expect {inst kinds what} {
    if {[eco_kind $inst] ni $kinds} {
        error "eco: $what is [$inst getName], a [eco_kind $inst], not one of $kinds"
    }
}

# the flop's output, through the buffers that repair may have put on it
proc eco_flop_output {net} {
    set inst [eco_driver $net]
    while {[string match BUF* [eco_kind $inst]]} {
        set net [eco_pin_net $inst A]
        set inst [eco_driver $net]
    }
    return $net
}

proc eco_find_flop {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "eco: [llength $found] flops match $pattern" }
    return [lindex $found 0]
}

# counter 3: separate adders for the written value and the count
set flop3 [eco_find_flop {u_sched/counters\\\[3\\\]\\\[31\\\]*}]
set select3 [eco_driver [eco_pin_net $flop3 D]]
eco_expect $select3 AO32x1 "the bit-31 select of counter 3"
set write3 [eco_pin_net $select3 A1]
set count3 [eco_pin_net $select3 B2]
set write_carry3 [eco_pin_net $select3 A2]
eco_expect [eco_driver $write_carry3] OR3x1 "the written value's carry out of counter 3"
set sum3 [eco_driver [eco_pin_net $select3 B1]]
eco_expect $sum3 XNOR2x2 "the bit-31 sum of counter 3"
set count_bit3 [eco_pin_net $flop3 QN]
set count_carry3 ""
foreach pin {A B} {
    set net [eco_pin_net $sum3 $pin]
    if {[eco_kind [eco_driver $net]] ne "INVx1"} { set count_carry3 $net }
}
if {$count_carry3 eq ""} { error "eco: no carry into bit 31 of counter 3" }
eco_expect [eco_driver $count_carry3] {OR3x1 OR2x2 OR4x1 OR5x1} "the carry into bit 31 of counter 3"

# counter 4: one adder after the select
set flop4 [eco_find_flop {u_sched/counters\\\[4\\\]\\\[31\\\]*}]
set gate4 [eco_driver [eco_pin_net $flop4 D]]
eco_expect $gate4 AND2x2 "the bit-31 reset gate of counter 4"
set running4 [eco_pin_net $gate4 A]
set sum4 [eco_driver [eco_pin_net $gate4 B]]
eco_expect $sum4 XNOR2x2 "the bit-31 sum of counter 4"
set carry4 ""
set base4 ""
foreach pin {A B} {
    set net [eco_pin_net $sum4 $pin]
    switch [eco_kind [eco_driver $net]] {
        AND5x1 { set carry4 $net }
        AO21x1 { set base4 $net }
    }
}
if {$carry4 eq "" || $base4 eq ""} { error "eco: bit 31 of counter 4 is not a carry and a select" }
set hold4 [eco_pin_net [eco_driver [eco_pin_net [eco_driver $base4] B]] B]

# read port
set read_index {}
foreach bit {0 1 2} { lappend read_index [eco_net "counter_read_index\\\[$bit\\\]"] }
set read_index2_low ""
foreach iterm [[lindex $read_index 2] getITerms] {
    if {[$iterm isInputSignal] && [eco_kind [$iterm getInst]] eq "INVx1"} {
        set read_index2_low [eco_pin_net [$iterm getInst] Y]
    }
}
if {$read_index2_low eq ""} { error "eco: no inverter on counter_read_index\[2\]" }
set read_data {}
for {set bit 0} {$bit < 32} {incr bit} { lappend read_data [eco_net "counter_read_data\\\[$bit\\\]"] }

# the read port's setup slack before the change
set before [open $::env(REPORTS_DIR)/eco1_before_$corner.txt w]
puts $before [format "setup_wns_ps %.1f" [worst_slack -max]]
puts $before [format "hold_wns_ps %.1f" [worst_slack -min]]
close $before
report_checks -path_delay max -through [get_nets counter_read_data*] -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/eco1_before_read_$corner.txt

# spares

# groups by unit, with their cells by kind
set groups [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(u_\w+)/spare_(\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> module group kind]} {
        dict lappend groups "$module/spare_$group" $kind $inst
    }
}

proc eco_place {inst} {
    lassign [$inst getLocation] x y
    return [list $x $y]
}

# free groups nearest to a point, those of one unit if given
proc eco_nearest {point count {module ""}} {
    global groups used_groups
    lassign $point x y
    set ranked {}
    dict for {name cells} $groups {
        if {[dict exists $used_groups $name]} continue
        if {$module ne "" && ![string match "$module/*" $name]} continue
        lassign [eco_place [dict get $cells flop]] gx gy
        lappend ranked [list [expr {abs($gx - $x) + abs($gy - $y)}] $name]
    }
    set ranked [lsort -integer -index 0 $ranked]
    if {[llength $ranked] < $count} { error "eco: only [llength $ranked] free spare groups for $count" }
    set names {}
    foreach item [lrange $ranked 0 [expr {$count - 1}]] {
        lappend names [lindex $item 1]
        dict set used_groups [lindex $item 1] 1
    }
    return $names
}

proc eco_cell {group kind index} {
    global groups
    set cells [dict get $groups $group]
    set list {}
    foreach {cell_kind inst} $cells { if {$cell_kind eq $kind} { lappend list $inst } }
    if {$index >= [llength $list]} { error "eco: $group has no $kind number $index" }
    return [lindex $list $index]
}

set used_groups [dict create]
set used_cells {}
set touched [dict create]

proc eco_touch {net} {
    global touched
    dict set touched [$net getName] $net
}

# The spares carry dont_touch against repair, which odb also applies to
# connections: it is lifted for each edit and set again after it.
proc eco_connect {iterm net} {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set old_kept [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_kept
    }
    set net_kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $net_kept
    $inst setDoNotTouch $kept
}

# An input leaves the group's tie net for the given net.
proc eco_input {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} { eco_touch $old }
    eco_connect $iterm $net
    eco_touch $net
}

proc eco_output {inst name} {
    global used_cells
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} { error "eco: net $name exists" }
    set iterm [$inst findITerm Y]
    if {$iterm eq "NULL"} { set iterm [$inst findITerm QN] }
    eco_connect $iterm $net
    eco_touch $net
    lappend used_cells $inst
    return $net
}

# routing is reopened around the edits
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
global_route -start_incremental

# flag of counter 3
set group [eco_nearest [eco_place $select3] 1 u_sched]
set flop [eco_cell $group flop 0]
set flag3_low [eco_pin_net $flop QN]
set write_overflow3 [eco_output [eco_cell $group invx2 0] eco_write_overflow_3]
eco_input [eco_cell $group invx2 0] A $write_carry3
set held3 [eco_output [eco_cell $group oai21x1 0] eco_held_3]
eco_input [eco_cell $group oai21x1 0] A1 $count_carry3
eco_input [eco_cell $group oai21x1 0] A2 $count_bit3
eco_input [eco_cell $group oai21x1 0] B $flag3_low
set next3 [eco_output [eco_cell $group ao22x1 0] eco_saturated_next_3]
eco_input [eco_cell $group ao22x1 0] A1 $write3
eco_input [eco_cell $group ao22x1 0] A2 $write_overflow3
eco_input [eco_cell $group ao22x1 0] B1 $count3
eco_input [eco_cell $group ao22x1 0] B2 $held3
eco_input $flop D $next3
lappend used_cells $flop
eco_touch $flag3_low
set flag3_group $group

# flag of counter 4
set group [eco_nearest [eco_place $gate4] 1 u_sched]
set flop [eco_cell $group flop 0]
set flag4_low [eco_pin_net $flop QN]
set carry4_low [eco_output [eco_cell $group invx2 0] eco_carry_low_4]
eco_input [eco_cell $group invx2 0] A $carry4
set overflow4 [eco_output [eco_cell $group nor2x1 0] eco_overflow_4]
eco_input [eco_cell $group nor2x1 0] A $carry4_low
eco_input [eco_cell $group nor2x1 0] B $base4
set flag4 [eco_output [eco_cell $group invx2 1] eco_saturated_4]
eco_input [eco_cell $group invx2 1] A $flag4_low
set next4 [eco_output [eco_cell $group ao22x1 0] eco_saturated_next_4]
eco_input [eco_cell $group ao22x1 0] A1 $overflow4
eco_input [eco_cell $group ao22x1 0] A2 $running4
eco_input [eco_cell $group ao22x1 0] B1 $flag4
eco_input [eco_cell $group ao22x1 0] B2 $hold4
eco_input $flop D $next4
lappend used_cells $flop
eco_touch $flag4_low
set flag4_group $group

# select of a flagged counter on the read port
set read_driver [eco_driver [lindex $read_data 16]]
set group [eco_nearest [eco_place $read_driver] 1]
set index_both [eco_output [eco_cell $group nand2x1 0] eco_read_index_3_low]
eco_input [eco_cell $group nand2x1 0] A [lindex $read_index 1]
eco_input [eco_cell $group nand2x1 0] B [lindex $read_index 0]
set pick3 [eco_output [eco_cell $group nor2x1 0] eco_read_saturated_3]
eco_input [eco_cell $group nor2x1 0] A $index_both
eco_input [eco_cell $group nor2x1 0] B $flag3_low
set index_none [eco_output [eco_cell $group nor2x1 1] eco_read_index_4]
eco_input [eco_cell $group nor2x1 1] A [lindex $read_index 1]
eco_input [eco_cell $group nor2x1 1] B [lindex $read_index 0]
# B of the AOI21 stays on the group's tie, which makes it a NAND2
set pick4_low [eco_output [eco_cell $group aoi21x1 0] eco_read_saturated_4_low]
eco_input [eco_cell $group aoi21x1 0] A1 $index_none
eco_input [eco_cell $group aoi21x1 0] A2 $flag4
set pick3_low [eco_output [eco_cell $group nand2x1 1] eco_read_saturated_3_low]
eco_input [eco_cell $group nand2x1 1] A $read_index2_low
eco_input [eco_cell $group nand2x1 1] B $pick3
set saturated [eco_output [eco_cell $group oai21x1 0] eco_read_saturated]
eco_input [eco_cell $group oai21x1 0] A1 $read_index2_low
eco_input [eco_cell $group oai21x1 0] A2 $pick4_low
eco_input [eco_cell $group oai21x1 0] B $pick3_low
set select_group $group

# Each read data bit is ORed with the select. A group gives four ORs: its
# AO22 with both pins of each pair on one net, and three inverting gates each
# followed by an inverter (an INV, or a NAND2 with both inputs joined).
proc eco_or {group slot data saturated name} {
    set loads {}
    foreach iterm [$data getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    switch $slot {
        0 {
            set out [eco_output [eco_cell $group ao22x1 0] $name]
            eco_input [eco_cell $group ao22x1 0] A1 $data
            eco_input [eco_cell $group ao22x1 0] A2 $data
            eco_input [eco_cell $group ao22x1 0] B1 $saturated
            eco_input [eco_cell $group ao22x1 0] B2 $saturated
        }
        1 - 2 {
            set index [expr {$slot - 1}]
            set low [eco_output [eco_cell $group nor2x1 $index] ${name}_low]
            eco_input [eco_cell $group nor2x1 $index] A $data
            eco_input [eco_cell $group nor2x1 $index] B $saturated
            set out [eco_output [eco_cell $group invx2 $index] $name]
            eco_input [eco_cell $group invx2 $index] A $low
        }
        3 {
            set low [eco_output [eco_cell $group aoi21x1 0] ${name}_low]
            eco_input [eco_cell $group aoi21x1 0] A1 $data
            eco_input [eco_cell $group aoi21x1 0] A2 $data
            eco_input [eco_cell $group aoi21x1 0] B $saturated
            set out [eco_output [eco_cell $group nand2x1 0] $name]
            eco_input [eco_cell $group nand2x1 0] A $low
            eco_input [eco_cell $group nand2x1 0] B $low
        }
    }
    foreach iterm $loads {
        eco_connect $iterm $out
    }
    eco_touch $data
}

# The select reaches 42 pins in nine groups, far more than the OAI21 can
# drive within the slew limit (736 ps at SS in the first trial). It fans out
# through the select group's BUFx2 and INVx2 pair, each feeding the BUFx2 of
# four OR groups, which drives that group's own pins.
set or_groups [eco_nearest [eco_place $read_driver] 8]
set select_west [eco_output [eco_cell $select_group bufx2 0] eco_read_select_west]
eco_input [eco_cell $select_group bufx2 0] A $saturated
set select_low [eco_output [eco_cell $select_group invx2 0] eco_read_select_low]
eco_input [eco_cell $select_group invx2 0] A $saturated
set select_east [eco_output [eco_cell $select_group invx2 1] eco_read_select_east]
eco_input [eco_cell $select_group invx2 1] A $select_low

set by_x {}
foreach group $or_groups {
    lappend by_x [list [lindex [eco_place [dict get $groups $group flop]] 0] $group]
}
set local [dict create $select_group $select_west]
set index 0
foreach item [lsort -integer -index 0 $by_x] {
    set group [lindex $item 1]
    set driver [expr {$index < 4 ? $select_west : $select_east}]
    set net [eco_output [eco_cell $group bufx2 0] eco_read_select_$index]
    eco_input [eco_cell $group bufx2 0] A $driver
    dict set local $group $net
    incr index
}

# the read select group's AO22 takes the first bit
set slots {}
lappend slots [list $select_group 0]
foreach group $or_groups {
    foreach slot {0 1 2 3} { lappend slots [list $group $slot] }
}
for {set bit 0} {$bit < 32} {incr bit} {
    lassign [lindex $slots $bit] group slot
    eco_or $group $slot [lindex $read_data $bit] [dict get $local $group] eco_counter_read_data_$bit
}

# report of the spares taken
set report [open $::env(REPORTS_DIR)/eco1_spares.txt w]
foreach inst [lsort -unique $used_cells] {
    regexp {^(u_\w+)/spare_(\d+)_} [$inst getName] -> module group
    puts $report [format "%-8s %-10s %-6s %s" $module [eco_kind $inst] $group [$inst getName]]
}
close $report

# every touched net is routed again
dict for {name net} $touched {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco1: [llength [lsort -unique $used_cells]] spare cells used, [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco1_congestion.rpt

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

set unguided [eco_unrouted 1]
if {[llength $unguided]} {
    error "eco: [llength $unguided] nets without wires have no route guide: [lrange $unguided 0 9]"
}

# A pin of an untouched net can lose its access point beside the new
# wires (DRT-1231), which stops the router. That net loses its wires too
# and the router runs again.
set attempts 0
while 1 {
    incr attempts
    set trace $::env(LOG_DIR)/eco1_drt_$attempts.log
    utl::teeFileBegin $trace
    set failed [catch {
        detailed_route -output_drc $::env(REPORTS_DIR)/eco1_drc.rpt \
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
        eco_touch $net
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
}
set open [eco_unrouted 0]
if {[llength $open]} {
    error "eco: [llength $open] nets have no wires after detailed routing: [lrange $open 0 9]"
}
check_antennas -report_file $::env(REPORTS_DIR)/eco1_antennas.txt

set nets [open $::env(REPORTS_DIR)/eco1_nets.txt w]
foreach name [lsort [dict keys $touched]] { puts $nets $name }
close $nets

# No cell moved, so release 1.1's filler stands.
global_connect
write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def

# netlist without taps, fill and decaps
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
        }
        if {$signals == 0} { lappend physical [$master getName] }
    }
}
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells $physical

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/6_final.spef
