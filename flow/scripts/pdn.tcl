proc flow_reserve_m7 {} {
    set block [ord::get_db_block]
    set layer [[[ord::get_db] getTech] findLayer M7]
    set die [$block getDieArea]
    set half [expr {[$layer getWidth] / 2}]
    set count 0
    set index 0
    foreach x [[$block findTrackGrid $layer] getGridX] {
        if {$index % $::env(RESERVED_M7_PERIOD) == 0} {
            odb::dbObstruction_create $block $layer [expr {$x - $half}] [$die yMin] [expr {$x + $half}] [$die yMax]
            incr count
        }
        incr index
    }
    puts "reserved $count of $index M7 tracks"
}

proc flow_power_grid {} {
    add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
    global_connect
    set_voltage_domain -name CORE -power VDD -ground VSS

    # rails and lower straps
    define_pdn_grid -name core -voltage_domains CORE -pins M9
    add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
    add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

    # M8 and M9 mesh
    add_pdn_stripe -grid core -layer M8 -width $::env(MESH_WIDTH) -spacing $::env(MESH_M8_SPACING) \
        -pitch $::env(MESH_PITCH) -offset $::env(MESH_M8_OFFSET)
    add_pdn_stripe -grid core -layer M9 -width $::env(MESH_WIDTH) -spacing $::env(MESH_M9_SPACING) \
        -pitch $::env(MESH_PITCH) -offset $::env(MESH_M9_OFFSET)

    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}
    add_pdn_connect -grid core -layers {M5 M6}
    add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

    # memories
    define_pdn_grid -name memories -voltage_domains CORE -macro -halo "$::env(MACRO_HALO)" \
        -cells {fakeram_256x128 fakeram7_256x32 fakeregfile_64x64}
    add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
    add_pdn_connect -grid memories -layers {M4 M5}
    add_pdn_connect -grid memories -layers {M5 M6}

    pdngen
    flow_mesh_landings
}

# M7 holds no power straps. Each M8 strap reaches the M6 strap below it
# through single via stacks with a minimum M7 landing, every few microns and
# only on tracks that are not reserved.
proc flow_mesh_landings {} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set m6 [$tech findLayer M6]
    set m7 [$tech findLayer M7]
    set m8 [$tech findLayer M8]
    set lower [$tech findVia VIA67]
    set upper [$tech findVia VIA78]
    set tracks {}
    set index 0
    foreach x [[$block findTrackGrid $m7] getGridX] {
        if {$index % $::env(RESERVED_M7_PERIOD) != 0} { lappend tracks $x }
        incr index
    }
    set step [flow_um $::env(MESH_LANDING_STEP)]
    set half_width [expr {[$m7 getWidth] / 2}]
    set half_length [flow_um 0.04]
    set edge [flow_um 0.1]

    set total 0
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        set straps {m6 {} m8 {}}
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} continue
                if {[$box getDX] < [$box getDY]} continue
                if {[$box getTechLayer] eq $m6} { dict lappend straps m6 $box }
                if {[$box getTechLayer] eq $m8} { dict lappend straps m8 $box }
            }
        }
        set landing [odb::dbSWire_create $net ROUTED]
        set count 0
        foreach top [dict get $straps m8] {
            foreach bottom [dict get $straps m6] {
                if {[$bottom yMin] < [$top yMin] || [$bottom yMax] > [$top yMax]} continue
                set low [expr {max([$bottom xMin], [$top xMin]) + $edge}]
                set high [expr {min([$bottom xMax], [$top xMax]) - $edge}]
                set y [expr {([$bottom yMin] + [$bottom yMax]) / 2}]
                set next $low
                foreach x $tracks {
                    if {$x < $next || $x > $high} continue
                    odb::dbSBox_create $landing $lower $x $y STRIPE
                    odb::dbSBox_create $landing $m7 [expr {$x - $half_width}] [expr {$y - $half_length}] \
                        [expr {$x + $half_width}] [expr {$y + $half_length}] STRIPE
                    odb::dbSBox_create $landing $upper $x $y STRIPE
                    set next [expr {$x + $step}]
                    incr count
                }
            }
        }
        puts "$net_name: $count M6 to M8 landings"
        incr total $count
    }
    if {$total == 0} { error "no M6 to M8 landings" }
}
