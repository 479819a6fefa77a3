Run closing_3
=============

``make signoff`` in a clean clone of commit 600342f on 12 threads (``FLOW_CORES=12``), with an
empty build folder, started at 06:39 UTC and left uninterrupted: every stage from synthesis to
GDS, then ``signoff run signoff/kersey_pbm.toml --record`` (modes func and shift, corners SS, TT
and FF, parasitics extracted by signoff), the trunk report, the worst-path reports, the
clock-wire listing, the own checks and the hand-off views. The flow inputs of commit 600342f
are those of commit 77adcc9; the commits between them change only documents and run records.
Nothing was pulled into the clone during the run, and the pending list of the commit is empty.

The run's own signoff gave SIGNOFF PASS::

    PASS  electrical   13 of 13 items passed, 270 s
    PASS  slack        36 of 36 items passed, 277 s
    PASS  clocks       13 of 13 items passed, 1110 s
    PASS  drc          3 of 3 items passed, 1133 s
    PASS  rtl          6 of 6 items passed, 1554 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS kersey_pbm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check in it passed, and the whole ``make signoff`` took 3 hours 10 minutes (11,424 s)
and exited 0. As soon as signoff had written its verdict, while the own checks were still
running, ``signoff run signoff/kersey_pbm.toml --release --out build/signoff_release -j 8`` ran
on the same database in the same clone, against the ``runs/signoff.csv`` that the run had just
recorded, and took 32.7 minutes (1,962 s)::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS kersey_pbm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not applicable: frozen (the configuration freezes nothing), antenna (the kit has no antenna
rules), rebuilt (no committed view is listed), levels (no macro is a hardened block) and faults
(no project fault is listed). This run is release 1.1.

Changes from run closing_2
--------------------------

The ECO stage has a design-rule pass ahead of hold repair, ``repair_design`` with 10% slew and
capacitance margins at SS and then at FF in func mode on the extracted parasitics, its timing
sessions count slew and capacitance misses, and a new net that incremental global routing
leaves without a guide has its driver moved aside and back for one more incremental round.
Nothing else in the flow changed.

Up to detailed placement the run repeated run ``closing_2`` exactly (the same placed database).
From the tree stage on, the databases differ in content, although the tree and global-route
stage reports equal ``closing_2``'s to 0.1 ps and the cell counts are equal. Detailed routing
then took seven iterations (13,371, 1,756, 1,104, 35, 1, 1 and 0 markers) where ``closing_2``
took eight, and the routed database read 1.4 ps less setup slack at SS and 7.7 ps more at FF before the ECO stage.
A repeat at a fixed thread count is therefore exact here only up to detailed placement.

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
     - not timed
     - not timed
     - ideal clocks
   * - global placement, spares
     - 7 min
     - 68,679
     - not timed
     - not timed
     -
   * - detailed placement, chains stitched
     - 1 min
     - 67,785
     - +78.7
     - not timed
     - placement, ideal clocks
   * - trunk, trees, repair
     - 8 min
     - 72,909
     - +9.2
     - +12.4 / +8.1
     - placement, both corners in one session
   * - global route and repair
     - 10 min
     - 72,978
     - -0.4
     - +7.9 / +6.4
     - global route, both corners in one session
   * - detailed route
     - 49 min
     - 72,978
     - +12.3
     - +22.3 / -0.0 (shift -26.3 / -1.1)
     - extracted, one corner and mode a session
   * - ECO, incremental
     - 49 min
     - 73,216
     - +12.5
     - +22.8 / +0.8 (shift +8.0 / +0.8)
     - extracted, one corner and mode a session

The routed database had 32 pins over the slew limit at SS and 42 at FF, as in ``closing_2``. The
ECO stage's design-rule pass found three nets over the limit less its 10% margin at SS, the
90-load ``u_dram/net6731``, the 81-load ``u_dram/net7463`` and the scan-input port buffer's
net ``scan_in_buffer_5_net``, and put 4 buffers on them; at FF it found none. Hold repair then
added 139 cells at FF and none at SS in func, and 92 at SS and 3 at FF in shift, and setup
repair nothing: 238 cells and 474 nets in all. Four new hold-buffer nets in ``u_tail`` were left
without a route guide by the first incremental global route, and the retry of commit 77adcc9
gave them one. The ECO stage's detailed route ended with no marker after six iterations in 24
minutes. Its timing after the route, one corner and mode a session, read no slew or capacitance
miss in either mode at SS, TT or FF, and equals signoff's figures below to 0.1 ps. Hold buffers:
3,908 at the tree stage, 66 at global routing and 234 in the ECO stage, 4,208 in all.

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
     - +12.5
     - +118.9
     - +167.6
     - +7,533.2
     - +7,640.0
     - +7,689.8
   * - Hold WNS
     - +22.8
     - +18.4
     - +0.8
     - +8.0
     - +14.5
     - +0.8

