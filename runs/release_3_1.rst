Run release_3_1: release 3.1 of the 64-queue level
==================================================

Level ``kersey_pbm_q64`` was built and signed off in one uninterrupted ``make signoff-q64`` on
7 threads, in a clean clone of commit 6bbf74b (clone ``r64``) with an empty build folder, beside
the 40-queue level's run ``release_2_1``. The run took 2 hours 43 minutes (9,794 s) and ended
with exit 0: ``signoff run signoff/kersey_pbm_q64.toml`` gave SIGNOFF PASS with every goal met,
and every own check passed.

Commit 6bbf74b changes the RTL and the shift constraints. ``pbm_cfg`` holds ``axi_awready``,
``axi_wready`` and ``axi_arready`` low while its cfg_clk edges see the synchronized core reset,
so the port no longer answers counter accesses that the core in reset drops. The shift
constraints hold the SE pins of the four regional gates and the cfg divider gate at 0, so that a
top timing shift mode with the kit's Liberty sees the gated registers. The locked bench's
``small_region`` run, which requires the first change, failed on the RTL of 8395521 ("the write
to COUNTER_0 was taken in cycle 3382, inside the core reset") and passes here. The flow and the
level's settings are release 3.0's, apart from the thread count, so every stage is new.
Commits b90aea2 and later change no input of this level's stages (``make flow-inputs
LEVEL=kersey_pbm_q64`` lists the same checksums).

.. list-table::
   :header-rows: 1

   * - Part
     - Result
   * - ``signoff run signoff/kersey_pbm_q64.toml --record``
     - SIGNOFF PASS, 28 passed; frozen, antenna, rebuilt, levels, faults and record not
       applicable
   * - ``make trunk-report``
     - TRUNK PASS at SS and FF
   * - ``make trunk-estimates``
     - written; the tree stage's estimate read 355.4 ps at SS and the global routes' 363.2 ps,
       against 331.9 ps on the extraction (estimates are not judged)
   * - ``make hold-buffers``
     - 1,732 hold buffers, limit 2,200
   * - ``make check-routed``
     - ``FLOORPLAN CHECK PASSED: 7647 checks``, pins equal to ``flow/kersey_pbm_q64/pins.txt``,
       SLVT 1,014 of 88,751 cells (1.14%)
   * - ``make check-spares``
     - PASS, every unit at least 1.30%
   * - ``make check-four-state``, ``make check-scan``
     - PASS on the RTL at 64 queues and on the final netlist, 8 chains and 15,296 flops shifted
   * - ``make check-views``
     - ``VIEWS CHECK PASSED: 85 checks``; the shift SDC read back by OpenSTA on the netlist with
       no error or warning
   * - ``make power-breakdown``, ``worst-paths``, ``clock-wires``, ``heat-maps``, ``stage-sums``
     - written

The signoff lines::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  placement    4 of 4 items passed, 41 s
    PASS  size         2 of 2 items passed, 46 s
    PASS  design       14 of 14 items passed, 53 s
    PASS  structure    7 of 7 items passed, 54 s
    PASS  equiv        6 of 6 items passed, 146 s
    PASS  crossings    5 of 5 items passed, 222 s
    PASS  grid         7 of 7 items passed, 228 s
    PASS  lvs          7 of 7 items passed, 247 s
    PASS  parasitics   3 of 3 items passed, 359 s
    PASS  electrical   13 of 13 items passed, 360 s
    PASS  slack        36 of 36 items passed, 363 s
    PASS  corners      11 of 11 items passed, 363 s
    PASS  bench        16 of 16 items passed, 383 s
    PASS  coverage     3 of 3 items passed, 538 s
    PASS  routing      6 of 6 items passed, 866 s
    PASS  power        3 of 3 items passed, 868 s
    PASS  exceptions   3 of 3 items passed, 884 s
    PASS  constrained  19 of 19 items passed, 884 s
    PASS  clocks       13 of 13 items passed, 884 s
    PASS  sdc          21 of 21 items passed, 886 s
    PASS  macros       15 of 15 items passed, 1019 s
    PASS  gatesim      24 of 24 items passed, 1072 s
    PASS  ir           2 of 2 items passed, 1084 s
    PASS  drc          3 of 3 items passed, 1402 s
    PASS  mutants      2 of 2 items passed, 1497 s
    PASS  rtl          6 of 6 items passed, 1679 s
    PASS  goals        18 of 18 items passed, 0 s
    SIGNOFF PASS kersey_pbm_q64: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The crossings check now has five items, and the shift constraints one exception more (11), the
SE pins' case analysis. The three surviving mutants are those that the specification explains
(section Verification): ``fill_valid`` in ``fill_free``, the load condition of the tail write
pointer, and the core reset term of a counter's write port.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``q64_pass_3`` (release 3.0)
     - ``release_3_1``
   * - Setup, func, SS / TT / FF
     - +21.3 / +142.2 / +203.6 ps
     - +27.2 / +160.2 / +214.7 ps
   * - Hold, func, SS / TT / FF
     - +13.5 / +15.4 / +7.2 ps
     - +19.8 / +17.6 / +9.6 ps
   * - Setup, shift, SS
     - +7,485.3 ps
     - +7,558.0 ps
   * - Hold, shift, SS / TT / FF
     - +11.5 / +14.0 / +6.4 ps
     - +19.8 / +17.4 / +9.6 ps
   * - core_clk insertion, SS / FF (trunk report)
     - 333.5 / 231.5 ps
     - 331.9 / 236.2 ps
   * - Skew over core_clk sinks, SS / FF
     - 45.4 / 36.0 ps
     - 55.1 / 50.1 ps
   * - cfg_clk insertion, SS / FF
     - 341.0 / 206.5 ps
     - 338.4 / 204.9 ps
   * - Regional enable slack, SS / FF
     - 649.8 to 716.9 / 825.9 to 853.1 ps
     - 665.3 to 711.3 / 828.4 to 848.8 ps
   * - Placed cells
     - 88,740
     - 88,751
   * - Hold buffers
     - 1,685
     - 1,732
   * - Power at TT on the workload
     - 126.50 mW
     - 126.60 mW
   * - Static IR drop
     - 2.22%
     - 2.22%
   * - Clock slew at TT (signoff)
     - 35.1 ps
     - 48.7 ps
   * - Mutants caught, all / control
     - 29 of 30 / 18 of 20
     - 29 of 30 / 18 of 20
   * - Coverage, lines / branches
     - 98.90% / 97.12%
     - 98.90% / 97.12%

