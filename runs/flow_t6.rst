Trial t6: release 2.0's flow through the ECO stage
==================================================

Trial t6 ran the flow of commit 119ed12 with ``EARLY_SINKS=0`` (the setting that commit
3ce755c later made the default) from the placed database of trial t4, which commit 33ba819's
placement stage had built, on 8 threads in a build folder of its own, beside other runs and a
CI run on the machine. It is the first run of release 2.0's flow past global routing. It is
not a ``make signoff``: signoff was not run on it, and it started from a copied placement, so
its stage sums prove nothing about repeatability.

Stages
------

The stage reports time SS and FF in one session on estimated wires up to global routing. The
ECO stage times one mode and one corner a session on extracted wires with the hand-off
constraints, as signoff does.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup WNS at SS
     - Hold WNS at FF
     - Hold buffers
     - Time
   * - Placement (t4)
     - 69,314
     - +4.6 ps
     - not timed
     - 0
     - 128 s
   * - Tree
     - 71,363
     - +4.1 ps
     - +4.1 ps
     - 1,079
     - 473 s
   * - Global route
     - 71,427
     - -2.4 ps (TNS -9.0 ps)
     - +3.1 ps
     - 1,121
     - 726 s
   * - Detailed route, extracted (ECO stage, before)
     - 71,427
     - +4.2 ps
     - -2.7 ps (func), -16.7 ps (shift)
     - 1,121
     - 3,662 s

Global routing ended with no overflow, and detailed routing with no marker after its
stubborn-tile iterations. On the extracted wires of the routed database no mode and corner
had a slew or capacitance miss, and the ECO stage's design passes, both modes at SS and FF,
found nothing to fix::

    func   slow     design added 0 resized 0 removed 0 nets 0
    func   fast     design added 0 resized 0 removed 0 nets 0
    shift  slow     design added 0 resized 0 removed 0 nets 0
    shift  fast     design added 0 resized 0 removed 0 nets 0
    func   fast     hold   added 321 resized 0 removed 0 nets 642
    func   slow     hold   added 0 resized 0 removed 0 nets 0
    shift  slow     hold   added 53 resized 0 removed 0 nets 106
    shift  fast     hold   added 0 resized 0 removed 0 nets 0
    func   slow     setup  added 0 resized 0 removed 0 nets 0

After the first round's route, the stage extracted the result again and timed it. No mode and
corner had a slew or capacitance miss, and hold at FF was under the 5 ps floor in both modes,
so a second round began (``reports/5_3_eco_rounds.txt``)::

    round mode corner setup_wns_ps hold_wns_ps slew_violations capacitance_violations
    1 func fast 188.9 3.6 0 0
    1 func slow 5.4 25.1 0 0
    1 func typical 123.4 14.7 0 0
    1 shift fast 7701.7 3.6 0 0
    1 shift slow 7525.2 23.4 0 0
    1 shift typical 7640.7 14.7 0 0

The first round took 3,141 s, most of it the incremental detailed route. The second repaired
hold at FF in both modes with 10 buffers (9 in func, 1 in shift), routed them, and took 2,000
s. After it nothing was under the floor, and the stage ended
(``reports/5_3_eco_timing.txt``, one mode and corner a session, extracted wires)::

    mode   corner     setup_before    setup_after    hold_before     hold_after
    func   slow                4.2            5.4            8.5           25.1
    func   typical           124.2          123.4            4.1           14.7
    func   fast              188.8          188.9           -2.7           10.1
    shift  slow             7525.6         7525.2          -43.0           23.4
    shift  typical          7645.8         7640.7          -26.5           14.7
    shift  fast             7710.3         7701.7          -16.7           10.1

The ECO stage's database holds 71,811 cells (10,208.3 um2, 53.99% with the macros) and 1,505
hold buffers: 1,121 from the tree stage and global routing, 374 from the first round and 10
from the second. Hold is at least +10.1 ps in both modes at SS, TT and FF and setup +5.4 ps at
SS, on the ECO stage's own sessions.

Shift mode at SS read -43.0 ps of hold on 58 endpoints before the ECO stage. The tree and
global-route repairs time func mode alone, and in shift mode the ``axi_`` inputs are timed
against the block's mean scan_clk arrival rather than against cfg_clk (trial ``hold_causes``,
Shift mode at FF), so those paths reach the ECO stage unrepaired, which then added 53 buffers
for them.

Against release 1.2's base
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.2 base
     - t6
   * - Hold buffers after the tree stage
     - 3,908
     - 1,079
   * - Hold buffers after global routing
     - 3,974
     - 1,121
   * - Hold buffers added by the ECO stage
     - 222 (one round)
     - 384 (374 and 10 in two rounds)
   * - Cells after the ECO stage
     - 73,203 (the final database)
     - 71,811
   * - Hold WNS after the ECO stage, worst of both modes (SS, TT, FF)
     - +25.5 / +15.5 / +6.6 ps (signoff)
     - +23.4 / +14.7 / +10.1 ps (ECO stage's sessions)
   * - Setup WNS at SS after the ECO stage
     - +17.0 ps (signoff)
     - +5.4 ps (ECO stage's session)
   * - Cells after global routing
     - 72,978
     - 71,427
   * - ECO stage's design passes on the routed database, extracted
     - 3 buffers added at SS in func mode
     - nothing added or resized in either mode
   * - Global-route wire length
     - 562,776 um
     - 571,679 um

Not run
-------

- Signoff, the trunk report, ``make hold-buffers`` and the power breakdown were not run on t6.
- The final stage and GDS had not finished when the record was written, and signoff's own
  extraction and timing were not run, so no figure here is signoff's.