Other figures: 63,239 logic cells as signoff counts them (buffers and ties aside), 73,216
placed cells, die 43,673 um2 (aspect 1.0), utilisation 54.85%, wire 444,287 um, power 121.6 mW
at TT on ``test=workload`` (an estimate, resting on the macros' stated power and typical-only
models), IR drop 2.25% (15.7 mV) on VDD and 2.20% (15.4 mV) on VSS, slew at most 287.7 ps at SS
(``u_sched/_25762_/A1``) and 296.5 ps at FF (``u_dram/_17295_/A1``) against 320, clock slew at
most 50.7 ps at TT (``u_dram/spare_53_flop_11``, limit 60), core_clk port registers within 23.5
ps (SS) and 24.8 ps (FF) of the mean arrival, 0 of 74,283 signal nets open, no short and no
router marker. Lock (against the locked limits), design, bench, coverage (98.885% of lines,
97.101% of branches), mutants (29 of 30, 18 of 20 in control, the same three survivors), gate
simulation on both netlists, equivalence, RTL against netlist, crossings, placement, macros,
grid, routing, power, IR, DRC, LVS (metal and vias traced to the cells' pins, as the kit has no
LVS deck), corners, parasitics, slack, clocks, SDC, constrained, exceptions and goals passed.
signoff's DRC deck ran on 89 of the die's 441 windows, and 28,705 markers lay in 15 rules that
stock blocks break too. The electrical check notes that neither Liberty nor the SDC limits
fanout.

Trunk report
------------

From the final database with the flow's extracted parasitics, late arrivals with the SDC's
derates, one corner a session (``make trunk-report``, copied unchanged into
``doc/trunk_report.rst``). Insertion counts from the ``core_clk`` pin: the constraints' driving
cell ahead of the pin adds 19.9 ps at SS, which is the top's share. With it, the latest sink
would read 359.7 ps at SS.

.. list-table::
   :header-rows: 1

   * - Region
     - Sinks (SRAMs)
     - SS min / mean / max (ps)
     - FF min / mean / max (ps)
   * - tail
     - 4,339 (5)
     - 289.4 / 310.5 / 339.8
     - 197.8 / 216.9 / 242.4
   * - dram
     - 2,775 (4)
     - 290.2 / 314.6 / 337.6
     - 201.2 / 221.9 / 242.9
   * - head
     - 2,091 (5)
     - 301.7 / 318.5 / 334.1
     - 201.3 / 218.4 / 231.3
   * - sched
     - 3,070
     - 292.8 / 305.7 / 329.1
     - 194.2 / 206.3 / 228.9
   * - cfg (cfg_clk)
     - 192
     - 332.5 / 334.6 / 337.3
     - 199.3 / 201.7 / 204.2
   * - ungated
     - 9
     - 308.4 / 314.8 / 324.1
     - 197.4 / 202.4 / 210.2

Skew over the 12,284 core_clk sinks is 50.4 ps at SS and 48.7 ps at FF. The regional enables
have 652.7 (tail), 610.2 (dram), 647.4 (head) and 689.2 ps (sched) of setup slack at SS, and
826.0, 800.3, 820.6 and 840.7 ps at FF. 12,453 of 12,462 flops (99.93%) are behind a gate, the
69 spare flops among them. The report reads TRUNK PASS at both corners.

Worst paths
-----------

``make worst-paths`` took 2 minutes 26 seconds, its four sessions side by side. The ten worst
setup and hold endpoints per mode at SS and FF, and the worst of each class, are in
`closing_3_worst_paths.rst <closing_3_worst_paths.rst>`_, copied unchanged. The worst setup
endpoint at SS is an input port path, ``dram_rd_valid`` into ``u_dram/outstanding_count[6]``
(+12.5 ps), and the worst hold endpoint at FF, in both modes, an SRAM input, tail bank 0's
``wd_in[35]`` from ``u_tail/align_data[35]`` (+0.8 ps), followed by the tail pointer file's
``waddr_in[4]`` (+7.2 ps). The regional enables have 610.2 ps or more at SS, and the crossings
between core_clk and cfg_clk 739.4 ps or more at FF.

