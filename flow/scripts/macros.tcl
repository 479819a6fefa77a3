proc flow_find_macro {pattern} {
    set found {}
    foreach inst [flow_macros] {
        if {[string match $pattern [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} {
        error "macro pattern $pattern matches [llength $found] instances"
    }
    return [lindex $found 0]
}

proc flow_um {value} {
    return [expr {round($value * [[ord::get_db] getDbuPerMicron])}]
}

# The highest row at or below y whose origin also puts the macro's pins on
# their M4 tracks, so that the router reaches every pin straight from its track.
proc flow_macro_row {inst y} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set tracks [[$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]] getGridY]
    set track_origin [lindex $tracks 0]
    set pitch [expr {[lindex $tracks 1] - $track_origin}]

    set pin_center ""
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        set box [$mterm getBBox]
        set pin_center [expr {([$box yMin] + [$box yMax]) / 2}]
        break
    }

    set row [expr {int(floor(double($y - [$core yMin]) / $row_height))}]
    for {set step 0} {$step < 64} {incr step} {
        set origin [expr {[$core yMin] + ($row - $step) * $row_height}]
        if {($origin + $pin_center - $track_origin) % $pitch == 0} {
            return $origin
        }
    }
    error "no row puts the pins of [$inst getName] on tracks"
}

proc flow_place_macro {pattern x y orient {rounding round}} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    set inst [flow_find_macro $pattern]
    set steps [::tcl::mathfunc::$rounding [expr {double($x - [$core xMin]) / $site}]]
    set x [expr {[$core xMin] + int($steps) * $site}]
    set y [flow_macro_row $inst $y]

    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM

    set halo [flow_um $::env(MACRO_HALO)]
    if {[$inst getHalo] eq "NULL"} {
        odb::dbBox_create $inst $halo $halo $halo $halo
    }
    return $inst
}

proc flow_place_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set left [$core xMin]
    set right [$core xMax]
    set top [$core yMax]
    set middle [expr {([$core xMin] + [$core xMax]) / 2}]

    set bank [[flow_find_macro *u_tail*u_bank_0*] getMaster]
    set slot [[flow_find_macro *u_tail*u_links*] getMaster]
    set pointers [[flow_find_macro *u_dram*u_tail_pointers*] getMaster]
    set bank_width [$bank getWidth]
    set bank_height [$bank getHeight]
    set slot_width [$slot getWidth]

    set strip [flow_um $::env(BANK_EDGE_STRIP)]
    set channel [flow_um $::env(BANK_CHANNEL)]
    set gap [flow_um $::env(BANK_GAP)]
    set halo [flow_um $::env(MACRO_HALO)]

    # bank columns, flush with the north edge
    set upper [flow_macro_row [flow_find_macro *u_tail*u_bank_1*] [expr {$top - $bank_height}]]
    set lower [expr {$upper - $gap - $bank_height}]

    # tail banks near the west edge, pins toward the channel
    set outer [expr {$left + $strip}]
    set inner [expr {$outer + $bank_width + $channel}]
    flow_place_macro *u_tail*u_bank_0* $outer $lower MY
    flow_place_macro *u_tail*u_bank_1* $outer $upper MY
    flow_place_macro *u_tail*u_bank_2* $inner $lower R0
    flow_place_macro *u_tail*u_bank_3* $inner $upper R0
    flow_place_macro *u_tail*u_links* [expr {$inner + $bank_width + $halo}] $lower MY floor

    # head banks near the east edge, mirrored
    set outer [expr {$right - $strip - $bank_width}]
    set inner [expr {$outer - $channel - $bank_width}]
    flow_place_macro *u_head*u_bank_0* $outer $lower R0
    flow_place_macro *u_head*u_bank_1* $outer $upper R0
    flow_place_macro *u_head*u_bank_2* $inner $lower MY
    flow_place_macro *u_head*u_bank_3* $inner $upper MY
    flow_place_macro *u_head*u_links* [expr {$inner - $halo - $slot_width}] $lower R0 ceil

    # pointer register files back to back at the south centre
    set y [expr {[$core yMin] + [flow_um $::env(POINTER_RISE)]}]
    set width [$pointers getWidth]
    flow_place_macro *u_dram*u_tail_pointers* [expr {$middle - $halo / 2 - $width}] $y R0
    flow_place_macro *u_dram*u_head_pointers* [expr {$middle + $halo / 2}] $y MY
}
