proc flow_port_names {} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        lappend names [$bterm getName]
    }
    return $names
}

proc flow_ports_matching {patterns} {
    set found {}
    foreach name [flow_port_names] {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { lappend found $name; break }
        }
    }
    return $found
}

proc flow_place_pins {} {
    set block [ord::get_db_block]
    set unit [[ord::get_db] getDbuPerMicron]
    set die [$block getDieArea]
    set centre [expr {([$die xMin] + [$die xMax]) / 2.0 / $unit}]
    set reach [expr {$::env(PIN_CENTRE_SPAN) / 2.0}]
    set north_left [expr {[[[flow_find_macro *u_tail*u_links*] getBBox] xMax] / double($unit)}]
    set north_right [expr {[[[flow_find_macro *u_head*u_links*] getBBox] xMin] / double($unit)}]

    set centre_ports [flow_ports_matching {core_clk scan_*}]
    set north_ports [flow_ports_matching {axi_* cfg_phase *_rst_n}]

    # sides by interface
    clear_io_pin_constraints
    set_io_pin_constraint -pin_names [flow_ports_matching in_*] -region left:*
    set_io_pin_constraint -pin_names [flow_ports_matching {eg_* dq_*}] -region right:*
    set_io_pin_constraint -pin_names [flow_ports_matching dram_*] -region bottom:*
    set_io_pin_constraint -pin_names $centre_ports \
        -region top:[expr {$centre - $reach}]-[expr {$centre + $reach}]
    set_io_pin_constraint -pin_names $north_ports -region top:$north_left-$north_right

    set assigned [concat [flow_ports_matching {in_* eg_* dq_* dram_*}] $centre_ports $north_ports]
    foreach name [flow_port_names] {
        if {$name ni $assigned} { error "port $name has no side" }
    }

    place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) \
        -min_distance 2 -min_distance_in_tracks
}
