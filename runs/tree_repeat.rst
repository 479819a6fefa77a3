Trial tree_repeat
=================

The tree stage (``flow/scripts/cts.tcl``) was run eight times from one placed database, the
``3_place.odb`` of release 1.1's rebuild in trial eco1_trial, each time in a fresh build folder
that held only that database, through the ``run`` target of the flow Makefile at one thread
(``FLOW_CORES=1``). Four runs used the stage as committed and four used the change below. Two
runs went side by side at a time, beside a 12-thread flow run on the same machine. Each
database was written out as DEF and compared with ``cmp``.

Cause
-----

The stage ends with ``detailed_placement`` and ``optimize_mirroring``. The second command sorts
the signal nets by half-perimeter wire length and collects the cells with a pin on the edge of
a net's box as candidates, in that order. It then mirrors each candidate in turn where that
does not lengthen its nets. Each mirror changes the boxes against which later candidates are
judged, so the order decides some of the choices. The nets are taken from a hash map keyed
by their addresses in memory, and the sort compares length alone and is not stable, so nets
of equal length keep the order of their heap addresses, which changes from run to run. OpenROAD
fixed this in the pull request "dpl: make optimize_mirroring deterministic"
(The-OpenROAD-Project/OpenROAD #10573), which breaks the tie by net id. The installed
OpenROAD (26Q2) does not have the fix, since the sort in its compiled ``optimize_mirroring``
reads no net id. OpenROAD can't be rebuilt here, so the fix is in the stage script.

The command was also run alone nine times on the stage's final database with every cell set
back to its row's orientation, with strings of up to 5 MB allocated ahead of ``read_db``. It
mirrored the same 31,760 cells every time. The order thus appears to change only with the
memory layout that a whole stage run builds up, and a test of the command alone does not
show it.

The change
----------

``optimize_mirroring`` is replaced by a pass in the script. It takes every placed core cell
that is not fixed in order of name, mirrors it about its vertical axis, and keeps the mirror
only when the summed box length of its signal nets becomes shorter. Nets of over 100 pins are
left out, as the command leaves them out. The pass reads nothing but names, orientations and
pin positions, so the same database gives the same result. It logs one line::

    mirrored 29656 cells, net length 372501.1 um before and 365558.8 um after

The pass took 19 s on the stage's database at one thread.

The change to the stage, which waits for the next implementation of the block, is::

    --- a/flow/scripts/cts.tcl
    +++ b/flow/scripts/cts.tcl
    @@ -471,7 +471,49 @@
     repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_last_gasp
     repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
     detailed_placement
    -optimize_mirroring
    +
    +# Cells are mirrored in name order, each where that shortens the nets on its
    +# pins, in place of optimize_mirroring. That command takes nets of equal
    +# length in heap address order, so a few of its choices change from run to
    +# run. Nets of over 100 pins are left out, as the command does.
    +proc net_length {nets} {
    +    set length 0
    +    foreach net $nets {
    +        set box [$net getTermBBox]
    +        incr length [expr {[$box dx] + [$box dy]}]
    +    }
    +    return $length
    +}
    +
    +set signal_nets {}
    +foreach net [$block getNets] {
    +    if {![$net isSpecial]} { lappend signal_nets $net }
    +}
    +set before [net_length $signal_nets]
    +set cells {}
    +foreach inst [$block getInsts] {
    +    if {[$inst isCore] && ![$inst isFixed]} { lappend cells [list [$inst getName] $inst] }
    +}
    +set flipped {R0 MY MY R0 MX R180 R180 MX}
    +set mirrored 0
    +foreach item [lsort -index 0 $cells] {
    +    set inst [lindex $item 1]
    +    set nets {}
    +    foreach iterm [$inst getITerms] {
    +        set net [$iterm getNet]
    +        if {$net ne "NULL" && ![$net isSpecial] && [$net getITermCount] <= 100} { lappend nets $net }
    +    }
    +    set length [net_length $nets]
    +    set orient [$inst getOrient]
    +    $inst setLocationOrient [dict get $flipped $orient]
    +    if {[net_length $nets] < $length} {
    +        incr mirrored
    +    } else {
    +        $inst setLocationOrient $orient
    +    }
    +}
    +puts [format "mirrored %d cells, net length %.1f um before and %.1f um after" $mirrored \
    +    [expr {$before / double($unit)}] [expr {[net_length $signal_nets] / double($unit)}]]
     check_placement -verbose

     # The trunk, its branches and every tree net above the leaves take three

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Stage script
     - Time (s)
     - Cells mirrored
     - HPWL after (um)
     - ``4_cts`` DEF
   * - 1, 2 (side by side)
     - as committed
     - 921, 929
     - 31,761
     - 365,488.2
     - equal to each other
   * - 3, 4 (side by side)
     - as committed
     - 972, 965
     - 31,759
     - 365,487.8
     - equal to each other, two cells differ from runs 1 and 2
   * - 5, 6 (side by side)
     - changed
     - 852, 857
     - 29,656
     - 365,558.8
     - equal
   * - 7, 8 (8 started 300 s after 7)
     - changed
     - 960, 930
     - 29,656
     - 365,558.8
     - equal to runs 5 and 6

Every ``4_1_tree`` DEF, written before the last legalization, is equal to every other, with the
change or without it. Runs 3 and 4 differ from runs 1 and 2 in the orientation of
``hold11259`` and ``u_tail/block_last[33][7]`` (``FS`` against ``S``), the cells named in
trial eco1_trial, section The rebuild of release 1.1. The two runs of that trial mirrored
31,760 and 31,761 cells, the second equal to runs 1 and 2, so the committed stage has given
three results from one database. The changed stage gave the same DEF, log and reports in all
four runs. Run times range from 852 s to 972 s with the load on the machine, and the 19 s of
the pass cannot be told apart in them.

Cost
----

The pass mirrors 2,105 fewer cells than the command, and 7,881 cells end in the other
orientation. Positions are unchanged. The wire length after mirroring is 70.6 um (0.02%)
longer. The stage's closing figures (run 1 against run 5) move by about 1 ps either way:

.. list-table::
   :header-rows: 1

   * - Figure at the end of the stage
     - as committed
     - changed
   * - Setup WNS SS / FF (ps)
     - +9.2 / +202.5
     - +10.8 / +203.6
   * - Hold WNS SS / FF (ps)
     - +12.4 / +8.1
     - +12.7 / +7.8
   * - Setup TNS, hold TNS (ps)
     - 0, 0
     - 0, 0
   * - Setup skew core_clk / cfg_clk (ps)
     - 234.93 / 39.51
     - 234.82 / 39.85

Runs 3 and 4 have the same figures as run 1, so the two cells that vary move none of them.

Not checked
-----------

- The stages after the tree stage (routing, the ECO stage and signoff) were not run with the
  change, so its effect on the routed design and on the signoff figures is not known.
- ``flow/scripts/place.tcl`` also ends with ``optimize_mirroring``, so the placement stage
  can vary in the same way. Its repeatability was not tested and the script was not changed.
- Runs were made at one thread only. The change was not tried at 12 threads.
- Once an OpenROAD with the fix is installed, the stage can go back to the command. Its
  order is by net length and net id, not by cell name, so its result will not match this
  pass's.
