Run release_2_1: release 2.1 of the 40-queue level
==================================================

Level ``kersey_pbm`` (40 queues) was built and signed off by ``make signoff`` on 7 threads in a
clean clone (``r40``) with an empty build folder, beside the 64-queue level's run
``release_3_1``. The RTL and constraints are those of commit 6bbf74b (run ``release_3_1``
describes the change). The run ended with exit 0: ``signoff run signoff/kersey_pbm.toml`` gave
SIGNOFF PASS with every goal met, and every own check passed.

The run was not uninterrupted. At commit 6bbf74b the tree stage crashed twice at the same point,
in the first ``repair_design`` after the leaf balance::

    Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
            0 |     +0.0% |       0 |       0 |             0 |     71841
    Signal 11 received
     2# odb::dbModITerm::getParent() const
     3# sta::Network::isTopLevelPort(sta::Pin const*) const
     4# sta::dbNetwork::findFlatDbNet(sta::Pin const*) const
     5# rsz::RepairDesign::repairDriver(...)

The same repair on the tree database saved earlier in the stage (``4_1_tree.odb``), loaded in a
fresh session with the stage's constraints, ran clean and inserted 46 buffers. Commit b90aea2
therefore runs the 40-queue level's tree stage in two sessions (``flow/scripts/cts_split.tcl``):
the first runs ``cts.tcl`` up to its repairs and saves ``4_1_balanced.odb``, the second reads it
with the same libraries, constraints and settings and runs the rest of ``cts.tcl`` unchanged.
The clone was brought to b90aea2 and ``make signoff`` run again. The stages up to placement,
whose inputs b90aea2 does not change, were kept from the first attempt, and every later stage
ran in that second command. The derivative does not take the split, and its stage inputs are
unchanged by it.

.. list-table::
   :header-rows: 1

   * - Part
     - Result
   * - ``signoff run signoff/kersey_pbm.toml --record``
     - SIGNOFF PASS, 28 passed; frozen, antenna, rebuilt, levels, faults and record not
       applicable
   * - ``make trunk-report``
     - TRUNK PASS at SS and FF
   * - ``make trunk-estimates``
     - written; the tree stage's estimate read 352.4 ps at SS and the global routes' 357.3 ps,
       against 329.5 ps on the extraction (estimates are not judged)
   * - ``make hold-buffers``
     - 1,751 hold buffers, limit 2,100
   * - ``make check-routed``
     - ``FLOORPLAN CHECK PASSED: 7647 checks``, pins equal to ``flow/pins.txt``, SLVT 819 of
       71,889 cells (1.14%)
   * - ``make check-spares``
     - PASS, every gated unit at least 1.07%
   * - ``make check-four-state``, ``make check-scan``
     - PASS on the RTL and on the final netlist, 8 chains and 12,466 flops shifted
   * - ``make check-views``
     - ``VIEWS CHECK PASSED: 85 checks``; the shift SDC read back by OpenSTA on the netlist with
       no error or warning
   * - ``make power-breakdown``, ``worst-paths``, ``clock-wires``, ``heat-maps``, ``stage-sums``
     - written

The signoff lines::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  placement    4 of 4 items passed, 41 s
    PASS  size         2 of 2 items passed, 46 s
    PASS  structure    7 of 7 items passed, 56 s
    PASS  design       14 of 14 items passed, 74 s
    PASS  equiv        6 of 6 items passed, 113 s
    PASS  grid         7 of 7 items passed, 209 s
    PASS  crossings    5 of 5 items passed, 226 s
    PASS  parasitics   3 of 3 items passed, 300 s
    PASS  electrical   13 of 13 items passed, 300 s
    PASS  corners      11 of 11 items passed, 301 s
    PASS  slack        36 of 36 items passed, 302 s
    PASS  lvs          7 of 7 items passed, 334 s
    PASS  bench        16 of 16 items passed, 392 s
    PASS  power        3 of 3 items passed, 560 s
    PASS  coverage     3 of 3 items passed, 593 s
    PASS  macros       15 of 15 items passed, 719 s
    PASS  exceptions   3 of 3 items passed, 784 s
    PASS  clocks       13 of 13 items passed, 784 s
    PASS  constrained  19 of 19 items passed, 784 s
    PASS  sdc          21 of 21 items passed, 786 s
    PASS  ir           2 of 2 items passed, 806 s
    PASS  routing      6 of 6 items passed, 830 s
    PASS  gatesim      24 of 24 items passed, 860 s
    PASS  drc          3 of 3 items passed, 1062 s
    PASS  mutants      2 of 2 items passed, 1122 s
    PASS  rtl          6 of 6 items passed, 1234 s
    PASS  goals        18 of 18 items passed, 0 s
    SIGNOFF PASS kersey_pbm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``candidate_6`` (release 2.0)
     - ``release_2_1``
   * - Setup, func, SS / TT / FF
     - +50.3 / +168.8 / +219.6 ps
     - +37.9 / +145.5 / +201.3 ps
   * - Hold, func, SS / TT / FF
     - +30.5 / +17.1 / +9.8 ps
     - +22.4 / +16.9 / +7.7 ps
   * - Setup, shift, SS
     - +7,547.9 ps
     - +7,558.6 ps
   * - Hold, shift, SS / TT / FF
     - +15.8 / +17.1 / +9.8 ps
     - +18.5 / +16.9 / +7.7 ps
   * - core_clk insertion, SS / FF (trunk report)
     - 328.3 / 236.9 ps
     - 329.5 / 231.7 ps
   * - Skew over core_clk sinks, SS / FF
     - 53.4 / 49.8 ps
     - 58.9 / 52.1 ps
   * - cfg_clk insertion, SS / FF
     - 339.9 / 205.5 ps
     - 319.6 / 192.9 ps
   * - Regional enable slack, SS / FF
     - 664.1 to 751.9 ps at SS
     - 681.4 to 697.7 / 837.3 to 841.6 ps
   * - Placed cells (goal at most 72,000)
     - 71,678
     - 71,889
   * - Hold buffers (at most 2,100)
     - 1,390
     - 1,751
   * - Power at TT on the workload (goal at most 121.6 mW)
     - 121.06 mW
     - 121.08 mW
   * - Static IR drop
     - 2.25%
     - 2.25%
   * - Clock slew at TT (signoff)
     - 35.2 ps
     - 42.7 ps
   * - Spare cells
     - 949 in 73 groups
     - 923 in 71 groups, tail 1.21%, dram 1.95%, head 1.47%, sched 1.07%
   * - Mutants caught, all / control
     - 29 of 30 / 18 of 20
     - 29 of 30 / 18 of 20

