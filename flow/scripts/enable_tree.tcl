# Buffer tree of the scan enable, built by location before the repairs. The
# repair's own tree for this net, with the fanout limit and slew margin, took
# 1,302 buffers for 12,473 loads and 16 levels. Here each level cuts its loads
# into bands by y and each band into runs of one group's size by x, and every
# group takes a buffer at its centre. The repair then fixes what the tree
# leaves over its limits.

proc enable_tree_location {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc enable_tree_groups {iterms size} {
    set count [expr {int(ceil([llength $iterms] / double($size)))}]
    set bands [expr {max(1, int(round(sqrt($count))))}]
    set points {}
    foreach iterm $iterms {
        lappend points [list $iterm {*}[enable_tree_location $iterm]]
    }
    set points [lsort -integer -index 2 $points]
    set per_band [expr {int(ceil([llength $points] / double($bands)))}]
    set groups {}
    for {set first 0} {$first < [llength $points]} {incr first $per_band} {
        set band [lsort -integer -index 1 [lrange $points $first [expr {$first + $per_band - 1}]]]
        set runs [expr {int(ceil([llength $band] / double($size)))}]
        set per_run [expr {int(ceil([llength $band] / double($runs)))}]
        for {set start 0} {$start < [llength $band]} {incr start $per_run} {
            lappend groups [lrange $band $start [expr {$start + $per_run - 1}]]
        }
    }
    return $groups
}

proc enable_tree {port} {
    set block [ord::get_db_block]

    # the port's own net or, behind its port buffer, the one with most loads
    set net [[$block findBTerm $port] getNet]
    set candidates [list $net]
    foreach iterm [$net getITerms] {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            lappend candidates [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    foreach candidate $candidates {
        if {[$candidate getITermCount] > [$net getITermCount]} { set net $candidate }
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }

    set level 0
    set added 0
    foreach cell $::env(ENABLE_TREE_CELLS) {
        if {[llength $loads] <= $::env(ENABLE_TREE_GROUP)} break
        set master [[ord::get_db] findMaster $cell]
        set inputs {}
        set index 0
        foreach group [enable_tree_groups $loads $::env(ENABLE_TREE_GROUP)] {
            set x 0
            set y 0
            foreach point $group {
                incr x [lindex $point 1]
                incr y [lindex $point 2]
            }
            set name ${port}_tree_${level}_$index
            set inst [odb::dbInst_create $block $master $name]
            set output [odb::dbNet_create $block ${name}_net]
            foreach point $group {
                set iterm [lindex $point 0]
                $iterm disconnect
                $iterm connect $output
            }
            [$inst findITerm Y] connect $output
            [$inst findITerm A] connect $net
            $inst setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
            $inst setPlacementStatus PLACED
            lappend inputs [$inst findITerm A]
            incr index
        }
        puts "enable tree $port: level $level, $index $cell over [llength $loads] loads"
        incr added $index
        set loads $inputs
        incr level
    }
    puts "enable tree $port: $added buffers in $level levels, [llength $loads] on the port's buffer"
}
