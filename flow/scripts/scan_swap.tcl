# The kit's scan_replace crashes on ASAP7, so each DFFHQN flop is rebuilt here
# as the SDFH flop of the same drive. SE goes to scan_en, and SI is tied low
# by one TIELO for every register group until the chains are stitched.
proc scan_swap {{group_limit 16}} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set scan_enable [$block findNet scan_en]
    if {$scan_enable eq "NULL"} {
        error "scan_swap: no net scan_en"
    }
    set tie_master [$db findMaster [lindex $::env(TIELO_CELL_AND_PORT) 0]]
    set tie_pin [lindex $::env(TIELO_CELL_AND_PORT) 1]

    # flops by register
    set groups [dict create]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master -> drive flavour]} continue
        set register [regsub -all {\\?\[[0-9]+\\?\]} [$inst getName] {}]
        dict lappend groups $register [list $inst $drive $flavour]
    }

    set swapped 0
    set ties 0
    dict for {register members} $groups {
        set count 0
        foreach member $members {
            lassign $member inst drive flavour
            if {$count % $group_limit == 0} {
                set tie_name "scan_tie_$ties"
                set tie [odb::dbInst_create $block $tie_master $tie_name]
                set tie_net [odb::dbNet_create $block $tie_name]
                [$tie findITerm $tie_pin] connect $tie_net
                incr ties
            }
            incr count

            set name [$inst getName]
            set nets [dict create]
            foreach pin {D CLK QN} {
                dict set nets $pin [[$inst findITerm $pin] getNet]
            }
            set scan [odb::dbInst_create $block [$db findMaster "SDFHx${drive}_ASAP7_75t_$flavour"] "${name}_scan"]
            odb::dbInst_destroy $inst
            $scan rename $name
            dict for {pin net} $nets {
                if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
            }
            [$scan findITerm SE] connect $scan_enable
            [$scan findITerm SI] connect $tie_net
            incr swapped
        }
    }
    puts "scan_swap: $swapped flops swapped, $ties ties"
    return $swapped
}
