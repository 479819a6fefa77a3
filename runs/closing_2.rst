Run closing_2
=============

``make signoff`` in a clean clone of commit 5669618 on 12 threads (``FLOW_CORES=12``), started
at 02:28 UTC and left uninterrupted: every stage from synthesis to GDS, then ``signoff run
signoff/kersey_pbm.toml --record`` (modes func and shift, corners SS, TT and FF, parasitics
extracted by signoff), the trunk report, the worst-path reports, the clock-wire listing, the
own checks and the hand-off views. Nothing was pulled into the clone during the run. The pending
list of the commit is empty.

The run's own signoff gave SIGNOFF FAIL: 27 checks passed, electrical failed, and frozen,
antenna, rebuilt, levels, faults and record were not applicable (record because it was written,
with ``--record``, rather than compared)::

    FAIL  electrical   7 of 13 items passed, 255 s
            fail slew/func/SS: 32 pins over; worst u_dram/_17298_/A1 0.3492 ns (at most 0.32), u_dram/_17297_/B 0.3492 ns (at most 0.32)
            fail slew/func/FF: 42 pins over; worst u_dram/_17298_/A1 0.372 ns (at most 0.32), u_dram/_17297_/B 0.3719 ns (at most 0.32)
    PASS  drc          3 of 3 items passed, 1234 s
    PASS  clocks       13 of 13 items passed, 1217 s
    SIGNOFF FAIL kersey_pbm (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The block is therefore not signed off, and ``signoff run --release`` was not run. DRC passed:
M6.W.3 is gone, and ``make clock-wires`` on the final database found 25 wide-rule pieces on M6,
every one three times the minimum width, none wrong-way and one shorter than 0.641 um. The
electrical miss, its cause and the fix are described below. The whole ``make signoff`` took
2 hours 57 minutes (10,611 s) and exited non-zero, because its own signoff failed. Every own
check in it passed.

Changes from run closing
------------------------

The upper clock nets' non-default rule is three times the minimum width on M6, in place of
twice. The kit forbids an even multiple of M6's width on any M6 piece shorter than 0.64 um
(M6.W.3), and ``make clock-wires`` found five such pieces of double width on run ``closing``'s
final database, one of them where signoff's deck had put the two markers of that run, at
(168.892, 50.736) to (169.100, 50.800). The deck samples the die, so the other four lay in
windows that it did not run. Three times the width is an odd multiple, which the rule allows at
any length. The wider wire needs no more tracks than the double one, because the spacing stays
at twice the minimum.

Spare cells are placed after global placement, 69 groups of 13 cells (specification, Spare
cells). The final stage no longer reports timing with both corners loaded: the worst-path
reports time the final database one mode and one corner a session. The invariants behind the
surviving mutants are checked by ``make check-invariants`` in CI, outside the sign-off bench.

A trial of commit 98f83a5, whose flow differs from this run's only in the spare ties' net names,
ran through detailed routing at the same thread count and was stopped as its ECO stage began,
because its bench bound the invariant checks into the design, which signoff's design check
rejects (``bench/inside``). Its tree stage and global route
judged the new rule before this run: no global-route overflow, setup -0.4 ps and hold +6.4 ps
at global route with both corners loaded, and after detailed routing (0 router markers) 25 wide
pieces on M6, all three times the minimum width, none wrong-way, one shorter than 0.641 um.
A scan-shift and a four-state simulation of a netlist written from its routed database found the
spare ties' nets named like their cells, which is not legal Verilog, and this run's commit names
them apart. With the nets renamed in a copy of that netlist, both simulations passed.

The rule was judged on this run's global-route database against run ``closing``'s, with the same
estimate on both (``flow/scripts/trunk_report.tcl`` with placement parasitics, and the maximum
clock slew over the register clock pins at TT with global-route parasitics, from a one-off
OpenSTA session that is not kept in the repository). The estimate reads about 30 ps above the extracted figures for insertion: run
``closing``'s latest sink read 372.1 ps here and 339.8 ps after extraction, and its slew 60.9
ps here at the pin where sign-off later read less than its maximum of 57.3 ps.

.. list-table::
   :header-rows: 1

   * - Global route, estimate
     - closing
     - closing_2
   * - Latest core_clk sink, SS
     - 372.1 ps (tail)
     - 361.0 ps (tail)
   * - Region maxima tail / dram / head / sched, SS
     - 372.1 / 353.1 / 344.1 / 346.7 ps
     - 361.0 / 352.3 / 341.7 / 356.2 ps
   * - Skew over core_clk sinks, SS
     - 53.5 ps
     - 53.4 ps
   * - Clock slew at TT, maximum
     - 60.9 ps (``u_clocking/enable_head``)
     - 60.1 ps (``u_clocking/enable_head``)
   * - core_clk sinks
     - 12,215
     - 12,284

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
     - 3 min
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
     - 2 min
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
     - 40 min
     - 72,978
     - +13.7
     - +23.9 / -0.1 (shift -27.2 / -0.6)
     - extracted, one corner and mode a session
   * - ECO, incremental
     - 40 min
     - 73,218
     - +13.2
     - +23.5 / +6.1 (shift +9.5 / +6.1)
     - extracted, one corner and mode a session

Detailed routing ended with no marker after eight iterations (13,349, 1,865, 1,065, 53, 10, 4,
4, 0). The ECO stage repaired hold at FF and SS in func, at SS and FF in shift, and setup at SS
in func, adding 137, 0, 97 and 6 hold buffers and nothing for setup, and its detailed route
ended with no marker after 23 minutes. Hold buffers: 3,908 at the tree stage, 66 at global
routing and 240 in the ECO stage, 4,214 in all, against 4,433 in run ``closing``. The flow's
timing in the ECO stage and the worst-path reports, one corner and one mode a session, equal
signoff's to 0.1 ps.

Electrical miss
---------------

The worst pins are loads of ``u_dram/net6731``, which a ``BUFx10`` that the placement stage's
repair inserted drives to 90 loads in the south-east of the die. They see 349 ps at SS and 372
ps at FF once the routed wires are extracted, against the Liberty limit of 320 ps. The flow
repairs slew only on estimated parasitics, up to global routing, and the ECO stage repaired
timing alone, so nothing checked slew on the extracted wires before signoff. Run ``closing``
had no slew miss. The ECO stage's timing sessions read
the same 32 pins at SS and 42 at FF as signoff did, once a count of slew and capacitance misses
was added to them.

The fix (commit 77adcc9) adds a design-rule pass to the ECO stage, ahead of hold repair:
``repair_design`` with 10% slew and capacitance margins, at SS and then at FF in func mode, on
the extracted parasitics. A first trial of it on this run's routed database (8 threads,
outside a whole run) stopped on four new hold-buffer nets that incremental global routing left
without a guide, so the same commit moves their drivers aside and back for one more
incremental round. The second trial added 2 buffers on 2 nets at SS and none at FF, then 137,
0, 97 and 5 hold buffers, routed with no marker, and its timing sessions read no slew or
capacitance miss in either mode at SS, TT or FF, with setup +14.0 ps at SS and hold +1.9 ps at
FF (func and shift) and +9.7 ps in shift at SS. On that trial database, after the final stage,
``signoff run --only electrical,slack`` passed both checks (13 of 13 and 36 of 36 items), and
the rest of signoff was not run on it. The fix needs a new uninterrupted run, which has not been made.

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
     - +13.2
     - +111.0
     - +158.8
     - +7,534.0
     - +7,631.9
     - +7,681.5
   * - Hold WNS
     - +23.5
     - +18.3
     - +6.1
     - +9.5
     - +15.5
     - +6.1