Own checks
----------

``check_floorplan.py --routed`` passed 5,159 checks, among them the SLVT share (946 of 73,216
cells, 1.29%, all clock cells). The four-state simulation passed on the RTL and on the final
netlist. The scan-shift simulation traced eight chains of 2,167, 2,167, 1,385, 1,386, 2,086,
1,535, 1,535 and 201 flops, 12,462 in all with the 69 spare flops, and shifted a pattern through
each (``PASS 8 chains, 12462 flops shifted``). ``make clock-wires`` found 25 wide-rule pieces on
M6, all three times the minimum width, none wrong-way and one shorter than 0.641 um. ``make
check-views`` passed 85 checks.

Slew miss of run closing_2, its cause
-------------------------------------

Read on run ``closing_2``'s databases of each stage and on its signoff parasitics, in one-off
OpenROAD sessions that are not kept in the repository.

``u_dram/net6731`` carries the fill register's hold select in ``pbm_dram``: the inverse of
``fill_free``, ``fill_valid & ~fill_ready``, which a ``NOR2x1`` makes from ``fill_valid``'s
inverted output and ``fill_ready`` from ``pbm_head``. It selects between holding and loading
each of the 256 data bits of ``fill_data`` and the fill register's other fields. Global
placement's timing-driven repair split the net into a tree: the ``NOR2x1`` drives 13 loads, one
of them a ``BUFx3`` (``u_dram/place6732``) that drives 23, one of them the ``BUFx10``
(``u_dram/place6731``) that drives the 90 loads of ``net6731``. Those loads lie in a box of
about 20 x 12 um, and the routed net has 48 um of M2 and 46 um of M3 with 91 V1 and 210 V2 cuts,
8.24 kOhm in all in the extraction, for 13.6 fF of wire and 39.5 fF (SS) to 66.6 fF (FF) of
pins. Every later stage kept it as it was: the placement, tree and global-route repairs found
no slew miss on it.

Slew at its worst load pin, ``u_dram/_17298_/A1``, the largest over the corners loaded:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Slew
     - Wire capacitance
   * - placement estimate, detailed placement (``3_place``)
     - 174.1 ps
     - 14.7 fF
   * - placement estimate, after the tree (``4_cts``)
     - 172.6 ps
     - 14.7 fF
   * - global-route estimate (``5_1_grt``)
     - 285.8 ps
     - 18.6 fF
   * - extracted, signoff
     - 349.2 ps (SS), 372.0 ps (FF)
     - 13.6 fF

The driver's own output slew is about 123 ps in every case, so the rise is in the wire. The
placement estimate takes a Steiner tree at the platform's mean signal-wire resistance, the
global-route estimate the router's guides at the platform's values per layer, and the extraction
the detailed route, whose 301 cuts and 94 um of M2 and M3 add up to 8.24 kOhm. The placement
estimate read half the extracted figure and the global-route estimate a fifth less, and the
flow's ``repair_design`` runs at placement, after the
tree and at global routing with no slew margin and no fanout limit, so no stage before the ECO
stage could see the miss.

The fix at the cause, for the next recovery job and not made before run ``closing_3``, is a
fanout limit on the repairs ahead of routing together with a slew margin at the global-route
repair. A margin alone would have to exceed 11% at global route to catch this net and 45% at
placement. On run ``closing_2``'s final database 50 signal nets have more than 64 loads, 244
more than 48 and 694 more than 32, the largest 90, 88 (``u_dram/net7462``), 86 and 85: a limit
of 64 touches 50 nets, one of 32 about 700. Run ``closing_3``'s final database has the same
counts, its largest net 88 loads, since the ECO stage's pass split the net of 90. The ECO
stage's design-rule pass (commit 77adcc9) guards this class on extracted wires in the meantime.

Hold margin in the ECO trial
----------------------------

