Closing run
===========

``make signoff`` in a clean clone of commit a801598 on 15 threads, from synthesis to GDS, then
``signoff run signoff/kersey_pbm.toml --record`` (modes func and shift, corners SS, TT and FF,
parasitics extracted by signoff), the trunk report, the own checks and the hand-off views. While
detailed routing ran, the ECO stage's fix of commit 2b0807a was pulled into the clone, ahead of
that stage, because the committed ECO stage left 20 nets of its shift-mode hold buffers without a
route guide. The run is therefore one clean-clone run with one fix pulled in before the stage
that it touches, not an uninterrupted run of one commit. It reached GDS 2 hours after it started
(commit 2b0807a for the ECO stage on).

The run's own signoff verdict was SIGNOFF FAIL, for two reasons. The pending list of the run's
commit still held the rows of run ``first_pass`` (hold in both modes, clock slew, record, trunk
insertion and skew), and signoff fails a pending row under which nothing fails: slack, clocks
and record failed only for that. DRC found two markers of rule M6.W.3. signoff was then run again
on the same database, unchanged, from a clone of commit 75d30b7, whose pending list holds only
the M6.W.3 row, with ``--record``, which wrote ``runs/signoff.csv``. Its verdict was SIGNOFF
OPEN, 26 checks passed, DRC open on its pending row, and lock, frozen, antenna, rebuilt, levels,
faults and record not applicable (the clone had no locked limits beside it to compare, and the record was
written rather than compared)::

    SIGNOFF OPEN kersey_pbm (not signed off): 26 passed; open: drc; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The whole ``make signoff`` took 3 hours 12 minutes and exited non-zero, because its own signoff
failed.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Cells
     - Setup WNS SS (ps)
     - Hold WNS SS / FF (ps)
     - Parasitics
   * - synthesis
     - 4 min
     - 69,047
     - +167.2
     - not timed
     - ideal clocks
   * - detailed placement, chains stitched
     - 2 min
     - 66,889
     - not timed
     - not timed
     -
   * - trunk, trees, repair
     - 9 min
     - 72,323
     - +3.6
     - +10.4 / +7.4
     - placement
   * - global route and repair
     - 10 min
     - 72,387
     - -1.9
     - +7.3 / +7.2
     - global route
   * - detailed route
     - 42 min
     - 72,387
     - +31.1
     - +12.7 / +1.7 (shift -26.3 / -2.9)
     - extracted, one corner and mode a session
   * - ECO, incremental
     - 39 min
     - 72,649
     - +11.3
     - +11.8 / +8.3 (shift +8.1 / +8.3)
     - extracted, one corner and mode a session

Detailed routing ended with no marker after six iterations (19,840, 2,411, 1,266, 46, 0). The
ECO stage repaired hold at FF and SS in func, at SS and FF in shift, and setup at SS in func
(nothing to do), adding 166, 0, 93 and 3 hold buffers. It rerouted their nets only, and the
detailed router, which still sweeps the whole die in its first two iterations, ended with no
marker after 22 minutes. The flow's timing in the ECO stage, one corner and one mode a session,
equals signoff's to 0.1 ps in every mode and corner.

Hold buffers: 4,107 at the tree stage, 64 at global routing and 262 in the ECO stage, 4,433 in
all (5.8% of the cells), against 7,798 in run ``first_pass``. Most of the tree stage's go on
shift paths into SI, which the flow times with ``scan_en`` free; the chains now follow the
clock leaves, so consecutive flops of a chain share a leaf. The shift-mode misses that the ECO
stage repaired were AXI inputs into ``u_cfg`` (``write_word``), whose registers arrive about 26
ps after the mean scan_clk arrival that the shift constraints time every port against.

The outline comes from 52% utilisation at the floorplan: the core is 204.660 um square in a
2.16 um margin, one site narrower than in run ``first_pass``, because the cells of the S5 fix
changed the area. The die is 208.980 um square, 43,672.6 um2, inside the specification's
43,600 to 43,700 um2.

Signoff
-------

Worst slack by mode and corner, as signoff read it on the routed database with its own
extraction (ps):

.. list-table::
   :header-rows: 1

   * - Figure
     - func SS
     - func TT
     - func FF
     - shift SS
     - shift TT
     - shift FF
   * - Setup WNS
     - +11.3
     - +134.9
     - +185.5
     - +7,532.2
     - +7,656.8
     - +7,708.0
   * - Hold WNS
     - +11.8
     - +13.8
     - +8.3
     - +8.1
     - +12.5
     - +8.3