The worst setup path at SS is now ``u_sched/leave_queue[4]`` to the address of head bank 1
(+27.2 ps); the input paths from ``dram_rd_valid`` follow at +43.1 ps. The worst hold at SS is
the scan path from the core reset synchroniser into ``u_cfg`` (+19.8 ps), and at FF +9.6 ps.
The ECO stage made one round: 418 hold buffers at FF in func mode, 69 in shift mode, and one
buffer and 33 resizes for setup. The skew at SS rose from 45.4 to 55.1 ps, within the 80 ps
limit; the tail region's leaves spread over 45.1 ps.

Stages
------

From the database times: synthesis 2.6 minutes, floorplan 0.4, global placement 3.6, detailed
placement 1.5, tree stage 4.5, global routing 8.8, detailed routing 35.8, ECO stage 43.4, final
and GDS 3.2, together 1 hour 44 minutes to GDS. The views, signoff's run and the own checks took
the remaining hour, beside the 40-queue run. The saved stages' DEF sums (``make stage-sums``)::

    f86748dbb34dee04457c5c5e0cecbfe413b61f2db5fe57ab7a6b756037485c63  2_floorplan.def
    f45112b4e2e2e1dc6f4f75f244e31065f23c0babe01535c9f9e3da2eab83150d  3_place.def
    45ec62a454dca0bab95f2233a69a7a8a0084863cb7c0c9f2ce2fb2ad3db22c33  4_cts.def
    effab65dfa424f04021bb87f1fa00b847cd53392eead5eef0e10f7c0aa0821c3  5_1_grt.def
    5a4d98dd84d7857929c131f141b8ffdea26b4d20b4bcea5c319904d3189593be  5_2_route.def
    99c7cdc605dc42ad2fdddf207c4dec4eb507522b48c15bc9b8a4b1da43d13555  5_3_eco.def
    6926178d381b1d07b7fd1452f444003df122cfd02b85ca26166d8b851441498d  6_final.def

No second run at 7 threads was made, so these sums are not yet shown to repeat.

Views against release 3.0
-------------------------

``scripts/compare_views.py --base views/kersey_pbm_q64`` (release 3.0) against this run's views:
the die, the supplies and all 1,241 signal pins are unchanged, with the same edge, layer and
order and no shift. The Liberty models keep their 1,823 arcs. At SS the clock-to-output arcs
moved by -76.7 to +64.2 ps (``in_ready`` -76.7 ps), setup constraints by -152.6 to +117.4 ps
(``axi_wstrb`` down to -152.6 ps, ``axi_awvalid`` +117.4 ps) and hold constraints by -98.3 to
+148.9 ps (``axi_wstrb`` up to +148.9 ps). The insertion arcs moved by -13.9 to -2.3 ps at SS,
and ``scan_en``'s load fell from 10.2 to 1.2 fF. The func constraints' clock means are 297.1 ps
(SS) and 201.1 ps (FF) for core_clk and 331.6 and 198.9 ps for cfg_clk.

.. image:: release_3_1_wires.png
   :width: 360

Layout
------

.. image:: release_3_1.png
   :width: 600

The floorplan and the pins are release 3.0's: tail banks at the west, head banks at the east,
slot memories beside them and the pointer register files at the south centre.

Release run
-----------

The release commit d8a69cb adds the views below, their ``[[rebuilt]]`` entries and this run's
figures in ``runs/signoff.csv``, with run records, and changes no flow input. The LEF and the SS
and FF Liberty models of the run's ``make views``, on which ``make check-views`` passed, are
committed in ``views/kersey_pbm_q64/``. The clone was brought to d8a69cb, and ``signoff run
signoff/kersey_pbm_q64.toml --release -j 7 --out build/signoff_release`` judged the same build folder::

    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  mutants      2 of 2 items passed, 1429 s
    PASS  goals        18 of 18 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS kersey_pbm_q64: 30 passed; not applicable: frozen, antenna, levels, faults

The release bars left nothing open, and ``signoff/pending`` is empty.

Open
----

- The AXI port takes an access up to the first cfg_clk edge that sees the core reset. When
  ``cfg_phase`` is low in the cycle in which ``core_rst_n`` falls, that is the fifth core_clk
  edge, two edges after the core logic was reset (interface specification, Simultaneous
  events). Falling earlier would need the ready outputs to leave the cfg_clk registers, against
  the AXI ports' budgets.
- The ECO route still reroutes unchanged wide clock nets onto narrower layers
  (``runs/q64_pass_3.rst``). Not fixed.
- The sums above have not been repeated by a second run.