Other figures: 63,239 logic cells as signoff counts them (buffers and ties aside), 73,218
placed cells, die 43,673 um2 (aspect 1.0), wire 444,379 um, power 121.6 mW at TT on
``test=workload`` (an estimate, resting on the macros' stated power and typical-only models), IR
drop 2.25% on VDD and 2.20% on VSS, clock slew at most 49.8 ps at TT (``u_dram/spare_53_flop_11``,
limit 60), core_clk port registers within 22.8 ps (SS) and 23.9 ps (FF) of the mean arrival, 0
of 74,285 signal nets open, no short and no router marker. Lock (against the locked limits),
design, bench, coverage (98.885% of lines, 97.101% of branches), mutants (29 of 30, 18 of 20 in
control, the same three survivors), gate simulation on both netlists, equivalence, RTL against
netlist, crossings, placement, macros, grid, routing, power, IR, DRC, LVS (metal and vias traced
to the cells' pins, as the kit has no LVS deck), corners, parasitics, slack, clocks, SDC,
constrained, exceptions and goals passed. signoff's DRC deck ran on 89 of the die's 441 windows,
and 28,702 markers lay in 15 rules that stock blocks break too.

Trunk report
------------

From the final database with the flow's extracted parasitics, late arrivals with the SDC's
derates, one corner a session (``make trunk-report``, copied unchanged into
``doc/trunk_report.rst``). Insertion counts from the ``core_clk`` pin: the constraints' driving
cell ahead of the pin adds 20.0 ps at SS, which belongs to the top's clock driver. With it, the
latest sink would read 360.4 ps at SS.

.. list-table::
   :header-rows: 1

   * - Region
     - Sinks (SRAMs)
     - SS min / mean / max (ps)
     - FF min / mean / max (ps)
   * - tail
     - 4,339 (5)
     - 290.0 / 310.6 / 340.4
     - 198.3 / 217.0 / 242.9
   * - dram
     - 2,775 (4)
     - 290.5 / 314.3 / 337.1
     - 201.5 / 221.6 / 242.1
   * - head
     - 2,091 (5)
     - 302.5 / 318.9 / 334.4
     - 201.5 / 218.7 / 231.5
   * - sched
     - 3,070
     - 293.5 / 306.2 / 329.4
     - 195.0 / 206.8 / 229.2
   * - cfg (cfg_clk)
     - 192
     - 332.5 / 334.6 / 337.1
     - 199.3 / 201.7 / 204.0
   * - ungated
     - 9
     - 308.9 / 315.3 / 324.5
     - 197.7 / 202.8 / 210.5

Skew over the 12,284 core_clk sinks is 50.4 ps at SS and 48.0 ps at FF. The regional enables
have 656.0 (tail), 611.5 (dram), 647.5 (head) and 690.0 ps (sched) of setup slack at SS, and
827.6, 800.8, 820.6 and 841.3 ps at FF. 12,453 of 12,462 flops (99.93%) are behind a gate, the
69 spare flops among them. The report reads TRUNK PASS at both corners. The sinks include the
spare flops, 69 more than in run ``closing``.

Worst paths
-----------

``make worst-paths`` took 2 minutes 23 seconds, its four sessions side by side. The ten worst
setup and hold endpoints per mode at SS and FF, and the worst of each class, are in
`closing_2_worst_paths.rst <closing_2_worst_paths.rst>`_, copied unchanged. The worst setup
endpoint at SS is an input port path, ``dram_rd_valid`` into ``u_dram/outstanding_count[6]``
(+13.2 ps), and the worst hold endpoint at FF an SRAM input, the tail pointer file's write address
from ``u_dram/tail_write_queue[4]`` (+6.1 ps). The regional enables have 611.5 ps or more at SS,
and the crossings between core_clk and cfg_clk 739.5 ps or more at FF.

Own checks
----------

``check_floorplan.py --routed`` passed 5,159 checks. The four-state simulation passed on the RTL
and on the final netlist. The scan-shift simulation traced eight chains of 2,167, 2,167, 1,385,
1,386, 2,086, 1,535, 1,535 and 201 flops, 12,462 in all with the 69 spare flops, and shifted a
pattern through each (``PASS 8 chains, 12462 flops shifted``). ``make check-views`` passed 85 checks.

Against run closing
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - closing
     - closing_2
   * - Verdict
     - FAIL (OPEN on pending rows alone)
     - FAIL (electrical)
   * - DRC markers outside stock rules
     - 2 (M6.W.3)
     - 0
   * - Wide-rule pieces on M6, shorter than 0.641 um
     - 5 of 30, twice the width
     - 1 of 25, three times the width
   * - Setup WNS, func SS
     - +11.3 ps
     - +13.2 ps
   * - Hold WNS, worst
     - +8.1 ps (shift SS)
     - +6.1 ps (FF, both modes)
   * - Latest core_clk sink, SS
     - 339.8 ps
     - 340.4 ps
   * - Skew, SS / FF
     - 49.4 / 46.9 ps
     - 50.4 / 48.0 ps
   * - Clock slew, TT
     - 57.3 ps
     - 49.8 ps
   * - Slew misses (Liberty limit)
     - 0
     - 32 pins at SS, 42 at FF
   * - Hold buffers
     - 4,433
     - 4,214
   * - Placed cells
     - 72,649
     - 73,218 (897 spares)
   * - Power, IR drop VDD / VSS
     - 121.7 mW, 2.25% / 2.20%
     - 121.6 mW, 2.25% / 2.20%
   * - Run time, make signoff
     - 3 h 12 min on 15 threads
     - 2 hours 57 minutes (10,611 s) on 12 threads

.. image:: closing_2.png
   :width: 600

Not checked
-----------

The DRC deck ran on a fifth of the die's windows, as signoff samples it, and the wide-rule
listing covers the clock nets' M6 pieces on the whole die. Power and IR drop are estimates.
The ECO stage's design-rule pass has been run only on this run's routed database, outside a
whole run.