The failures of the run's own signoff, as signoff printed them::

    fail pending/hold/func/FF: nothing fails under the pending row kersey_pbm:slack:hold/func/FF: remove the row
    fail pending/hold/shift/*: nothing fails under the pending row kersey_pbm:slack:hold/shift/*: remove the row
    fail pending/slew/*: nothing fails under the pending row kersey_pbm:clocks:slew/*: remove the row
    fail rule/M6.W.3: 2 of 'M6 vertical width may not be an even integer multiple of its minimum width' at (168.89, 50.77) in kersey_pbm, (169.10, 50.77) in kersey_pbm; stock blocks have none
    fail pending/*: nothing fails under the pending row kersey_pbm:record: remove the row

The M6.W.3 markers come from the non-default rule on the upper clock nets: twice the minimum
width is an even multiple, which the kit forbids on vertical M6, and the router made short
vertical M6 jogs on two of those nets. The deck ran on 89 of the die's 441 windows, so the whole
die may hold more. The rule needs a width that is not an even multiple of the minimum (three
times, or the rule kept off vertical M6); that fix needs a new run and is open.

Other figures: 63,239 cells as signoff counts them (buffers and ties aside), die 43,673 um2
(aspect 1.0), wire 443,400 um, power 121.7 mW at TT on ``test=workload`` (an estimate, resting
on the macros' stated power and typical-only models), IR drop 2.25% on VDD and 2.20% on VSS,
clock slew at most 57.3 ps at TT (``u_tail/free_map[93]``, limit 60), port registers within
18.4 ps (SS) and 21.2 ps (FF) of the mean core_clk arrival, 0 of 74,475 signal nets open, no
short and no router marker. Coverage (98.885% of lines, 97.101% of branches), mutants (29 of
30, 18 of 20 in control, three survivors argued equivalent in the test plan), gate simulation
on both netlists, equivalence, crossings, electrical, grid, power, IR, LVS (metal and vias
traced to the cells' pins, as the kit has no LVS deck) and the goals passed. signoff's DRC deck
ran on 89 of 441 windows, and 28,511 markers lay in 14 rules that stock blocks break too.

Trunk report
------------

From the final database with the flow's extracted parasitics, late arrivals with the SDC's
derates, one corner a session (``make trunk-report``). Insertion counts from the ``core_clk``
pin: the constraints' driving cell ahead of the pin adds 20.1 ps at SS and 10.0 ps at FF, which
belong to the top's clock driver. With them, the latest sink would read 359.9 ps at SS.

.. list-table::
   :header-rows: 1

   * - Region
     - Sinks (SRAMs)
     - SS min / mean / max (ps)
     - FF min / mean / max (ps)
   * - tail
     - 4,316 (5)
     - 290.5 / 311.2 / 339.8
     - 196.8 / 215.4 / 239.2
   * - dram
     - 2,757 (4)
     - 296.5 / 317.0 / 331.7
     - 205.0 / 222.3 / 237.2
   * - head
     - 2,077 (5)
     - 295.1 / 312.3 / 324.8
     - 202.6 / 212.9 / 223.7
   * - sched
     - 3,056
     - 295.9 / 305.7 / 317.4
     - 198.0 / 205.5 / 218.7
   * - cfg (cfg_clk)
     - 192
     - 332.2 / 334.4 / 338.7
     - 199.0 / 201.5 / 205.6
   * - ungated
     - 9
     - 302.4 / 308.7 / 318.5
     - 192.3 / 197.4 / 205.8

Skew over the 12,215 core_clk sinks is 49.4 ps at SS and 46.9 ps at FF. The regional enables
have 629.0 (tail), 617.4 (dram), 646.6 (head) and 694.3 ps (sched) of setup slack at SS, and
818.8, 804.2, 818.9 and 844.1 ps at FF. 12,384 of 12,393 flops (99.93%) are behind a gate. The
gates' clock pins see 139.6 (dram) to 159.4 ps (sched) at SS, against the plan's 150 ps, and
the report reads TRUNK PASS at both corners.

Stage arrivals at SS, tail region, the latest (mean over its sinks, ps)::

    AO22x2 u_cell                          4316     30.4     30.4
    BUFx16f trunk_root                     4316     52.3     21.9
    BUFx2 trunk_tail_delay_fine_0          4316    104.4     52.2
    BUFx2 trunk_tail_delay_fine_1          4316    126.0     21.6
    BUFx16f trunk_tail                     4316    146.7     20.6
    gate ICGx4                             4316    173.5     26.9
    tree level 1                           4316    196.2     22.7
    tree level 2                           4316    236.4     40.1
    tree level 3                           4316    264.7     28.3
    tree level 4                           4316    298.7     34.0
    tree level 5                           1608    313.3     14.6
    sink clock pin                         4316    311.2     -2.1

Picture of the placed flops by region (tail red, dram yellow, head blue, sched green, cfg
violet):

.. image:: closing_regions.png
   :width: 400

Worst endpoints
---------------

signoff's own reports (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``) give the worst paths
of each path group. The worst of each mode and corner, with its class:

.. list-table::
   :header-rows: 1

   * - Check
     - Slack (ps)
     - Class
     - Path
   * - setup, func SS
     - +11.3
     - input port
     - ``dram_rd_valid`` to ``u_dram/outstanding_count[6]``
   * - setup, func FF
     - +185.5
     - input port
     - ``dram_wr_ready`` to ``u_dram/dram_wr_data[172]``
   * - hold, func SS
     - +11.8
     - input port, scan input
     - ``scan_in[6]`` to ``u_sched/window_valid[95]`` (SI)
   * - hold, func FF
     - +8.3
     - SRAM input
     - ``u_tail/align_data[218]`` to ``u_tail/u_bank_1/u_macro``
   * - setup, shift SS
     - +7,532.2
     - input port
     - ``dram_rd_valid`` to ``u_dram/outstanding_count[6]``
   * - hold, shift SS
     - +8.1
     - input port
     - ``axi_wdata[17]`` to ``u_cfg/write_data[17]``
   * - hold, shift FF
     - +8.3
     - SRAM input
     - ``u_tail/align_data[218]`` to ``u_tail/u_bank_1/u_macro``

The south edge's read-valid input has 590 ps outside and reaches the outstanding-read counter
through its skid register's select, which is the worst setup path. Hold binds on ports whose
outside delay is 0 against the mean arrival (dq and scan inputs, AXI in shift mode) and on the
SRAM data inputs, which the ECO stage repaired to the 10 ps margin less about 2 ps that routing
the new buffers added. No regional enable or core_clk to cfg_clk crossing is among the worst:
the enables have over 600 ps of slack. The ten worst endpoints of each mode and corner by class
(``make worst-paths``) were started on the final database beside the run and stopped
unfinished after 40 minutes on one thread each, to leave the cores to signoff, so they are not
given here.

Own checks
----------

``scripts/check_floorplan.py`` with ``--routed`` passed 5,159 checks: outline, macros, pins,
the eight chains, no signal wire on a reserved M7 track, and 1,041 SLVT cells of 72,649
(1.433%), all of them clock cells. ``scripts/four_state_sim.py`` passed on the RTL and on the
final netlist, every control output known in all 400 cycles. ``scripts/scan_shift_sim.py``
shifted a pattern through all eight chains of the final netlist, 12,393 flops (2,155, 2,156,
1,376, 1,377, 2,072, 1,528, 1,528 and 201). The trunk report read TRUNK PASS at SS and FF.
``make check-views`` built the hand-off views from the final database (GDS, LEF, netlist, SPEF,
late and early Liberty at SS and FF, one SDC per mode) and passed 85 checks.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - first_pass
     - closing
   * - Setup WNS, func SS (ps)
     - +8.1
     - +11.3
   * - Hold WNS, func SS / FF (ps)
     - +24.1 / -0.3
     - +11.8 / +8.3
   * - Hold WNS, shift SS / FF (ps)
     - -55.9 / -17.6
     - +8.1 / +8.3
   * - Latest core_clk sink, SS (ps)
     - 423.0 (with the 17.6 ps at the pin)
     - 339.8 from the pin (359.9 with the 20.1 ps at the pin)
   * - Skew over core_clk sinks, SS / FF (ps)
     - 111.3 / 85.3
     - 49.4 / 46.9
   * - Gate clock pins, SS (ps)
     - 193 to 220
     - 140 to 159
   * - Clock slew at TT
     - 95 ps on one flop
     - within 60 ps
   * - Hold buffers
     - 7,798
     - 4,433
   * - Cells after the ECO stage
     - 75,871
     - 72,649
   * - Router markers after the ECO stage
     - 31,162 (patches dropped)
     - 0
   * - DRC
     - 49,226 markers with the patches dropped
     - 2 markers of M6.W.3 in 89 windows

.. image:: closing.png
   :width: 500