The worst setup paths at SS are the input paths from ``dram_wr_ready`` into ``u_dram``'s write
data (+37.9 ps), with their port budget. The ECO stage made two rounds: the first added 249
hold buffers at FF in func mode and 79 in shift mode and left +5.8 ps at FF, under the 5 ps
margin and its 1 ps guard, so the second added 8 more and ended at +7.7 ps. The global routes
had no overflow (16.01% of the resources used, M3 32.98%). The spare groups fell from 73 to 71
and the ratio of sched's spares to its cells to 1.07%, above the 1% limit.

Stages
------

From the database times of the second command: tree stage in its two sessions 4.1 minutes,
global routing 6.7, detailed routing 28.0, ECO stage in two rounds 56.5, final and GDS 3.0. The
first attempt's synthesis, floorplan and placement took 6.8 minutes. The saved stages' DEF
sums (``make stage-sums``)::

    e4a8992b8364930b3b1d0dfd97fce9309581f3264a7023e6e1908e4b92a5b465  2_floorplan.def
    f53aadaea76b775382ea047c4bd22db80f1c0af69df8fe2dbe1cf20192b4d4b0  3_place.def
    29e3c8cf0a4920c512ebf1b53a5ad028f34dcb44b4077a621cac261efb8ac838  4_cts.def
    9ec59a13d3e9beb3d321611069cbbe9dc489f8453485dadf77b3a39f35955d6b  5_1_grt.def
    cd7853acf5f793f7e06117e4ab9e9f44d664ccd834702a876a45f5212e77d270  5_2_route.def
    29349921ac6637fd09c318b3dd0da510f2476d8ea85c659684e7e7a1ea3b873c  5_3_eco.def
    3cc24f00877af6b78e4f56f72089a55bf770fac29f1c4c60ec822e3a6ca43d4b  6_final.def

No second run at 7 threads was made, so these sums are not yet shown to repeat.

Views against release 2.0
-------------------------

``scripts/compare_views.py --base views`` (release 2.0) against this run's views: the die, the
supplies and all 1,241 signal pins are unchanged, with the same edge, layer and order and no
shift. The Liberty models keep their 1,823 arcs, and the cell's area grows by 23.4 um2. At SS the
clock-to-output arcs moved by -89.2 to +114.9 ps (``axi_wready`` +114.9 ps, ``dram_wr_valid``
-89.2 ps), setup constraints by -73.4 to +117.2 ps (``axi_awaddr`` and ``axi_wdata`` up to
+117.2 ps) and hold constraints by -112.3 to +70.7 ps. The insertion arcs moved by -20.4 to
-4.9 ps at SS. ``core_rst_n``'s load fell from 7.9 to 1.0 fF, and ``in_valid``'s rose from 8.3 to
14.8 fF. The func constraints' clock means are 291.2 ps (SS) and 196.1 ps (FF) for core_clk and
314.3 and 187.7 ps for cfg_clk.

Layout
------

.. image:: release_2_1.png
   :width: 600

The floorplan and the pins are release 1.2's, as in release 2.0.

Release run
-----------

The release commit d8a69cb adds the views below, their ``[[rebuilt]]`` entries and this run's
figures in ``runs/signoff.csv``, with run records, and changes no flow input. The LEF and the SS
and FF Liberty models of the run's ``make views``, on which ``make check-views`` passed, are
committed in ``views/``. The clone was brought to d8a69cb, and ``signoff run
signoff/kersey_pbm.toml --release -j 7 --out build/signoff_release`` judged the same build folder::

    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  mutants      2 of 2 items passed, 1122 s
    PASS  goals        18 of 18 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS kersey_pbm: 30 passed; not applicable: frozen, antenna, levels, faults

The release bars left nothing open, and ``signoff/pending`` is empty.

Open
----

- The tree stage's split works round an OpenROAD crash whose cause was not found.
- The ECO stage runs without the derivative's hold re-read (``ECO_HOLD_REREAD``), and hold at FF
  is +7.7 ps, above the 5 ps goal.
- The sums above have not been repeated by a second run.