The ECO stage's hold repair aims at 10 ps, but the trial of commit 77adcc9 on run ``closing_2``'s
routed database ended at +1.9 ps at FF. Read at FF in func mode, in sessions of their own
(extracted parasitics; for the repair's result, the repaired database with the changed nets
estimated, as the next pass reads it), the five worst hold endpoints after the trial moved as
follows (ps):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Routed, before
     - Repaired, before routing
     - After the ECO route
   * - ``u_tail/u_bank_0/u_macro/wd_in[35]``
     - +10.94
     - +5.05
     - +1.93
   * - ``u_dram/u_tail_pointers/u_macro/waddr_in[4]``
     - +5.99
     - +5.99
     - +5.99
   * - ``u_tail/block_queue_queue[14][1]``, SI
     - +8.70
     - +15.92
     - +7.54
   * - ``u_tail/u_bank_2/u_macro/wd_in[114]``
     - +14.10
     - +14.10
     - +8.43
   * - ``u_tail/u_bank_2/u_macro/wd_in[123]``
     - +4.25
     - +10.46
     - +8.49

The design-rule pass's two buffers (``u_dram/wire12014`` and ``u_sched/load_slew12013``) lie
on none of these paths. ``wd_in[35]`` of tail bank 0 shares its driver, an ``OA21x2`` on
``u_tail/write_data[35]``, with the same pin of bank 2, and the hold repair put a buffer
(``u_tail/u_bank_2/hold12074``) ahead of bank 2's pin. That took the driver's load from 15.8 fF
to 8.9 fF (estimated) and 8.1 fF (extracted after the reroute), and bank 0's pin lost 5.9 ps in
the repair and 3.1 ps more in the reroute, as its wire was extracted anew. Three more lost
margin between the repaired database and the routed one, as the repair's estimated nets met
their extracted wires: ``wd_in[114]`` of bank 2 by 5.7 ps, ``wd_in[123]`` by 2.0 ps and the scan
input of ``u_tail/block_queue_queue[14][1]`` by 8.4 ps. No cell changed on the path to
``waddr_in[4]``, which stood under the margin from the start: replayed at 2 threads (the same
80 insertions and 137 cells as the trial), the hold session read it at +14.5 ps at its end,
because by then the launching flop's output net ``u_dram/_01997_`` carried the placement
estimate, 10.4 fF, in place of its extracted 7.3 fF, though nothing on it had changed. Replayed
on the routed database alone, without the design-rule pass's four estimated nets, the same
repair made 112 insertions and left ``waddr_in[4]`` at +16.8 ps and ``wd_in[35]`` at +12.7 ps
in its session. The repair sessions thus judge a net that the repair has re-estimated from
placement, while the sign-off reads it extracted. A second hold round on the re-extracted
database after the ECO route would close the gap, and goes with the fanout limit to the next
recovery job.

This run's ECO stage left the same five endpoints lowest at FF (+0.8, +7.2, +7.5, +8.2 and +8.4
ps), and bank 0's ``wd_in[35]`` lost its margin in the same way: the hold repair put
``u_tail/u_bank_2/hold12061`` ahead of bank 2's pin on the shared net. The block's hold margin at
FF is therefore 0.8 ps, and a top that times the block flat may read a few ps less than the block
alone.

Against run closing_2
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - closing_2
     - closing_3
   * - Verdict
     - FAIL (electrical)
     - PASS; PASS with ``--release``
   * - Slew misses (Liberty limit)
     - 32 pins at SS, 42 at FF, up to 372.0 ps
     - 0; worst 296.5 ps at FF
   * - Setup WNS, func SS
     - +13.2 ps
     - +12.5 ps
   * - Hold WNS, FF (func and shift)
     - +6.1 ps
     - +0.8 ps
   * - Hold WNS, shift SS
     - +9.5 ps
     - +8.0 ps
   * - Latest core_clk sink, SS
     - 340.4 ps
     - 339.8 ps
   * - Skew, SS / FF
     - 50.4 / 48.0 ps
     - 50.4 / 48.7 ps
   * - Clock slew, TT
     - 49.8 ps
     - 50.7 ps
   * - DRC markers outside stock rules
     - 0
     - 0
   * - Hold buffers
     - 4,214
     - 4,208
   * - Placed cells
     - 73,218 (897 spares)
     - 73,216 (897 spares)
   * - Power, IR drop VDD / VSS
     - 121.6 mW, 2.25% / 2.20%
     - 121.6 mW, 2.25% / 2.20%
   * - Run time, make signoff
     - 2 h 57 min (10,611 s) on 12 threads
     - 3 h 10 min (11,424 s) on 12 threads, the release run beside its last half hour

.. image:: closing_3.png
   :width: 600

Not checked
-----------

The DRC deck ran on a fifth of the die's windows, as signoff samples it, and the wide-rule
listing covers the clock nets' M6 pieces on the whole die. Power and IR drop are estimates. The
block was not timed inside a top.
